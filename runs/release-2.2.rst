Release 2.2 runs at 06e75d7
===========================

Release 2.2 is not yet released. This record gives the runs made on
2026-12-25 at commit 06e75d7, from clean checkouts with empty build folders
and ``THREADS=4``: the start of a release run in checkout C, the sign-off of
the 2.2 top and the 2.2 checks in C, ``signoff run --release`` of the 2.2
lane in checkout D, and CI. The whole release run of all twelve
configurations has not been made.

Runs
----

==============================================================  ===========  ==========
Part                                                            Started      Took
==============================================================  ===========  ==========
C: ``make signoff``, all six releases to GDS                    11:54:35     about 18 min
C: ``lane`` (1.0), whole run: SIGNOFF PASS, 28                  12:12:47     1,648 s
C: ``lane_crc`` (1.1), whole run: SIGNOFF PASS, 29              12:12:47     1,825 s
C: ``lane_power`` (1.2), whole run: SIGNOFF PASS, 29            12:12:47     1,848 s
C: ``lane_spares`` (2.1), whole run: SIGNOFF PASS, 29           12:12:47     1,943 s
C: ``lane_delimiters`` (2.2), whole run: SIGNOFF PASS, 29       12:12:47     1,967 s
C: ``lane_store64`` (2.0), whole run: SIGNOFF PASS, 29          12:12:47     1,988 s
C: ``make signoff`` stopped, with three tops started            12:47
C: ``jammer_delimiters`` (2.2), whole run: SIGNOFF FAIL, goals  12:47:38     2,122 s
C: ``make delimiters-checks-only``, 24 of 25                    13:22:04     about 4 min
C: ``make delimiters-handoff``, read back                       13:25:52     58 s
D: 1.0 to 2.2 to GDS                                            11:20:00     475 s
D: ``--release`` ``lane_delimiters``: SIGNOFF PASS, 30          11:54:44     586 s
CI: ``.ci/run`` with an empty HOME, 16 of 16                    11:54:35     1,215 s
C at eadcd9a: ``jammer_delimiters``, SIGNOFF OPEN, 31           13:50:34     2,279 s
==============================================================  ===========  ==========

Times are UTC. C ran ``make signoff THREADS=4 SIGNOFF_HEAVY=3
SIGNOFF_FLAGS=--record``, and its top run of 2.2 took ``--record`` as well.
``--record`` writes each run's figures to the checkout's
``runs/signoff.csv`` and compares none (the record check is not
applicable), since the 2.2 top had no row yet. D was built at b4b64ff,
whose build inputs equal those of 06e75d7, and was moved to 06e75d7 before
its run. A first release run at b4b64ff, started at 11:19, lost two lane
runs to the kernel's out-of-memory killer at 11:47, while a top sign-off
and CI ran beside it, and was stopped. C's run was stopped after
the six lanes, because the six tops, three at a time, would have ended
after the working window: in the 2.1 release run the slowest top
(``jammer_crc``) took 6,343 s. D's ``--release`` run of the lane compared
its figures with the row that ``runs/signoff.csv`` held at 06e75d7 (the
first whole run of ``lane_delimiters``), and passed its record check.

GDS of every release
--------------------

C rebuilt the GDS of releases 1.0 to 2.1 byte for byte (first 16 hex
digits of SHA-256, lane and top):

=======  ==================  ==================
Release  Lane                Top
=======  ==================  ==================
1.0      2a2506ba93f7d212    0f1d3ef64397ba18
1.1      fdb93afd99ce80a4    96551d12ebfdbeca
1.2      d2f39dead4fa88b3    1c487e57ef3cfe5c
2.0      28dd18866769e7e9    03fe059f83d2d13d
2.1      0061f6ee56a1771f    c2521b6656c1bfc4
2.2      e4274e6066de4b25    8235c1b1118cdf7f
=======  ==================  ==================

The 2.2 GDS came out the same in C, in D and in the working build, so the
fix's stage chose the same spares and routed the same wires each time.

Sign-off of release 2.2
-----------------------

