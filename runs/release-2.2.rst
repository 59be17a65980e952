Release 2.2 release run
=======================

Release 2.2 was built and signed off on 2026-12-25 at commit 67bc360, from
a clean checkout (R) with an empty build folder and ``THREADS=4``:
``make signoff THREADS=4 SIGNOFF_HEAVY=3 SIGNOFF_FLAGS=--record`` gave
SIGNOFF PASS for all twelve configurations, every check of the six releases
passed, the hand-off of all six read back, the target ended with its own
verdict (``signoff: every part passed``), and the GDS of releases 1.0 to 2.1
were rebuilt byte for byte. ``--record`` wrote each run's figures to the
checkout's ``runs/signoff.csv``; only the 2.2 rows changed, and they were
committed as 8037667, which changes no build input. At 8037667,
``signoff run --release`` ran for ``lane_delimiters`` and
``jammer_delimiters`` in the same checkout (section "Release runs of the
2.2 configurations").

The lane fix is run K of ``runs/delimiters-eco-1.rst``. An earlier layout
of the same fix (run F, at 06e75d7) passed every check of both levels but
the top's power goal (133.07 mW against 133.0); it is not released.

Runs
----

==============================================================  ===========  ==========
Part                                                            Started      Took
==============================================================  ===========  ==========
R: ``make signoff``, all six releases to GDS                    14:59:28     744 s
R: ``lane`` (1.0), whole run: SIGNOFF PASS, 28                  15:11:52     1,680 s
R: ``lane_crc`` (1.1), whole run: SIGNOFF PASS, 29              15:11:52     1,952 s
R: ``lane_power`` (1.2), whole run: SIGNOFF PASS, 29            15:11:52     1,871 s
R: ``lane_store64`` (2.0), whole run: SIGNOFF PASS, 29          15:11:52     1,974 s
R: ``lane_spares`` (2.1), whole run: SIGNOFF PASS, 29           15:11:52     1,955 s
R: ``lane_delimiters`` (2.2), whole run: SIGNOFF PASS, 29       15:11:52     1,963 s
R: ``jammer`` (1.0), whole run: SIGNOFF PASS, 30                15:39:52     3,364 s
R: ``jammer_crc`` (1.1), whole run: SIGNOFF PASS, 31            15:44:24     2,744 s
R: ``jammer_power`` (1.2), whole run: SIGNOFF PASS, 31          15:43:03     2,880 s
R: ``jammer_store64`` (2.0), whole run: SIGNOFF PASS, 31        15:44:46     5,251 s
R: ``jammer_spares`` (2.1), whole run: SIGNOFF PASS, 31         15:44:27     5,419 s
R: ``jammer_delimiters`` (2.2), whole run: SIGNOFF PASS, 31     15:44:35     5,779 s
R: checks of 1.0, 1.1, 1.2, 2.0, 2.1, 2.2: all passed           16:30-17:20  35 to 94 s
R: ``make handoff``, six releases read back                     17:22:28     310 s
R: ``make delimiters-bench-netlists`` and the fc run            17:33        about 20 s
R at 8037667: ``--release`` ``lane_delimiters``: PASS, 30       17:32        851 s
R at 8037667: ``--release`` ``jammer_delimiters``: PASS, 32     17:32        1,429 s
CI: ``.ci/run``, empty HOME, clean clone of 8037667: 16 of 16   17:33        935 s
R: ``make antenna-strict`` of both 2.2 levels: no item          17:49        about 26 min
==============================================================  ===========  ==========

Times are UTC. A top's time counts its wait for one of the three heavy
slots (``SIGNOFF_HEAVY=3``), which the three tops started first held; the
2.2 top ran from about 16:36. ``make signoff`` ended at 17:27:38.

GDS of every release
--------------------

First 16 hex digits of SHA-256, lane and top. Releases 1.0 to 2.1 are those
of their release runs:

=======  ==================  ==================
Release  Lane                Top
=======  ==================  ==================
1.0      2a2506ba93f7d212    0f1d3ef64397ba18
1.1      fdb93afd99ce80a4    96551d12ebfdbeca
1.2      d2f39dead4fa88b3    1c487e57ef3cfe5c
2.0      28dd18866769e7e9    03fe059f83d2d13d
2.1      0061f6ee56a1771f    c2521b6656c1bfc4
2.2      0af2dfad696ed8fc    2aa9d1043ca6d0c4
=======  ==================  ==================

The 2.2 lane came out the same with eight threads in a working checkout
at f5cb9fe, whose build inputs equal those of 67bc360.

Sign-off of release 2.2
-----------------------

Both levels passed every check in R::

    [2.2] SIGNOFF PASS lane_delimiters: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    [2.2] PASS  frozen       5 of 5 items passed, 216 s
    [2.2] PASS  drc          3 of 3 items passed, 2653 s
    [2.2] PASS  goals        7 of 7 items passed, 0 s
    [2.2] SIGNOFF PASS jammer_delimiters: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, run R
     - 2.1, lane / top
     - 2.2 lane
     - 2.2 top
   * - Setup slack, slow (ns)
     - +0.972 / +0.282
     - +0.534
     - +0.282
   * - Hold slack, fast (ns)
     - +0.105 / +0.106
     - +0.105 (goal 0.05)
     - +0.106 (goal 0.05)
   * - Power, typical, sustained window (mW)
     - 24.042 / 132.547
     - 24.145 (goal 25.5)
     - 132.960 (goal 133.0)
   * - Switching power (mW)
     - 5.645 / 9.932
     - 5.739
     - 9.932
   * - Static IR drop (VDD / VSS)
     - 0.057% / 0.189% and 0.070% / 0.088%
     - 0.057% / 0.189%
     - 0.070% / 0.088%
   * - Mutants killed, all and control
     - 28 of 30, 18 of 20 / 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Routed wire (um)
     - 1,624,815 / 5,218,299
     - 1,643,563
     - 5,218,299
   * - ``[frozen]`` against the routed 2.1 level
     - (against 2.0)
     - 0 changes in base layers, ports, pins, pin order, outline
     - 0 changes in base layers, ports, pins, pin order, outline

The lane draws 0.103 mW more than in 2.1, all of it switching power (5.645
to 5.739 mW; internal power 18.390 to 18.399 mW). The top counts each lane
at its own run's 24.145 mW, so its power rose from 132.547 to 132.960 mW,
0.040 mW under the goal. The top's own cells draw the same as in 2.1.

Checks of release 2.2
---------------------

``make delimiters-checks`` ran among R's parts, on the fixed levels with
both sign-off reports, and passed all 25::

    [2.2] ir: ok VDD 0.057% + 0.070% = 0.127% (at most 3%)
    [2.2] ir: ok VSS 0.189% + 0.088% = 0.277% (at most 3%)
    [2.2] flat: func  slow setup     0.532     0.280     0.280
    [2.2] flat: func  fast hold      0.105     0.107     0.107
    [2.2] latency: PASS, 6 runs, worst read 7 cycles, bound 7
    [2.2] spares: 70 spares in use by a fix, from build/delimiters/lane/layout/spares_used.txt
    [2.2] cases: PASS, the spare cell check failed on both bad layouts
    [2.2] delimiters on 2.1: BENCH FAIL, 40 mismatch lines
    [2.2] mask diff: masks to be made again: Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3
    [2.2] check-mask-diff-case: the check fails on the 2.0 and 2.1 lanes, as it must
    [2.2] checks: 25 passed, 0 failed

The flat columns are the lane alone, the top alone and the top with its
four fixed lanes. The two mask lines are the lane's and the top's; both
list Metal1 to Metal4 and Via1 to Via3, and no other layer. The 70 spares
in use are 63 gates and 7 high ties; the 11 freed cells in use are not
spares, and the spare check does not look at them.

The first lines of the new case on the 2.1 RTL, which fails as it must::

    [52610000] MISMATCH lane 2 output 33: got ac305c73 k 0000 cv 0000, model 5076535d k 0000 cv 0000
    [52619000] MISMATCH lane 2 output 34: got 8a8ab5bc k 0001 cv 0000, model 8a8a95bc k 0001 cv 0000
    [52619000] MISMATCH lane 2 output 34: starts at disparity 1, model 0

In R after the release run, ``make delimiters-bench-netlists`` ran the
delimiter case on the fixed lane's netlist under the 2.2 top RTL and on the
routed 2.2 top with four fixed lanes, four-state with the kit's cell
models, and the fc run, which ends with the case, was run the same way::

    delimiters on the lane netlist: BENCH PASS in 2 s
    delimiters on the top netlist: BENCH PASS in 5 s
    fc on the lane netlist: BENCH PASS in 3 s
    fc on the top netlist: BENCH PASS in 6 s

The hand-off of 2.2 was written and read back in R, with both sign-off runs
named as passed::

    handoff: signoff lane (lane_delimiters): PASS on this GDS (build/signoff/lane_delimiters/report.json)
    handoff: signoff jammer (jammer_delimiters): PASS on this GDS (build/signoff/jammer_delimiters/report.json)
    handoff: PASS, views and checks of release 2.2 in build/delimiters/handoff

Changed paths
-------------

Slack through the moved pins and new nets (``make
delimiters-changed-paths``), setup at the slow corner and hold at the fast
corner, on the routed 2.1 lane and on the fixed lane, both with the final
extraction::

    changed paths before the fix:
    changed paths: classifier_eof worst setup +4.242 ns at slow, worst hold +0.450 ns at fast
    changed paths: classifier_sof worst setup +4.366 ns at slow, worst hold +0.569 ns at fast
    changed paths: encoder worst setup +4.909 ns at slow, worst hold +0.333 ns at fast
    changed paths: fifo_in_eof worst setup +3.161 ns at slow, worst hold +0.579 ns at fast
    changed paths: fifo_in_sof worst setup +2.862 ns at slow, worst hold +0.698 ns at fast
    changed paths: fifo_next_eof worst setup +2.152 ns at slow, worst hold +0.600 ns at fast
    changed paths: fifo_next_sof worst setup +2.519 ns at slow, worst hold +0.764 ns at fast
    changed paths after the fix:
    changed paths: classifier_eof worst setup +2.016 ns at slow, worst hold +0.632 ns at fast
    changed paths: classifier_sof worst setup +2.961 ns at slow, worst hold +0.707 ns at fast
    changed paths: encoder worst setup +4.421 ns at slow, worst hold +0.434 ns at fast
    changed paths: fifo_in_eof worst setup +0.828 ns at slow, worst hold +0.898 ns at fast
    changed paths: fifo_in_sof worst setup +0.618 ns at slow, worst hold +0.699 ns at fast
    changed paths: fifo_next_eof worst setup +0.685 ns at slow, worst hold +0.700 ns at fast
    changed paths: fifo_next_sof worst setup +0.532 ns at slow, worst hold +0.857 ns at fast

The fix's cells and wires
-------------------------

The stage took 63 spare gates, 7 high ties and 11 freed cells. By unit and
island, with the distance from the unit's anchors:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Unit
     - Islands
     - Freed cells
   * - Classifier
     - r0c1 10 (75 um), r0c0 4 (278 um), r0c2 6 (282 um)
     - ``_17657_`` (a221oi), ``_17656_`` (a21oi)
   * - FIFO input word
     - r1c2 9 (125 um), r1c1 1 (157 um), r0c2 2 (319 um), r1c3 3 (333 um),
       r2c2 1 (393 um)
     - ``_24725_`` (nand2), ``_23290_`` (a221oi), ``_23252_`` (a21oi),
       ``_23295_`` (nor2), ``_23294_`` (a22oi)
   * - FIFO next word
     - r1c1 9 (74 um), r1c0 6 (282 um), r2c1 8 (316 um)
     - ``_23293_`` (nor4), ``rebuffer2732`` (inv), ``_24724_`` (o21ai),
       ``_24721_`` (nand4)
   * - Encoder
     - r0c0 4 (143 um)
     -

The high ties are those of islands r0c0, r0c1, r0c2, r1c0, r1c1, r1c2 and
r2c1. Per island, the spare check counts the cells in use with their tie
(r0c0 9, r0c1 11, r0c2 9, r1c0 7, r1c1 11, r1c2 10, r1c3 3, r2c1 9, r2c2 1).

.. image:: ../doc/images/lane_delimiters_fix.png
   :width: 420

*The fixed lane of run R (``make delimiters-picture``): new nets red,
spares and freed cells in use yellow.*

The wire of each new net, by layer, as ``make delimiters-wires`` printed it
in R::

    net wires: new_enc_1              115.4 um (Metal2 26.2, Metal3 83.8, Metal4 5.5)
    net wires: new_enc_2               98.2 um (Metal1 0.7, Metal2 5.0, Metal3 71.0, Metal4 21.4)
    net wires: new_enc_3               86.5 um (Metal1 3.3, Metal2 18.5, Metal3 64.7)
    net wires: new_enc_4              111.7 um (Metal1 0.5, Metal2 17.2, Metal3 73.0, Metal4 21.0)
    net wires: new_in_eof_1             4.7 um (Metal2 0.8, Metal3 3.8)
    net wires: new_in_eof_10           10.1 um (Metal1 0.3, Metal2 2.1, Metal3 7.7)
    net wires: new_in_eof_11          229.4 um (Metal1 2.9, Metal2 8.9, Metal3 213.0, Metal4 4.6)
    net wires: new_in_eof_12          125.5 um (Metal1 5.3, Metal2 17.6, Metal3 98.4, Metal4 4.2)
    net wires: new_in_eof_2           145.9 um (Metal1 7.2, Metal2 32.3, Metal3 106.4)
    net wires: new_in_eof_3           159.8 um (Metal2 39.6, Metal3 116.0, Metal4 4.2)
    net wires: new_in_eof_4           298.3 um (Metal2 37.4, Metal3 30.7, Metal4 230.2)
    net wires: new_in_eof_5           271.9 um (Metal2 41.7, Metal3 3.8, Metal4 226.4)
    net wires: new_in_eof_6             3.1 um (Metal1 0.3, Metal2 2.8)
    net wires: new_in_eof_7            12.4 um (Metal1 0.2, Metal2 2.1, Metal3 10.1)
    net wires: new_in_eof_8            19.5 um (Metal2 4.6, Metal3 14.9)
    net wires: new_in_eof_9           278.6 um (Metal2 21.4, Metal3 11.0, Metal4 246.2)
    net wires: new_in_sof_1           434.2 um (Metal1 1.0, Metal2 12.3, Metal3 113.8, Metal4 307.1)
    net wires: new_in_sof_2           227.1 um (Metal1 0.8, Metal2 13.9, Metal3 211.6, Metal4 0.8)
    net wires: new_in_sof_3           232.1 um (Metal1 43.2, Metal2 18.2, Metal3 166.1, Metal4 4.6)
    net wires: new_in_sof_4           211.9 um (Metal1 0.0, Metal2 6.3, Metal3 201.0, Metal4 4.6)
    net wires: new_in_sof_5           237.3 um (Metal1 24.5, Metal2 14.7, Metal3 196.4, Metal4 1.7)
    net wires: new_in_sof_6           119.3 um (Metal1 0.5, Metal2 38.2, Metal3 44.1, Metal4 36.5)
    net wires: new_in_sof_7           142.4 um (Metal2 0.0, Metal3 94.9, Metal4 47.5)
    net wires: new_in_sof_8           139.0 um (Metal1 29.3, Metal2 29.6, Metal3 76.3, Metal4 3.8)
    net wires: new_in_sof_9            13.9 um (Metal1 3.8, Metal2 10.1)
    net wires: new_nx_eof_1           136.3 um (Metal3 82.6, Metal4 53.8)
    net wires: new_nx_eof_10           71.6 um (Metal2 25.3, Metal3 44.6, Metal4 1.7)
    net wires: new_nx_eof_11           84.8 um (Metal1 0.5, Metal2 2.5, Metal3 53.2, Metal4 28.6)
    net wires: new_nx_eof_12           28.4 um (Metal2 9.7, Metal3 18.7)
    net wires: new_nx_eof_13           17.0 um (Metal1 0.2, Metal2 4.3, Metal3 12.5)
    net wires: new_nx_eof_14           75.5 um (Metal1 0.5, Metal2 15.6, Metal3 49.4, Metal4 10.1)
    net wires: new_nx_eof_15          405.8 um (Metal3 84.8, Metal4 320.9)
    net wires: new_nx_eof_16          275.7 um (Metal2 29.8, Metal3 35.0, Metal4 210.8)
    net wires: new_nx_eof_2           223.9 um (Metal1 21.6, Metal2 14.3, Metal3 181.2, Metal4 6.8)
    net wires: new_nx_eof_3            60.2 um (Metal2 25.7, Metal3 34.5)
    net wires: new_nx_eof_4             2.8 um (Metal2 0.8, Metal3 1.9)
    net wires: new_nx_eof_5            59.3 um (Metal1 1.9, Metal2 26.2, Metal3 31.2)
    net wires: new_nx_eof_6             6.0 um (Metal1 0.2, Metal2 0.4, Metal3 5.3)
    net wires: new_nx_eof_7           277.1 um (Metal2 4.2, Metal3 9.6, Metal4 263.3)
    net wires: new_nx_eof_8            17.7 um (Metal2 0.4, Metal3 17.3)
    net wires: new_nx_eof_9            11.7 um (Metal1 0.3, Metal2 0.8, Metal3 10.6)
    net wires: new_nx_sof_1            15.4 um (Metal1 0.3, Metal2 2.1, Metal3 13.0)
    net wires: new_nx_sof_10            9.2 um (Metal2 2.9, Metal3 6.2)
    net wires: new_nx_sof_11           61.4 um (Metal1 9.1, Metal2 27.3, Metal3 25.0)
    net wires: new_nx_sof_2            18.7 um (Metal2 3.4, Metal3 15.4)
    net wires: new_nx_sof_3            22.4 um (Metal1 0.3, Metal2 2.9, Metal3 19.2)
    net wires: new_nx_sof_4           277.4 um (Metal1 1.4, Metal2 72.7, Metal3 26.4, Metal4 176.9)
    net wires: new_nx_sof_5             3.6 um (Metal2 1.7, Metal3 1.9)
    net wires: new_nx_sof_6           225.2 um (Metal1 49.9, Metal2 22.9, Metal3 149.1, Metal4 3.4)
    net wires: new_nx_sof_7             3.2 um (Metal1 0.0, Metal2 1.3, Metal3 1.9)
    net wires: new_nx_sof_8             4.5 um (Metal2 2.1, Metal3 2.4)
    net wires: new_nx_sof_9           239.2 um (Metal2 23.7, Metal3 208.4, Metal4 7.1)
    net wires: new_rx_b7              445.7 um (Metal1 0.0, Metal2 10.3, Metal3 424.8, Metal4 10.5)
    net wires: new_rx_eof_1             7.3 um (Metal1 0.3, Metal2 1.7, Metal3 5.3)
    net wires: new_rx_eof_10           21.2 um (Metal1 0.3, Metal2 1.7, Metal3 19.2)
    net wires: new_rx_eof_11           45.5 um (Metal1 1.0, Metal2 44.6)
    net wires: new_rx_eof_12          249.7 um (Metal2 32.8, Metal3 205.1, Metal4 11.8)
    net wires: new_rx_eof_2            58.3 um (Metal1 1.4, Metal2 56.8)
    net wires: new_rx_eof_3             4.7 um (Metal2 0.8, Metal3 3.8)
    net wires: new_rx_eof_4             1.8 um (Metal1 1.8)
    net wires: new_rx_eof_5           226.3 um (Metal2 5.9, Metal3 215.8, Metal4 4.6)
    net wires: new_rx_eof_6             4.2 um (Metal2 1.8, Metal3 2.4)
    net wires: new_rx_eof_7            10.6 um (Metal2 3.4, Metal3 7.2)
    net wires: new_rx_eof_8           194.8 um (Metal2 1.7, Metal3 191.8, Metal4 1.3)
    net wires: new_rx_eof_9           201.5 um (Metal1 0.3, Metal2 2.5, Metal3 195.7, Metal4 2.9)
    net wires: new_rx_sof_1            23.0 um (Metal2 0.8, Metal3 20.1, Metal4 2.1)
    net wires: new_rx_sof_2            12.6 um (Metal1 0.2, Metal2 1.3, Metal3 11.0)
    net wires: new_rx_sof_3            17.2 um (Metal3 17.2)
    net wires: new_rx_sof_4            24.9 um (Metal1 0.3, Metal2 5.0, Metal3 19.6)
    net wires: new_rx_sof_5           283.6 um (Metal2 24.0, Metal3 212.5, Metal4 47.0)
    net wires: new_rx_sof_6            67.8 um (Metal2 4.6, Metal3 8.2, Metal4 55.0)
    net wires: new_rx_sof_7             8.1 um (Metal1 0.0, Metal2 0.4, Metal3 7.7)
    net wires: new_rx_sof_8             4.2 um (Metal1 0.2, Metal2 0.6, Metal3 3.4)
    net wires: new_rx_sof_9            78.7 um (Metal2 38.6, Metal3 7.7, Metal4 32.3)
    net wires: 74 nets, longest new_rx_b7 at 445.7 um
    antenna net: new_rx_b7 Metal3 cumulative area ratio 12.73 of 200.00

The kit's antenna rules with a diode counted per layer (``make
antenna-strict ANTENNA_STRICT_NAMES="lane_delimiters jammer_delimiters"``,
in R after the release runs, about 26 minutes) found no item at either
level::

    antenna: 31 rules run
    antenna: PASS, no item
    antenna: lane_delimiters passed
    antenna: 31 rules run
    antenna: PASS, no item
    antenna: jammer_delimiters passed
    antenna: every GDS passed

