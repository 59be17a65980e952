Release 1.1
===========

Release 1.1 is commit 950a4eb: the CRC hold of the lane's output path, made
as an ECO on the routed 1.0 databases (records *ECO lane: the CRC hold on
the routed 1.0 lane* and *Closure run of release 1.1*). Both releases were
built and signed off at that commit from two fresh clones with empty build
folders, on 2026-12-24 with ``THREADS=4``:

* Clone A ran ``make signoff``: both levels of release 1.0 from the RTL to
  GDS, the patched lane's synthesis and both ECO stages, the whole sign-off
  of ``lane``, ``jammer``, ``lane_crc`` and ``jammer_crc`` (each lane before
  its top), the project's checks of both releases and the hand-off of both.
* Clone B built the same with ``make lane-final jammer-final eco-final
  eco-lane-synth`` and ran ``signoff run -j 4 --release`` for ``lane_crc``,
  ``jammer_crc``, ``lane`` and ``jammer``, one after the other, where
  nothing may be open.

Every run gave SIGNOFF PASS and every check passed. Both clones built the
GDS files of release 1.0 that release 1.0 was signed off on, byte for byte
(lane ``2a2506ba93f7d212...``, top ``0f1d3ef64397ba18...``), and the same
GDS files of release 1.1 (lane ``fdb93afd99ce80a4...``, top
``96551d12ebfdbeca...``), as did the first pass at 948979d below.

Times
-----

=====================================================  ===========  ==========
Part                                                   Started      Took
=====================================================  ===========  ==========
A: both releases to GDS, patched lane synthesized      05:05:08     about 4 min
A: whole sign-off, ``lane``                            05:09:06     1,014 s
A: whole sign-off, ``jammer``                          05:26:00     3,091 s
A: whole sign-off, ``lane_crc``                        06:17:31     1,149 s
A: whole sign-off, ``jammer_crc``                      06:36:40     2,944 s
A: ``make checks``                                     07:25:44     31 s
A: ``make eco-checks``                                 07:26:15     36 s
A: ``make handoff`` (both releases)                    07:26:51     111 s
A: ``make signoff`` in all                             05:05:08     about 2 h 24 min
B: both releases to GDS, patched lane synthesized      05:05:08     about 4 min
B: ``--release``, ``lane_crc``                         05:09:10     813 s
B: ``--release``, ``jammer_crc``                       05:22:43     1,390 s
B: ``--release``, ``lane``                             05:45:53     704 s
B: ``--release``, ``jammer``                           05:57:37     1,400 s
=====================================================  ===========  ==========

Times are UTC. The two clones and, until 05:26, a CI run (``.ci/run`` with
an empty HOME, 13 of 13 steps passed in 21 min) ran side by side, which
slowed each sign-off run against release 1.0's.

First pass at 948979d
---------------------

The same two clones were first run at commit 948979d, from 02:59 UTC, with
the per-layer antenna runs below beside them. Every sign-off run passed:

=====================================================  ===========  ==========
Part                                                   Verdict      Took
=====================================================  ===========  ==========
A: whole sign-off, ``lane``                            PASS, 29     750 s
A: whole sign-off, ``jammer``                          PASS, 31     2,336 s
A: whole sign-off, ``lane_crc``                        PASS, 30     1,057 s
A: whole sign-off, ``jammer_crc``                      PASS, 32     2,980 s
A: ``make checks``                                     15 of 15     38 s
A: ``make eco-checks``                                 14 of 15     26 s
A: ``make handoff``                                    passed       128 s
B: ``--release``, ``lane_crc``                         PASS, 30     625 s
B: ``--release``, ``jammer_crc``                       PASS, 32     1,074 s
=====================================================  ===========  ==========

``make eco-checks`` failed its store read latency runs. The patched bench
instantiates the link checker (``tb/link_checker.sv``), which the latency
runs did not compile, so the simulator stopped at once::

    build/eco/src/tb/jammer_tb.sv:117: error: no module, interface, program or primitive is named link_checker

The run loop then stopped at the missing verdict without a line of its own
(the shell runs with ``pipefail``), after its header::

    latency: levels rtl synth final, runs workload slots, bound 7 cycles
    make[3]: *** [checks/checks.mk:171: bench-latency] Error 1
    checks: failed: bench-latency
    checks: 14 passed, 1 failed

