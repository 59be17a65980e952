run,date,commit,level,stage reached,WNS,TNS,hold,overflow,DRC count,area,cells
synth-lane-1,2026-12-23,17ff89c,lane,synthesis,-0.327,-1.329,,,,423053,17405
synth-jammer-1,2026-12-23,17ff89c,jammer,synthesis,-1.642,-124.000,,,,1600695,20433
synth-jammer-2,2026-12-23,17ff89c,jammer,synthesis,-2.184,-193.944,,,,3738549,20379
synth-lane-2,2026-12-23,1335bb4,lane,synthesis,0.849,0.000,,,,424332,17508
synth-jammer-3,2026-12-23,1335bb4,jammer,synthesis,-2.174,-179.011,,,,3747567,20406
rules-2,2026-12-23,5a8e41b,lane,synthesis,0.5733,0.0000,,,,360435,14589
rules-3,2026-12-23,5a8e41b,lane,synthesis,-0.2761,-1.8890,,,,393106,16082
rules-4,2026-12-23,5a8e41b,lane,synthesis,0.8492,0.0000,,,,424331,17508
rules-5,2026-12-23,5a8e41b,lane,synthesis,0.0371,0.0000,,,,456704,18952
pnr-lane-1,2026-12-23,5a8e41b,lane,final,0.918,0.000,0.063,2,0,565340,22748
cts-jammer-1,2026-12-23,5a8e41b,jammer,clock tree,1.481,0.000,0.100,,,,
cts-jammer-2,2026-12-23,5a8e41b,jammer,clock tree,1.564,0.000,0.100,,,,
pnr-jammer-1,2026-12-23,5a8e41b,jammer,detailed route,-0.576,-0.576,0.100,4239,1471,,
pnr-jammer-2,2026-12-23,5a8e41b,jammer,final,1.488,0.000,0.034,106,0,5339736,32266
signoff-lane-1,2026-12-23,5a8e41b,lane,sign-off (5 checks),0.979,0.000,0.054,,0,565340,22748
signoff-lane-2,2026-12-23,5a8e41b,lane,sign-off (decks and clocks),0.979,0.000,0.054,,0,565340,22748
signoff-lane-3,2026-12-23,5a8e41b,lane,sign-off (constraints and equivalence),0.979,0.000,0.054,,0,565340,22748
pnr-lane-2,2026-12-23,732fc4c,lane,final,0.929,0.000,0.076,1,0,562983,22639
pnr-jammer-3,2026-12-23,732fc4c,jammer,final,1.579,0.000,0.049,180,0,5337181,31978
signoff-lane-4,2026-12-23,cda89d4,lane,sign-off (whole run: PASS),1.200,0.000,0.037,,0,564311,22848
eco-jammer-1,2026-12-23,66ab732,jammer,final (ECO),1.631,0.000,0.076,51,0,5339467,32452
signoff-jammer-1,2026-12-23,732fc4c,jammer,sign-off (whole run; bench not yet passing at the time),,,,,,,
signoff-jammer-2,2026-12-23,cda89d4,jammer,sign-off (whole run stopped during DRC; electrical 1 pin over; mutants 21 of 30),3.201,0.000,0.381,,,5337181,31978
signoff-jammer-3,2026-12-23,b9c1c4c,jammer,sign-off (whole run: PASS),1.254,0.000,0.060,,0,572840,32440
pnr-lane-3,2026-12-23,b4112e4,lane,final,1.041,0.000,0.076,0,0,567934,23034
pnr-jammer-4,2026-12-23,b4112e4,jammer,final,0.792,0.000,0.053,168,0,5347269,33029
pnr-jammer-5,2026-12-23,8a43244,jammer,final (return logic fenced; not kept),0.663,0.000,0.065,316,0,5365800,
pnr-lane-4,2026-12-23,f55c806,lane,final (OpenROAD extraction),1.044,0.000,0.065,0,0,567934,23034
pnr-jammer-6,2026-12-23,f55c806,jammer,final (OpenROAD extraction; core_rst_n unbuffered),1.164,0.000,0.079,193,0,5347395,
pnr-jammer-7,2026-12-23,6843f8a,jammer,final,1.389,0.000,0.076,114,0,5348037,32872
pnr-jammer-8,2026-12-23,9f0c07d,jammer,final (centred banks; return gates fenced 8 rows),1.307,0.000,0.069,3,0,5362576,
pnr-jammer-9,2026-12-23,9f0c07d,jammer,final (return gates fenced 16 rows),1.363,0.000,0.074,1,0,,
pnr-jammer-10,2026-12-23,5db36a3,jammer,final (bank pin edges off the gcell grid),1.286,0.000,0.013,0,0,5355944,33957
pnr-jammer-11,2026-12-23,9edc4e7,jammer,final (hold repair in the ECO),1.286,0.000,0.090,0,0,5356944,34090
closure-1,2026-12-23,25d3d1e,lane,sign-off (whole run with --record: PASS),1.044,0.000,0.065,0,0,567930,23034
closure-1,2026-12-23,25d3d1e,jammer,sign-off (whole run with --record: PASS),1.526,0.000,0.090,0,0,590320,34090
release-1.0,2026-12-23,be53270,lane,sign-off (make signoff whole run and --release: PASS),1.044,0.000,0.065,0,0,567930,23034
release-1.0,2026-12-23,be53270,jammer,sign-off (make signoff whole run and --release: PASS; first --release pass failed without the lane's run),1.526,0.000,0.090,0,0,590320,34090
eco-lane-3,2026-12-23,eco-stage,lane,ECO route (first patch; equivalence undecided),-2.133,-155.300,0.012,0,0,,
eco-lane-5,2026-12-23,eco-stage,lane,ECO route (CRC register as released; equivalence proved),-1.438,-38.600,0.035,0,0,,
eco-lane-6,2026-12-23,da2cad3,lane,ECO route and sign-off (clocks and mutants failed),1.052,0.000,0.055,0,0,591099,
eco-lane-9,2026-12-23,28b9ca5,lane,ECO route (clocks after placement; clocks electrical slack frozen PASS),0.885,0.000,0.068,0,0,591338,
release-1.1-first,2026-12-24,948979d,both,make signoff: four sign-off runs PASS; eco-checks FAILED (latency runs without the link checker); --release lane_crc and jammer_crc PASS,,,,,,,
antenna-strict-1,2026-12-24,94d266d,both,kit antenna rules with a diode counted per layer: 0 items on both levels of both releases; 2016 on the bad input,,,,,,,
release-1.1,2026-12-24,950a4eb,lane_crc,sign-off (make signoff whole run and --release: PASS),0.886,0.000,0.069,0,0,591338,24800
release-1.1,2026-12-24,950a4eb,jammer_crc,sign-off (make signoff whole run and --release: PASS),1.526,0.000,0.090,0,0,590320,34090
antenna-strict-3,2026-12-25,8ac951e,both,kit antenna rules with a diode counted per layer: 0 items on both levels of release 2.0,,,,,,,
release-2.0,2026-12-25,45a0333,lane_store64,sign-off (make signoff whole run and --release: PASS),0.975,0.000,0.071,0,0,601136,
release-2.0,2026-12-25,45a0333,jammer_store64,sign-off (make signoff whole run and --release: PASS),0.722,0.000,0.016,0,0,598899,
pnr-spares-1,2026-12-25,66c55f5,lane_spares,final (released hold margin; 0.8/0.4/0.4 held back beside islands),0.972,0.000,0.047,237,0,,
pnr-spares-1,2026-12-25,66c55f5,lane_spares,final (hold margin 0.1; 0.3 of Metal3 and Metal4 held back),0.908,0.000,0.079,163,0,,
pnr-spares-1,2026-12-25,66c55f5,lane_spares,final (hold margin 0.1; nothing held back),0.905,0.000,0.076,0,0,,
pnr-spares-1,2026-12-25,66c55f5,lane_spares,final (released margins; ECO on final extraction; floor 0.07),0.960,0.000,0.105,0,0,610092,
pnr-spares-1,2026-12-25,66c55f5,jammer_spares,global route failed (timing-driven placement; HPWL 5.81 m),-0.964,-14.415,,14641,,,
pnr-spares-1,2026-12-25,66c55f5,jammer_spares,final (placed for wire length; ECO on final extraction; floor 0.1),0.280,0.000,0.107,3,0,614982,
release-2.1,2026-12-25,972974c,lane_spares,sign-off (make signoff whole run and --release: PASS),0.972,0.000,0.105,0,0,610092,
release-2.1,2026-12-25,972974c,jammer_spares,sign-off (make signoff whole run and --release: PASS),0.282,0.000,0.106,3,0,614982,
antenna-strict-4,2026-12-25,972974c,both,kit antenna rules with a diode counted per layer: 0 items on both levels of release 2.1,,,,,,,
ci-2.1,2026-12-25,972974c,both,.ci/run with an empty HOME on a clean clone: 15 of 15 passed in 1305 s beside the release run,,,,,,,
ci-2.1,2026-12-25,e75ae2d,both,.ci/run with an empty HOME on a clean clone: 15 of 15 passed in 1054 s on an idle machine,,,,,,,
delimiters-eco-1a,2026-12-25,3af92bd (first spare choice),lane,2.2 metal fix with each gate on the nearest free spare: 74 spares and 0 cells changed,-2.101,-5.512,0.105,,0,,
delimiters-eco-1b,2026-12-25,3af92bd,lane,2.2 metal fix with each unit on its nearest islands: 74 spares and 0 cells changed,-3.592,-149.106,0.104,,0,,
delimiters-eco-1c,2026-12-25,7f08937,lane,2.2 metal fix with stand-ins and slack-scored moves: 73 spares and 0 cells changed; 77 nets on Metal5,0.359,0.000,0.105,,0,,
delimiters-eco-1e,2026-12-25,7f08937 with Metal2 to Metal4 and the fanout limit,lane,2.2 metal fix on Metal2 to Metal4: 74 spares and 7 high ties and 0 cells changed,-0.215,-0.342,0.105,,0,,
delimiters-eco-1f,2026-12-25,see runs/delimiters-eco-1.rst,lane,2.2 metal fix with the gates before moved pins placed first: 74 spares and 8 high ties and 0 cells changed,0.520,0.000,0.105,,0,,
ci-2.2,2026-12-25,06e75d7,both,.ci/run with an empty HOME on a clean clone: 16 of 16 passed in 1215 s beside the release run's layout stages,,,,,,,
delimiters-eco-1g,2026-12-25,7488c9b with the score changed in the working tree,lane,2.2 metal fix scored by branch wire below a calibrated slack floor: lane power 24.175 mW against 24.173 for run F,0.256,0.000,0.105,,0,,
delimiters-eco-1h,2026-12-25,66829e4 with the existing nets' wires kept in a trial copy of the stage,lane,2.2 metal fix routed with the wires of 115 existing nets kept: 1649298 um of wire against 1648992 for run F,,,,,0,,
delimiters-eco-1i,2026-12-25,c5e68f1 with the score weighted by toggle rate in a trial copy of the stage,lane,2.2 metal fix with wire weighted by toggle rate: lane power 24.192 mW and 1649567 um of wire,-0.115,-0.647,0.104,,0,,
ci-2.2,2026-12-25,66829e4,both,.ci/run with an empty HOME on a clean clone: 16 of 16 passed in 814 s on an idle machine,,,,,,,
signoff-jammer-delimiters-2,2026-12-25,eadcd9a,jammer,whole sign-off of jammer_delimiters with the power goal pending: SIGNOFF OPEN with 31 passed,0.282,,0.106,,0,,
delimiters-eco-1j,2026-12-25,f5cb9fe with the gates of moved pins held in a trial copy of the stage,lane,2.2 metal fix with the cells that the cuts free as spares: 63 spares and 11 freed cells; lane power estimated at 24.150 mW,0.636,0.000,0.104,,0,,
delimiters-eco-1k,2026-12-25,f5cb9fe,lane,2.2 metal fix with freed cells and the gates of moved pins movable (released layout): 63 spares and 11 freed cells; lane power 24.145 mW in sign-off,0.532,0.000,0.105,,0,,
release-2.2,2026-12-25,67bc360,both,make signoff of all twelve configurations with --record: SIGNOFF PASS for each; every check and hand-off passed; 2.2 top power 132.96 mW,0.282,,0.106,,0,,
fixes-1-b,2026-12-26,e212aad with form B of the RTL,both,flow layout of 2.3 form B (lane 61.95% with islands): lane final setup +0.852 and hold +0.110; top final setup +0.109,0.109,0.000,0.110,,0,,19795
fixes-1-u,2026-12-26,bf8f60f in a scratch copy with the stop at 62.3%,both,flow layout of 2.3 form C (lane 62.08% with islands): lane global route with no overflow and its tightest area at 103%; the same figures as the released layout,0.266,0.000,0.110,0,0,,19949
release-2.3-s,2026-12-26,bf8f60f,lane,whole sign-off of lane_fixes with --record: SIGNOFF PASS with 29 passed; 24.153 mW,0.814,,0.110,,0,608247,19949
release-2.3-s2,2026-12-26,ae5ee38,jammer,whole sign-off of jammer_fixes with --record: SIGNOFF FAIL on its power goal (133.13 mW against 133.0) and on levels; checks 17 of 19,0.266,,0.121,,0,600077,20660
ci-2.3,2026-12-26,313f753,both,.ci/run with an empty HOME on a clean clone: 17 of 17 passed in 1090 s beside a sign-off run,,,,,,,
release-2.3-t,2026-12-26,502f3b3,both,make signoff of release 2.3 with --record in a clean checkout: lane SIGNOFF PASS; top SIGNOFF OPEN on its pending power goal (133.13 mW against 133.0); checks 17 of 19; hand-off read back,0.266,,0.110,,0,,
ci-2.3-b,2026-12-26,ba2c6b1,both,.ci/run with an empty HOME on a clean clone: 17 of 17 passed in 1287 s beside a sign-off run,,,,,,,
fixes-2-a,2026-12-26,0220b93 in a scratch copy,lane,flow layout of 2.3 with repair_timing -recover_power 100 after the placement repair: 24.196 mW by sign-off's power check; not kept,0.949,0.000,0.113,,0,,19949
fixes-2-b,2026-12-26,0220b93 in a scratch copy,lane,flow layout of 2.3 with -few_cells in the placement repair: placed utilization 64.4%; not kept,0.929,0.000,0.112,,0,,19949
fixes-2-c,2026-12-26,cc1ee53,lane,flow layout of 2.3 with the placer keeping none of its trial buffers: placed 63.9%; global route one edge one track over its adjusted capacity with free tracks; 24.013 mW by sign-off's power check,0.852,0.000,0.090,1,0,606213,19949
fixes-2-d,2026-12-26,0220b93 in a scratch copy,jammer,flow layout of the 2.3 top with output hold left to the ECO: 133.05 mW by sign-off's power check; not kept,0.145,0.000,0.114,,0,,
fixes-2-e,2026-12-26,cc1ee53 with the 2.1 top ECO,jammer,flow layout of the 2.3 top behind lane fixes-2-c with the 2.1 ECO: detailed route -0.305 ns; 1322 ECO cells; top's own 36.911 mW; not kept,-0.059,-0.059,0.118,2,0,,
fixes-2-f,2026-12-26,cc1ee53,jammer,flow layout of the 2.3 top behind lane fixes-2-c with the ECO repairing setup to +0.1 ns and hold only at ends under the floor: 15 ECO cells; top's own 36.737 mW,0.093,0.000,0.103,2,0,,
ci-2.3-c,2026-12-26,cc1ee53,both,.ci/run with an empty HOME on a clean clone: 17 of 17 passed in 1102 s beside a sign-off run,,,,,,,
ci-2.3-d,2026-12-26,8788362,both,.ci/run with an empty HOME on a clean clone: 17 of 17 passed in 987 s,,,,,,,
sasorder-1-a,2026-12-26,f025b9d in a working build,lane,flow layout of the 2.4 lane with the 2.3 settings: placed 64.05% against the floorplan check's 64%; whole sign-off 29 passed and record with no row yet; 24.02 mW,0.591,0.000,0.084,6,0,607465,19999
sasorder-1-b,2026-12-26,f025b9d in a working build,jammer,flow layout of the 2.4 top behind lane sasorder-1-a: 133.06 mW by sign-off's power check; 274 output port buffers as sg13g2_dlygate4sd3_1,0.358,0.000,0.101,,0,,20604
sasorder-1-c,2026-12-26,f025b9d with PORT_HOLD_AT_ECO in a working build,jammer,flow layout of the 2.4 top behind lane sasorder-1-a with the output ports' hold left to the ECO: 132.80 mW by sign-off's power check,0.208,0.000,0.101,,0,,20604
sasorder-1-d,2026-12-26,700cbc1 in a working build,lane,flow layout of the 2.4 lane giving area back at 0.2 ns of setup slack: placed 63.99%; 355 ECO hold cells; 23.875 mW by sign-off's power check,0.871,0.000,0.114,9,0,609804,19999
sasorder-1-e,2026-12-26,700cbc1 in a working build,jammer,flow layout of the 2.4 top behind lane sasorder-1-d: top's own 36.434 mW and 131.93 mW with four lanes by sign-off's power check; checks 18 of 19 before the top's report,0.205,0.000,0.100,,0,,20588
release-2.4-w,2026-12-26,700cbc1,both,make signoff of release 2.4 with --record in a clean checkout: lane SIGNOFF PASS (29) and top SIGNOFF PASS (31); 23.875 and 131.94 mW; checks 19 of 19; hand-off read back,0.205,,0.096,,0,,
ci-2.4,2026-12-26,700cbc1,both,.ci/run with an empty HOME on a clean clone: 19 of 19 passed in 1149 s beside a sign-off run,,,,,,,
release-2.4-w2,2026-12-26,78294b6,both,signoff run --release of lane_sasorder and jammer_sasorder in W: SIGNOFF PASS with 30 and 32 passed,0.205,,0.096,,0,,
ci-2.4-b,2026-12-26,b2d75f6,both,.ci/run with an empty HOME on a clean clone: 19 of 19 passed in 1058 s,,,,,,,