Release runs of the 2.2 configurations
--------------------------------------

At 8037667, with the 2.2 rows of ``runs/signoff.csv`` committed,
``signoff run --release`` ran for both configurations in R at the same
time, each with its own output folder (``--out build/release/NAME``), so
that the whole runs' reports stayed in place for the top's levels check and
the hand-off. Both compared their figures with the committed rows::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lane_delimiters: 30 passed; not applicable: macros, rebuilt, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS jammer_delimiters: 32 passed; not applicable: rebuilt, faults

CI ran beside them on a clean clone of 8037667 with an empty HOME, and
passed 16 of 16 in 935 s on the loaded machine.

The check lines of both release runs, as the sign-off command printed them
(notes left out)::

    signoff 1.6d: lane_delimiters (block, ihp-sg13g2); logs in build/release/lane_delimiters
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    N/A   macros       the layout holds no macro
    PASS  placement    3 of 3 items passed, 14 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  antenna      1 of 1 items passed, 28 s
    PASS  crossings    2 of 2 items passed, 39 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  frozen       5 of 5 items passed, 92 s
    PASS  routing      6 of 6 items passed, 287 s
    PASS  parasitics   3 of 3 items passed, 428 s
    PASS  electrical   19 of 19 items passed, 429 s
    PASS  corners      12 of 12 items passed, 429 s
    PASS  slack        42 of 42 items passed, 430 s
    PASS  rtl          5 of 5 items passed, 537 s
    PASS  equiv        5 of 5 items passed, 540 s
    PASS  lvs          9 of 9 items passed, 566 s
    PASS  power        3 of 3 items passed, 581 s
    PASS  exceptions   3 of 3 items passed, 596 s
    PASS  constrained  19 of 19 items passed, 596 s
    PASS  clocks       10 of 10 items passed, 596 s
    PASS  sdc          20 of 20 items passed, 596 s
    PASS  drc          3 of 3 items passed, 597 s
    PASS  bench        15 of 15 items passed, 611 s
    PASS  coverage     3 of 3 items passed, 626 s
    PASS  ir           2 of 2 items passed, 685 s
    PASS  gatesim      24 of 24 items passed, 700 s
    PASS  mutants      2 of 2 items passed, 849 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lane_delimiters: 30 passed; not applicable: macros, rebuilt, levels, faults