The lane passed every check in C and in D. The top passed every check in C
but one goal: its power over the sustained window of the workload run is
133.07 mW against the goal of 133.0 mW::

    PASS  frozen       5 of 5 items passed, 210 s
    PASS  drc          3 of 3 items passed, 2119 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail power_mw: 133.07 (at most 133)
    SIGNOFF FAIL jammer_delimiters (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.1
     - 2.2 lane
     - 2.2 top
   * - Setup slack, slow (ns)
     - +0.972 / +0.282
     - +0.521
     - +0.282
   * - Hold slack, fast (ns)
     - +0.105 / +0.106
     - +0.105
     - +0.106
   * - Power, typical, sustained window (mW)
     - 24.04 / 132.55
     - 24.17 (goal 25.5)
     - 133.07 (goal 133.0)
   * - Static IR drop (VDD / VSS)
     - 0.127% / 0.277%, lane and top added
     - 0.057% / 0.189%
     - 0.070% / 0.088%
   * - Mutants killed, all and control
     - 28 of 30, 18 of 20 (lane)
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - ``[frozen]`` against the routed 2.1 level
     - (against 2.0)
     - 0 changes in base layers, ports, pins, pin order, outline
     - 0 changes in base layers, ports, pins, pin order, outline

The lane's power rose by 0.13 mW, all of it switching power (5.645 to
5.766 mW), so the four lanes add 0.53 mW to the top, whose margin was 0.45
mW. Per instance, the new spares draw 33 uW of it, and the rest is the new
wire on the existing nets that the fix reads: the data bits of the
classifier and of both FIFO words drive up to 500 um more wire, each
driver 2 to 4 uW more. The old decode gates that the fix left without a
load draw 1.9 uW. Release 2.2 is not signed off. Two more layouts of the fix
did not lower the lane's power (24.175 and 24.192 mW,
``runs/delimiters-eco-1.rst``, runs G and I), so the goal stands in
``signoff/pending``. With that row and the top's record row from C's run
committed (eadcd9a), checkout C, moved to eadcd9a, ran the top again::

    OPEN  goals        6 of 7 items passed, 0 s
            fail power_mw: 133.07 (at most 133) [open: 133.07 mW against 133.0 (2.1: 132.55) at 06e75d7; ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN jammer_delimiters (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults

Checks of release 2.2
---------------------

``make delimiters-checks-only`` in C ran the project's checks on the fixed
levels with both sign-off reports::

    ir: ok VDD 0.057% + 0.070% = 0.127% (at most 3%)
    ir: ok VSS 0.189% + 0.088% = 0.277% (at most 3%)
    flat: func  slow setup     0.520     0.280     0.280
    flat: func  fast hold      0.105     0.107     0.107
    latency: PASS, 6 runs, worst read 7 cycles, bound 7
    cases: PASS, the spare cell check failed on the spare left off the list
    delimiters on 2.1: BENCH FAIL, 40 mismatch lines
    mask diff: masks to be made again: Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3
    checks: 24 passed, 1 failed

The flat columns are the lane alone, the top alone and the top with its
four lanes. The one failure, ``delimiters-jammer-masks``, is a fault of the
make target: run among the checks with the banks of 2.0 set, its GDS
prerequisites made make build release 1.2's top again with the wrong banks,
which stopped. Run alone on the same files, the comparison gave Metal1 to
Metal4 and Via1 to Via3 at the top, and no other layer. The targets that
the checks run no longer have prerequisites, since 20c3316.

The first lines of the new case on the 2.1 RTL, which fails as it must::

    [52610000] MISMATCH lane 2 output 33: got ac305c73 k 0000 cv 0000, model 5076535d k 0000 cv 0000
    [52619000] MISMATCH lane 2 output 34: got 8a8ab5bc k 0001 cv 0000, model 8a8a95bc k 0001 cv 0000
    [52619000] MISMATCH lane 2 output 34: starts at disparity 1, model 0

The delimiter case and the fc run, which ends with it, passed on the fixed
lane's netlist under the 2.2 top RTL and on the routed 2.2 top with four
fixed lanes, four-state with the kit's cell models. The same case on the
2.1 lane's netlist under the 2.2 top RTL failed with 40 mismatch lines, so
the runs do read the netlists.

``make delimiters-handoff`` wrote and read back the 2.2 views in C. Its
manifest names the top's sign-off run as not passed::

    handoff: signoff lane (lane_delimiters): PASS on this GDS (build/signoff/lane_delimiters/report.json)
    handoff: signoff jammer (jammer_delimiters): not passed on these files, verdict FAIL on this GDS (build/signoff/jammer_delimiters/report.json)

The fix's spares and wires
--------------------------

The stage took 74 spares and 8 high ties. By unit and island, with the
distance from the unit's cells:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Islands
   * - Classifier
     - r0c1 11 (77 um), r0c2 6 (280 um), r0c0 5 (285 um)
   * - FIFO input word
     - r1c2 8 (122 um), r1c1 1 (163 um), r0c2 1 (312 um), r1c3 6 (330 um),
       r2c2 2 (391 um), r0c3 3 (520 um)
   * - FIFO next word
     - r1c1 8 (77 um), r1c2 2 (154 um), r1c0 6 (285 um), r2c1 7 (322 um),
       r2c2 4 (399 um)
   * - Encoder
     - r0c0 3 (137 um), r1c0 1 (247 um)

The wire of each new net, by layer, as ``make delimiters-wires`` prints it::

    net wires: new_enc_1              351.1 um (Metal2 12.8, Metal3 75.4, Metal4 263.0)
    net wires: new_enc_2               98.5 um (Metal1 0.5, Metal2 26.9, Metal3 71.0)
    net wires: new_enc_3               86.5 um (Metal1 3.3, Metal2 18.5, Metal3 64.7)
    net wires: new_enc_4              111.7 um (Metal1 0.5, Metal2 38.2, Metal3 73.0)
    net wires: new_in_eof_1             3.2 um (Metal2 1.3, Metal3 1.9)
    net wires: new_in_eof_10           12.9 um (Metal1 0.3, Metal2 2.1, Metal3 10.6)
    net wires: new_in_eof_11          275.2 um (Metal2 31.5, Metal3 6.7, Metal4 237.0)
    net wires: new_in_eof_12          136.4 um (Metal1 57.1, Metal2 27.3, Metal3 52.1)
    net wires: new_in_eof_2           230.9 um (Metal1 1.0, Metal2 27.0, Metal3 202.9)
    net wires: new_in_eof_3             3.7 um (Metal2 0.8, Metal3 2.9)
    net wires: new_in_eof_4           474.0 um (Metal2 33.7, Metal3 204.3, Metal4 236.1)
    net wires: new_in_eof_5             4.7 um (Metal2 0.4, Metal3 4.3)
    net wires: new_in_eof_6             5.2 um (Metal1 0.3, Metal2 2.9, Metal3 1.9)
    net wires: new_in_eof_7            17.0 um (Metal2 5.0, Metal3 12.0)
    net wires: new_in_eof_8            19.5 um (Metal2 4.6, Metal3 14.9)
    net wires: new_in_eof_9           240.2 um (Metal2 11.3, Metal3 219.1, Metal4 9.7)
    net wires: new_in_sof_1           521.2 um (Metal2 10.2, Metal3 233.8, Metal4 277.2)
    net wires: new_in_sof_2           237.8 um (Metal1 0.5, Metal2 18.5, Metal3 217.1, Metal4 1.7)
    net wires: new_in_sof_3           236.2 um (Metal1 50.9, Metal2 23.3, Metal3 159.3, Metal4 2.7)
    net wires: new_in_sof_4             3.3 um (Metal2 0.4, Metal3 2.9)
    net wires: new_in_sof_5           482.0 um (Metal1 14.4, Metal2 21.1, Metal3 197.7, Metal4 248.9)
    net wires: new_in_sof_6             6.5 um (Metal2 1.7, Metal3 4.8)
    net wires: new_in_sof_7           240.1 um (Metal1 0.5, Metal2 14.8, Metal3 222.7, Metal4 2.1)
    net wires: new_in_sof_8             4.2 um (Metal2 0.8, Metal3 3.4)
    net wires: new_in_sof_9           136.7 um (Metal1 53.3, Metal2 27.4, Metal3 56.0)
    net wires: new_nx_eof_1             4.7 um (Metal2 0.8, Metal3 3.8)
    net wires: new_nx_eof_10          480.0 um (Metal2 3.4, Metal3 206.1, Metal4 270.5)
    net wires: new_nx_eof_11           77.8 um (Metal1 2.4, Metal2 3.8, Metal3 46.0, Metal4 25.6)
    net wires: new_nx_eof_12           21.4 um (Metal2 4.6, Metal3 16.8)
    net wires: new_nx_eof_13          237.4 um (Metal1 68.7, Metal2 37.0, Metal3 124.6, Metal4 7.1)
    net wires: new_nx_eof_14           73.6 um (Metal2 13.0, Metal3 49.3, Metal4 11.3)
    net wires: new_nx_eof_15            8.0 um (Metal1 0.0, Metal2 1.7, Metal3 6.2)
    net wires: new_nx_eof_16          215.5 um (Metal1 0.0, Metal2 3.4, Metal3 208.3, Metal4 3.8)
    net wires: new_nx_eof_2             3.7 um (Metal2 0.8, Metal3 2.9)
    net wires: new_nx_eof_3             6.9 um (Metal2 2.1, Metal3 4.8)
    net wires: new_nx_eof_4             5.5 um (Metal1 0.5, Metal2 1.7, Metal3 3.4)
    net wires: new_nx_eof_5             3.5 um (Metal1 0.3, Metal2 1.3, Metal3 1.9)
    net wires: new_nx_eof_6            10.8 um (Metal1 0.2, Metal2 0.4, Metal3 10.1)
    net wires: new_nx_eof_7           282.8 um (Metal2 3.4, Metal3 14.9, Metal4 264.6)
    net wires: new_nx_eof_8           278.0 um (Metal2 16.0, Metal3 10.1, Metal4 252.0)
    net wires: new_nx_eof_9            22.2 um (Metal1 0.3, Metal2 4.2, Metal3 17.7)
    net wires: new_nx_sof_1            15.4 um (Metal1 0.3, Metal2 2.1, Metal3 13.0)
    net wires: new_nx_sof_10            9.2 um (Metal2 2.9, Metal3 6.2)
    net wires: new_nx_sof_11           56.7 um (Metal1 9.2, Metal2 9.7, Metal3 24.5, Metal4 13.4)
    net wires: new_nx_sof_2            15.3 um (Metal2 0.4, Metal3 14.9)
    net wires: new_nx_sof_3           284.1 um (Metal2 15.1, Metal3 223.1, Metal4 45.9)
    net wires: new_nx_sof_4            53.7 um (Metal2 18.6, Metal3 35.0)
    net wires: new_nx_sof_5             6.5 um (Metal1 0.5, Metal2 1.3, Metal3 4.8)
    net wires: new_nx_sof_6           215.8 um (Metal2 7.6, Metal3 199.8, Metal4 8.4)
    net wires: new_nx_sof_7           252.2 um (Metal2 10.1, Metal3 207.1, Metal4 35.0)
    net wires: new_nx_sof_8           225.9 um (Metal1 12.5, Metal2 12.7, Metal3 193.6, Metal4 7.1)
    net wires: new_nx_sof_9           238.7 um (Metal2 24.8, Metal3 200.0, Metal4 13.9)
    net wires: new_rx_b7              251.8 um (Metal1 0.0, Metal2 23.1, Metal3 224.8, Metal4 3.8)
    net wires: new_rx_eof_1             4.3 um (Metal1 0.0, Metal2 0.4, Metal3 3.8)
    net wires: new_rx_eof_10          200.0 um (Metal2 6.8, Metal3 188.1, Metal4 5.0)
    net wires: new_rx_eof_11           45.5 um (Metal1 1.0, Metal2 44.6)
    net wires: new_rx_eof_12           53.7 um (Metal2 45.1, Metal3 8.6)
    net wires: new_rx_eof_2             3.7 um (Metal2 0.8, Metal3 2.9)
    net wires: new_rx_eof_3           462.8 um (Metal1 0.5, Metal2 4.6, Metal3 421.6, Metal4 36.1)
    net wires: new_rx_eof_4           438.1 um (Metal2 6.4, Metal3 419.9, Metal4 11.8)
    net wires: new_rx_eof_5             7.6 um (Metal2 0.8, Metal3 6.7)
    net wires: new_rx_eof_6             6.1 um (Metal2 0.8, Metal3 5.2)
    net wires: new_rx_eof_7             7.1 um (Metal2 0.8, Metal3 6.2)
    net wires: new_rx_eof_8            10.9 um (Metal2 0.8, Metal3 10.1)
    net wires: new_rx_eof_9            15.2 um (Metal1 0.0, Metal2 0.8, Metal3 14.3)
    net wires: new_rx_sof_1           201.1 um (Metal2 13.1, Metal3 188.0)
    net wires: new_rx_sof_2             9.8 um (Metal1 0.2, Metal2 0.4, Metal3 9.1)
    net wires: new_rx_sof_3            15.3 um (Metal2 0.4, Metal3 14.9)
    net wires: new_rx_sof_4            11.7 um (Metal1 0.3, Metal2 0.8, Metal3 10.6)
    net wires: new_rx_sof_5            76.4 um (Metal2 33.5, Metal3 4.3, Metal4 38.6)
    net wires: new_rx_sof_6            12.7 um (Metal2 1.7, Metal3 11.0)
    net wires: new_rx_sof_7            19.4 um (Metal2 6.4, Metal3 13.0)
    net wires: new_rx_sof_8             6.8 um (Metal2 1.5, Metal3 5.3)
    net wires: new_rx_sof_9            78.7 um (Metal1 0.5, Metal2 7.1, Metal3 7.2, Metal4 63.8)
    net wires: 74 nets, longest new_in_sof_1 at 521.2 um
    antenna net: new_in_sof_1 Metal3 cumulative area ratio 41.44 of 200.00

The kit's antenna rules with a diode counted per layer (``make
antenna-strict`` with ``ANTENNA_STRICT_NAMES="lane_delimiters
jammer_delimiters"``, on the same GDS) found no item at either level.

Not run
-------

The whole release run of all twelve configurations, with the tops of 1.0
to 2.1, the hand-off of all six releases and ``signoff run --release`` of
the 2.2 top. Metal density, the kit's extra DRC rules under the release
bars, and flat timing at the typical corner were not run, as for 2.1.
