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
