Release 2.4 runs
================

Release 2.4 was signed off in run W, from the flow of 700cbc1
(``runs/sasorder-1.rst`` gives the trials behind it).

Run W
-----

A clean checkout (W) with an empty build folder ran ``make signoff
THREADS=4 SIGNOFF_HEAVY=2 SIGNOFF_FLAGS=--record`` at 700cbc1 on 2026-12-26.
Every part passed. 78294b6 commits the rows that ``--record`` wrote to
``runs/signoff.csv``, and W was brought to it. There ``signoff run
--release`` ran for both levels, each with its own output folder (``--out
build/release/NAME``), with the lane's report of 700cbc1, whose inputs are
unchanged.

=================================================================  ===========  ============
Part                                                               Started      Took
=================================================================  ===========  ============
W at 700cbc1: ``make signoff``, release 2.4 to GDS                 11:54:29     about 9 min
W at 700cbc1: ``lane_sasorder``, whole run: SIGNOFF PASS, 29       12:03:32     1,259 s
W at 700cbc1: ``jammer_sasorder``, whole run: SIGNOFF PASS, 31     12:24:31     2,948 s
W at 700cbc1: checks of 2.4, 19 of 19                              13:13:39     58 s
W at 700cbc1: ``make handoff``: every part passed                  13:14:37     67 s
CI: ``.ci/run``, empty HOME, clean clone of 700cbc1: 19 of 19      12:27        1,149 s
``make antenna-strict`` on both 2.4 levels (700cbc1): no item      12:05        about 30 min
W at 78294b6: ``--release`` ``lane_sasorder``: SIGNOFF PASS, 30    13:17        1,055 s
W at 78294b6: ``--release`` ``jammer_sasorder``: SIGNOFF PASS, 32  13:17        1,613 s
CI: ``.ci/run``, empty HOME, clean clone of b2d75f6: 19 of 19      13:50        1,058 s
=================================================================  ===========  ============

Times are UTC. The CI run of 700cbc1 and the antenna check ran beside the
sign-off runs, the antenna check in a working build whose GDS is the same as W's.

GDS
~~~

First 16 hex digits of SHA-256, the same in W and in a working build with
four threads: lane da1d6d813be953e4, top e1d144f46c542cea.

Sign-off
~~~~~~~~

The lane at 700cbc1::

    [2.4] SIGNOFF PASS lane_sasorder: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    mutants pass all 93.333 % (at least 85), 28 of 30 caught
    mutants pass control 90 % (at least 70), 18 of 20 caught
    coverage pass lines 100 % (at least 90), 1095 of 1095 covered
    coverage pass branches 100 % (at least 90), 604 of 604 covered
    ir pass drop/VDD 0.051833 % (at most 1)
    ir pass drop/VSS 0.23375 % (at most 1)
    slack pass setup/func/slow_1p08V_125C 0.95937 ns (at least 0), scan_in[0] to u_tx.u_encoder.stage_end_pos[0]$_DFF_P_/SCD
    slack pass hold/func/fast_1p32V_m40C 0.11356 ns (at least 0), u_tx.u_fifo.g_entry[5].word[17]$_DFF_P_/Q to u_tx.u_fifo.g_entry[0].word[25]$_DFF_P_/SCD
    slack pass output_hold/func/fast_1p32V_m40C 0.15763 ns (at least 0), u_rx.u_regs.cfg_rdata[8]$_SDFF_PP0_/Q to cfg_rdata[8]
    goals pass power_mw 23.875 (at most 25.5)
    goals pass hold_slack_ns 0.11356 (at least 0.05)

The four surviving mutants are those of the earlier lanes (the primitive
loader's interval constant and loaded flag, the planner's DISCARD state and
the reader's response flag), whose reasons are in ``runs/mutants-3.rst``.

The top at 700cbc1::

    [2.4] SIGNOFF PASS jammer_sasorder: 31 passed; not applicable: rebuilt, faults, record
    slack pass setup/func/slow_1p08V_125C 0.20508 ns (at least 0), u_store_port.g_bank[3].data[47]$_DFF_P_/Q to u_lane1/st_rsp_data[47]
    slack pass hold/func/fast_1p32V_m40C 0.096288 ns (at least 0), apb_pwdata[1] to u_apb_slave.request_wdata[1]$_DFF_P_/D
    slack pass output_hold/func/fast_1p32V_m40C 0.13691 ns (at least 0), u_apb_slave.apb_prdata[2]$_DFF_PP0_/Q to apb_prdata[2]
    goals pass power_mw 131.94 (at most 133)
    goals pass hold_slack_ns 0.096288 (at least 0.05)
    ir pass drop/VDD 0.092167 % (at most 2)
    ir pass drop/VSS 0.15517 % (at most 2)
    levels pass lane build/signoff/lane_sasorder/report.json says PASS
    frozen pass ports 0 changes (pins, pin_order and outline the same)

The ``--release`` runs at 78294b6, with the figures of the whole runs::

    SIGNOFF PASS lane_sasorder: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS jammer_sasorder: 32 passed; not applicable: rebuilt, faults

The hand-off at 700cbc1 wrote its manifest with both levels' reports
(``handoff: signoff lane (lane_sasorder): PASS on this GDS``, the same for
the top) and read back every view.

The project's checks at 700cbc1::

    flat: func  slow setup     0.871     0.205     0.203
    flat: func  fast hold      0.114     0.100     0.100
    ir: ok VDD 0.052% + 0.092% = 0.144% (at most 3%)
    ir: ok VSS 0.234% + 0.155% = 0.389% (at most 3%)
    latency: PASS, 6 runs, worst read 7 cycles, bound 7
    spares: worst register u_tx.u_fifo.g_entry[7].word[0]$_DFF_P_ at 211.92, 807.03 um, 167.1 um from the middle of island r2c1 (limit 172 um)
    spares: worst register u_desc_table.g_entry[12].high[30]$_DFF_P_ at 2594.64, 1631.07 um, 280.0 um from the middle of island x5 (limit 300 um)
    bench on 2.3: PASS, every new case fails on the 2.3 RTL
    checks: 19 passed, 0 failed

The floorplan check prints only its verdict in the checks' log. The same
script on the working build's placed lane, whose GDS is W's, gives::

    check: 830.40 x 1073.52 um, cells 570400 um2 over rows of 891451 um2, utilization 64.0%
    check: ok placed utilization 64.0% is within 56% to 64%

The free tracks beside the islands (``make sasorder-room``, in the working
build): at least 4.8 per gcell in the lane (Metal4, island r2c3) and 5.0 in
the top (Metal3, island s6).

The lane's global route left 19 gcell edges one track each over their
adjusted capacity, 9 after its repair, all with free tracks, and its
tightest region at 115% of what detailed routing can fill, with 2.5% of the
die above 100%. Detailed routing finished with no violation at both levels.

Not run
~~~~~~~

Metal density, the kit's extra DRC rules under the release bars and flat
timing at the typical corner were not run, as for 2.1 to 2.3.