::

    signoff 1.6d: jammer_delimiters (block, ihp-sg13g2); logs in build/release/jammer_delimiters
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  frozen       5 of 5 items passed, 195 s
    PASS  antenna      1 of 1 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 239 s
    PASS  placement    3 of 3 items passed, 244 s
    PASS  crossings    5 of 5 items passed, 327 s
    PASS  grid         7 of 7 items passed, 563 s
    PASS  routing      6 of 6 items passed, 665 s
    PASS  coverage     3 of 3 items passed, 874 s
    PASS  rtl          6 of 6 items passed, 874 s
    PASS  bench        16 of 16 items passed, 903 s
    PASS  lvs          11 of 11 items passed, 907 s
    PASS  parasitics   3 of 3 items passed, 927 s
    PASS  electrical   19 of 19 items passed, 928 s
    PASS  slack        45 of 45 items passed, 928 s
    PASS  corners      12 of 12 items passed, 928 s
    PASS  power        4 of 4 items passed, 931 s
    PASS  macros       11 of 11 items passed, 976 s
    PASS  exceptions   3 of 3 items passed, 997 s
    PASS  clocks       16 of 16 items passed, 997 s
    PASS  constrained  19 of 19 items passed, 997 s
    PASS  sdc          21 of 21 items passed, 998 s
    PASS  ir           2 of 2 items passed, 1025 s
    PASS  gatesim      24 of 24 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 1096 s
    PASS  mutants      2 of 2 items passed, 1427 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS jammer_delimiters: 32 passed; not applicable: rebuilt, faults

Not run
-------

Metal density, the kit's extra DRC rules under the release bars, and flat
timing at the typical corner were not run, as for 2.1.