Commit 950a4eb compiles the packages, every other module of the bench folder
and the bench's top, and prints ``no verdict`` for a run without one. On
clone A's build of 948979d, ``make eco-checks`` with that change passed 15
of 15, and a latency run without the link checker failed with its own line
(``latency: rtl slots FAIL (no verdict, no table, exit 1, 0.0 s)``). The
release was then run again from new clones at 950a4eb, which this record
gives above. The GDS of both releases were the same in both passes.

Sign-off, ``make signoff`` (clone A), release 1.1
-------------------------------------------------

The runs of ``lane`` and ``jammer`` gave the same verdicts, item counts and
figures as release 1.0 (29 and 31 passed; their lines are in the record
*Release 1.0*).

::

    signoff 1.6d: lane_crc (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    N/A   macros       the layout holds no macro
    PASS  placement    3 of 3 items passed, 13 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  antenna      1 of 1 items passed, 29 s
    PASS  frozen       7 of 7 items passed, 96 s
    PASS  equiv        5 of 5 items passed, 133 s
    PASS  crossings    2 of 2 items passed, 189 s
    PASS  grid         7 of 7 items passed, 194 s
    PASS  lvs          9 of 9 items passed, 394 s
    PASS  routing      6 of 6 items passed, 516 s
    PASS  rtl          5 of 5 items passed, 597 s
    PASS  coverage     3 of 3 items passed, 694 s
    PASS  power        3 of 3 items passed, 730 s
    PASS  bench        15 of 15 items passed, 732 s
    PASS  parasitics   3 of 3 items passed, 792 s
    PASS  corners      12 of 12 items passed, 792 s
    PASS  electrical   19 of 19 items passed, 792 s
    PASS  slack        42 of 42 items passed, 792 s
    PASS  exceptions   3 of 3 items passed, 856 s
    PASS  constrained  19 of 19 items passed, 857 s
    PASS  clocks       10 of 10 items passed, 857 s
    PASS  sdc          20 of 20 items passed, 857 s
    PASS  ir           2 of 2 items passed, 867 s
    PASS  gatesim      24 of 24 items passed, 939 s
    PASS  drc          3 of 3 items passed, 1116 s
    PASS  mutants      2 of 2 items passed, 1144 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lane_crc: 30 passed; not applicable: macros, rebuilt, levels, faults

::

    signoff 1.6d: jammer_crc (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 15 s
    PASS  placement    3 of 3 items passed, 63 s
    PASS  antenna      1 of 1 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  crossings    5 of 5 items passed, 140 s
    PASS  rtl          6 of 6 items passed, 336 s
    PASS  frozen       7 of 7 items passed, 423 s
    PASS  routing      6 of 6 items passed, 451 s
    PASS  parasitics   3 of 3 items passed, 533 s
    PASS  electrical   19 of 19 items passed, 534 s
    PASS  slack        45 of 45 items passed, 534 s
    PASS  corners      12 of 12 items passed, 535 s
    PASS  clocks       16 of 16 items passed, 969 s
    PASS  exceptions   3 of 3 items passed, 970 s
    PASS  constrained  19 of 19 items passed, 970 s
    PASS  sdc          21 of 21 items passed, 970 s
    PASS  bench        16 of 16 items passed, 1257 s
    PASS  lvs          11 of 11 items passed, 1261 s
    PASS  coverage     3 of 3 items passed, 1278 s
    PASS  macros       11 of 11 items passed, 1584 s
    PASS  power        4 of 4 items passed, 1620 s
    PASS  ir           2 of 2 items passed, 2165 s
    PASS  gatesim      24 of 24 items passed, 2234 s
    PASS  mutants      2 of 2 items passed, 2852 s
    PASS  drc          3 of 3 items passed, 2939 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS jammer_crc: 32 passed; not applicable: rebuilt, faults

Sign-off with the release bars (clone B), release 1.1
-----------------------------------------------------

The check lines of ``lane_crc`` and ``jammer_crc`` are in *Sign-off report
excerpts*, "Release 1.1". Verdicts::

    SIGNOFF PASS lane_crc: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS jammer_crc: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS jammer: 31 passed; not applicable: frozen, rebuilt, faults

With the release bars sign-off left out the kit's extra DRC rules at every
level (its note: "the kit's extra rules were not run: this is a release of
over 10,000 cells"); the whole runs of clone A ran them and passed.

Figures of ``lane_crc`` from the report: setup +0.886 ns (slow, func), hold
+0.069 ns (fast), 18,963 cells synthesized, 591,338 um2 of cells, power
28.36 mW over the sustained window (typical), mutants 28 of 30 and 18 of
20, coverage 100% of 1,064 lines and 586 branches, goals 8 of 8 (1,892
cells added, 0 moved, 3,032 nets rerouted), frozen 7 of 7 with 126
placement and 170 clock-tree exceptions allowed. Figures of ``jammer_crc``:
setup +1.526 ns, hold +0.090 ns, power 142.44 mW with its four lanes,
mutants 28 of 30 and 18 of 20, coverage 100% of 1,366 lines and 683
branches, goals 8 of 8 (0 cells added, 0 moved, 0 nets rerouted), levels
judged the ECO lane's own run on its GDS. Each figure lies within 2% of
``runs/signoff.csv`` (record 21 of 21 and 22 of 22).

The project's checks of release 1.1
-----------------------------------

``make eco-checks`` (clone A); the release 1.0 checks passed 15 of 15 in the
same run with the figures of release 1.0::

    checks: release 1.1, in build/eco/checks
    check: check-scan-lane (routed)
    check: check-scan-lane passed in 0 s
    check: check-scan-jammer (routed)
    check: check-scan-jammer passed in 2 s
    check: check-unknown-rtl (routed)
    check: check-unknown-rtl passed in 0 s
    check: check-unknown-netlist (routed)
    check: check-unknown-netlist passed in 1 s
    check: check-utilization (routed)
    check: check-utilization passed in 1 s
    check: check-channels (routed)
    check: check-channels passed in 0 s
    check: check-ir (routed)
    check: check-ir passed in 0 s
    check: check-crossings (routed)
    check: check-crossings passed in 0 s
    check: check-skew-lane-slow (routed)
    check: check-skew-lane-slow passed in 1 s
    check: check-skew-lane-fast (routed)
    check: check-skew-lane-fast passed in 0 s
    check: check-skew-jammer-slow (routed)
    check: check-skew-jammer-slow passed in 1 s
    check: check-skew-jammer-fast (routed)
    check: check-skew-jammer-fast passed in 0 s
    check: check-flat-func (routed)
    check: check-flat-func passed in 7 s
    check: check-flat-shift (routed)
    check: check-flat-shift passed in 6 s
    latency: levels rtl synth final, runs workload slots, bound 7 cycles
    latency: rtl workload PASS (BENCH PASS, exit 0, 2.9 s)
    latency: rtl slots PASS (BENCH PASS, exit 0, 0.9 s)
    latency: synth workload PASS (BENCH PASS, exit 0, 3.0 s)
    latency: synth slots PASS (BENCH PASS, exit 0, 1.2 s)
    latency: final workload PASS (BENCH PASS, exit 0, 4.0 s)
    latency: final slots PASS (BENCH PASS, exit 0, 1.7 s)
    latency: PASS, 6 runs, worst read 7 cycles, bound 7
    checks: 15 passed, 0 failed

Every one of the 32 lane and bank pairs read 4 to 7 cycles in
``workload``, on the patched RTL, the patched lane's synthesized netlist and
the routed ECO lane. The utilization check judges the RTL freeze netlist,
which the ECO leaves as it is; the ECO lane fills 66.33% of its core, with
no limit.

Flat timing of the top and four ECO lanes, in ns::

    flat: mode  corner side       lane    jammer      flat
    flat: func  slow setup     0.885     1.526     0.885
    flat: func  slow hold      0.256     0.322     0.270
    flat: func  fast setup     1.675     3.770     3.763
    flat: func  fast hold      0.068     0.090     0.078
    flat: mode  corner side       lane    jammer      flat
    flat: shift slow setup    31.474     7.248     7.248
    flat: shift slow hold      0.256     0.322     0.270
    flat: shift fast setup    32.264     8.381     8.381
    flat: shift fast hold      0.068     0.090     0.078

Hand-off of release 1.1
-----------------------

Each Liberty view against its own level's routed timing, largest port
difference: lane 3 ps (slow), 1 ps (typical, fast); top 5 ps (slow), 3 ps
(typical, fast), against a limit of 2% of the period (188 ps). The first
lines of the manifest of clone A (``build/eco/handoff/manifest.txt``)::

    commit 950a4eb44416efa5d2b0215eaaddea9d6e314ee8
    signoff lane (lane_crc): PASS on this GDS (build/signoff/lane_crc/report.json)
    signoff jammer (jammer_crc): PASS on this GDS (build/signoff/jammer_crc/report.json)
    96551d12ebfdbeca687fd7fbaee737aca070c07971904e454cbfd243dc19d54e  jammer/jammer.gds
    42afaaf0b2d37f44bd1782c409096c3acc369feab0b16cc7aa2303f63e7f207e  jammer/jammer.lef

Table
-----

==========  ==================  ======  ======  ======  ========  =====  ==========  ======
Level       Stage               WNS     TNS     Hold    Overflow  DRC    Cell area   Cells
==========  ==================  ======  ======  ======  ========  =====  ==========  ======
lane_crc    sign-off, release   0.886   0.000   0.069   0         0      591,338     24,800
jammer_crc  sign-off, release   1.526   0.000   0.090   0         0      590,320     34,090
==========  ==================  ======  ======  ======  ========  =====  ==========  ======


Antenna rules with a diode counted per layer
--------------------------------------------

Run ``antenna-strict-1``, commit 94d266d (the same GDS files, byte for byte,
as the release), ``make antenna-strict`` and ``make antenna-strict-case``
(*Design checks*, "Antenna rules with a per-layer diode"); the log paths
are left out of the first lines::

    antenna: /work/chk12-c/build/lane/final.gds (lane) with the per-layer diode rule
    antenna: 31 rules run
    antenna: PASS, no item
    antenna: /work/chk12-c/build/jammer/final.gds (jammer) with the per-layer diode rule
    antenna: 31 rules run
    antenna: PASS, no item
    antenna: /work/chk12-c/build/eco/lane/final.gds (lane) with the per-layer diode rule
    antenna: 31 rules run
    antenna: PASS, no item
    antenna: /work/chk12-c/build/eco/jammer/final.gds (jammer) with the per-layer diode rule
    antenna: 31 rules run
    antenna: PASS, no item
    antenna: every GDS passed

The four runs took 5 minutes for each lane and 21 minutes for each top, side
by side. The bad input, the release 1.1 top with its 1,470 antenna diode
cells taken out, failed with 2,016 items::

    cases: 1470 antenna cells removed
        antenna: Ant.b_Metal2: 12
        antenna: Ant.b_Metal3: 98
        antenna: Ant.b_Metal4: 472
        antenna: Ant.b_Metal5: 478
        antenna: Ant.b_TopMetal1: 478
        antenna: Ant.b_TopMetal2: 478
        antenna: FAIL 2016 items in /work/chk12-c/build/checks/cases/antenna/antenna.lyrdb
    cases: PASS, the antenna rules failed on their bad input

So no net of either level of either release breaks the antenna rule with the
diode counted only where it protects, and the rule finds the nets into the
lanes once their diodes are gone. A first try of ``make antenna-strict``
failed on all four GDS with "the deck wrote no report": the kit's deck reads
a relative report path from the GDS's folder. The script now gives it
absolute paths (commit 94d266d).

Not run
-------

* Metal density was not checked at either level (sign-off's note "density
  was not checked"). Fill is left to the chip.
* DRC and LVS take the SRAM as the kit's black box, and the top takes each
  lane as a black box that the lane's own run passed.
* The release runs leave out the kit's extra DRC rules, as sign-off does for
  a release of over 10,000 cells; the whole runs of clone A ran them and
  passed.
* The typical corner is not timed flat.
* Figures at the bank pins rest on the SRAM's abstract and on its fast view
  at -55 C (integration notes, "Estimates").
* No bench case sends a held dword whose run ends before it can leave
  (finding H5 of the review of the CRC hold).
