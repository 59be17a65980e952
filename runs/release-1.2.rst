Release 1.2 release run
=======================

Release 1.2 is commit 46dabaf. Its release run was made there on 2026-12-24
from two clean checkouts with empty build folders, with ``THREADS=4``:
``make signoff`` gave SIGNOFF PASS for all six configurations, every check of
the three releases passed, the hand-off of all three read back, the target
ended with its own verdict (``signoff: every part passed``), and the GDS of
releases 1.0 and 1.1 were rebuilt byte for byte. ``signoff run --release``
then passed for ``lane_power`` and ``jammer_power`` in the second checkout.

A first release run at commit 16ab050 is kept below. Its sign-off runs,
checks and hand-off all passed, but its ``make signoff`` target ended with
exit 2 at its summary line, which commit 09dffc1 mended. Commits from 16ab050
to 46dabaf change that line and the same line of the CI's function runs in
the Makefile, and documents; the GDS of all six levels and every figure are
the same in both runs.

Release run at 46dabaf
----------------------

========================================================  ===========  ==========
Part                                                      Started      Took
========================================================  ===========  ==========
A: ``make signoff``, all three releases to GDS            15:19:36     about 7 min
A: ``lane`` (1.0), whole run: SIGNOFF PASS, 29            15:26:18     1,262 s
A: ``lane_power`` (1.2), whole run: SIGNOFF PASS, 30      15:26:18     1,428 s
A: ``lane_crc`` (1.1), whole run: SIGNOFF PASS, 30        15:26:18     1,470 s
A: ``jammer`` (1.0), whole run: SIGNOFF PASS, 31          15:47:20     3,177 s
A: ``jammer_power`` (1.2), whole run: SIGNOFF PASS, 32    15:50:06     3,290 s
A: ``jammer_crc`` (1.1), whole run: SIGNOFF PASS, 32      15:50:48     3,366 s
A: ``checks`` (1.0), 15 of 15                             16:40:17     40 s
A: ``power-checks`` (1.2), 16 of 16                       16:44:56     77 s
A: ``eco-checks`` (1.1), 15 of 15                         16:46:54     41 s
A: ``handoff``, all three releases read back              16:47:35     190 s
A: end of ``make signoff``, every part passed                          91 min 8 s
B: 1.2 to GDS, ``--release`` ``lane_power``: FAIL         15:19:46     3 + 17 min
B: all to GDS, ``--release`` ``lane_power``: PASS, 30     15:50:34     4 + 15 min
B: ``--release``, ``jammer_power``: SIGNOFF PASS, 32      16:44:09     1,501 s
========================================================  ===========  ==========

Times are UTC. B ran beside A throughout, its top once A's 1.0 top was done,
and the per-layer antenna run below ran beside both from 15:24 to 15:52, so
A took longer than the run at 16ab050 (66 min 51 s). The last lines of A::

    [1.0] SIGNOFF PASS lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    [1.2] SIGNOFF PASS lane_power: 30 passed; not applicable: macros, rebuilt, levels, faults
    [1.1] SIGNOFF PASS lane_crc: 30 passed; not applicable: macros, rebuilt, levels, faults
    [1.0] SIGNOFF PASS jammer: 31 passed; not applicable: frozen, rebuilt, faults
    [1.0] checks: 15 passed, 0 failed
    [1.2] SIGNOFF PASS jammer_power: 32 passed; not applicable: rebuilt, faults
    [1.2] delay ring: PASS, both designs match at their outputs in every cycle (unbounded proof by k-induction, 32 s)
    [1.2] checks: 16 passed, 0 failed
    [1.1] SIGNOFF PASS jammer_crc: 32 passed; not applicable: rebuilt, faults
    [1.1] checks: 15 passed, 0 failed
    handoff: PASS, views and checks of release 1.0 in build/handoff
    handoff: PASS, views and checks of release 1.1 in build/eco/handoff
    handoff: PASS, views and checks of release 1.2 in build/power/handoff
    signoff: handoff passed in 190 s
    signoff: every part passed

Each manifest names commit 46dabaf, lists 33 files and names the sign-off
runs of its release, for 1.2::

    handoff: signoff lane (lane_power): PASS on this GDS (build/signoff/lane_power/report.json)
    handoff: signoff jammer (jammer_power): PASS on this GDS (build/signoff/jammer_power/report.json)

B's first ``--release`` run of ``lane_power`` failed at ``frozen``, the only
check that failed::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/eco/lane/final.def

That checkout had built release 1.2 alone (``make power-final
power-lane-synth``), and the lane's ``[frozen]`` table starts from the
released 1.1 lane's routed database. The design was not at fault. After
``make lane-final jammer-final eco-final power-final power-lane-synth``, the
targets that ``make signoff`` builds first, the same run passed.

GDS
---

The first 16 hex digits of each file's SHA-256:

========================  ====================  ====================  ====================
Level                     Checkout A            Checkout B            Released
========================  ====================  ====================  ====================
1.0 lane                  2a2506ba93f7d212      2a2506ba93f7d212      2a2506ba93f7d212
1.0 top                   0f1d3ef64397ba18      0f1d3ef64397ba18      0f1d3ef64397ba18
1.1 lane                  fdb93afd99ce80a4      fdb93afd99ce80a4      fdb93afd99ce80a4
1.1 top                   96551d12ebfdbeca      96551d12ebfdbeca      96551d12ebfdbeca
1.2 lane                  d2f39dead4fa88b3      d2f39dead4fa88b3      (this release)
1.2 top                   1c487e57ef3cfe5c      1c487e57ef3cfe5c      (this release)
========================  ====================  ====================  ====================

The 1.2 files are those of the run at 16ab050.

Flat timing of release 1.2
--------------------------

From ``make power-checks`` in A, the lane alone, the top with the lanes'
views, and the top with four routed lanes flat, on per-corner SPEF (ns)::

    [1.2] flat: func  slow setup     0.718     1.079     1.075
    [1.2] flat: func  slow hold      0.254     0.281     0.281
    [1.2] flat: func  fast setup     1.599     3.731     3.695
    [1.2] flat: func  fast hold      0.064     0.064     0.064
    [1.2] flat: shift slow setup    31.307     7.207     7.207
    [1.2] flat: shift slow hold      0.254     0.281     0.281
    [1.2] flat: shift fast setup    32.188     8.368     8.368
    [1.2] flat: shift fast hold      0.064     0.063     0.063

The lane's timing views are written in one session a corner, each with only
its corner's cells and SPEF loaded. The fast view's clock to output is its
own: 0.743 to 0.955 ns over the rising-edge arcs' smallest table entries,
against 1.726 to 2.389 ns in the slow view, so the top's fast hold is not
read on slow delays. The flat figures agree with the views to 1 ps at fast
hold.

Per-layer antenna rules on release 1.2
--------------------------------------

Run ``antenna-strict-2``, in the working checkout at 46dabaf with the name
filter of commit 390e829, on the 1.2 GDS above (the same SHA-256),
``make antenna-strict ANTENNA_STRICT_NAMES="lane_power jammer_power"``, 27
min 32 s::

    antenna: lane_power passed
    antenna: jammer_power passed
    antenna: every GDS passed

each with 31 rules run and no item.

Figures
-------

The same as at 16ab050 (table below): lane 23.898 mW, top 125.20 mW, lane
setup +0.717 ns and hold +0.063 ns, top setup +1.080 ns and hold +0.064 ns,
lane 19,692 cells synthesized and 601,070 um2, read latency 7 cycles, no lost
dword, IR VDD 0.079% + 0.051% = 0.130% and VSS 0.135% + 0.069% = 0.204%.

Not run
-------

``make check-cases`` and ``make handoff-cases`` build their bad inputs from
release 1.0's files; no bad input was built from release 1.2's. The
per-layer antenna rules' bad-input case (``make antenna-strict-case``) is on
the 1.1 top and was not run again.

CI (``.ci/run`` with an empty HOME, on a clean clone of commit 5375e46, which
adds this record to 46dabaf and the 1.2 GDS to the per-layer antenna target)
passed 12 of 12 steps in 13 min 10 s; its four function runs took 602 s side
by side.

First release run, at 16ab050
-----------------------------

The release run of release 1.2 was first made at commit 16ab050 from two
clean checkouts with empty build folders, with ``THREADS=4``. Every sign-off
run, check and hand-off passed, and the GDS of releases 1.0 and 1.1 were
rebuilt byte for byte. The ``make signoff`` target itself then ended with
exit 2 at its last line, which lists the failed parts: with ``pipefail``,
listing an empty set of failure marks failed. Commit 09dffc1 fixes that line
and nothing else.

Runs at 16ab050
~~~~~~~~~~~~~~~

=====================================================  ===========  ==========
Part                                                   Started      Took
=====================================================  ===========  ==========
A: ``make signoff``, all three releases to GDS         12:24:37     about 5 min
A: ``lane`` (1.0), whole run: SIGNOFF PASS, 29         12:29:28     870 s
A: ``lane_crc`` (1.1), whole run: SIGNOFF PASS, 30     12:29:28     911 s
A: ``lane_power`` (1.2), whole run: SIGNOFF PASS, 30   12:29:28     994 s
A: ``jammer`` (1.0), whole run: SIGNOFF PASS, 31                    2,456 s
A: ``jammer_power`` (1.2), whole run: SIGNOFF PASS, 32              2,494 s
A: ``jammer_crc`` (1.1), whole run: SIGNOFF PASS, 32                2,647 s
A: ``checks`` (1.0), 15 of 15                                       26 s
A: ``power-checks`` (1.2), 16 of 16                                 53 s
A: ``eco-checks`` (1.1), 15 of 15                                   31 s
A: ``handoff``, all three releases read back           13:29:17     129 s
A: end of ``make signoff``, exit 2 at the summary                   66 min 51 s
B: 1.2 to GDS, ``--release`` ``lane_power``: PASS, 30  12:37        22 min 50 s
B: ``--release``, ``jammer_power``: SIGNOFF PASS, 32   14:43        1,052 s
=====================================================  ===========  ==========

Times are UTC. The three releases of A ran side by side, with B beside them
until 13:00. The lines of each part carry its release in the log, for
example::

    [1.2] SIGNOFF PASS lane_power: 30 passed; not applicable: macros, rebuilt, levels, faults
    [1.2] SIGNOFF PASS jammer_power: 32 passed; not applicable: rebuilt, faults
    [1.2] checks: 16 passed, 0 failed
    [1.2] delay ring: PASS, both designs match at their outputs in every cycle (unbounded proof by k-induction, 22 s)
    [1.2] latency: PASS, 6 runs, worst read 7 cycles, bound 7
    handoff: PASS, views and checks of release 1.2 in build/power/handoff
    make: *** [Makefile:157: signoff] Error 2

GDS at 16ab050
~~~~~~~~~~~~~~

========================  ====================  ====================
Level                     Checkout A            Released
========================  ====================  ====================
1.0 lane                  2a2506ba93f7d212      2a2506ba93f7d212
1.0 top                   0f1d3ef64397ba18      0f1d3ef64397ba18
1.1 lane                  fdb93afd99ce80a4      fdb93afd99ce80a4
1.1 top                   96551d12ebfdbeca      96551d12ebfdbeca
1.2 lane                  d2f39dead4fa88b3
1.2 top                   1c487e57ef3cfe5c
========================  ====================  ====================

Figures at 16ab050
~~~~~~~~~~~~~~~~~~

=========================================  ==================  ==================
Figure                                     Release 1.1         Release 1.2
=========================================  ==================  ==================
Lane power, typical, sustained window      28.356 mW           23.898 mW
Top power with four lanes                  142.44 mW           125.20 mW
Lane setup, slow / fast (func)             +0.886 / +1.675 ns  +0.717 / +1.599 ns
Lane hold, slow / fast                     +0.255 / +0.069 ns  +0.254 / +0.063 ns
Top setup, slow / hold, fast               +1.526 / +0.090 ns  +1.080 / +0.064 ns
Flat func, setup slow / hold fast          +0.885 / +0.078 ns  +1.075 / +0.064 ns
Flat shift, setup slow / hold fast         +7.248 / +0.078 ns  +7.207 / +0.063 ns
Lane cells synthesized                     18,963              19,692
Lane cell area                             591,338 um2         601,067 um2
Lane placed / routed utilization           (ECO, none)         63.74% / 67.43%
Frozen netlist utilization                 57.90%              57.90%
Store read latency, RTL and netlists       7 cycles            7 cycles
IR drop, lane + top, VDD / VSS             0.160% / 0.289%     0.130% / 0.204%
=========================================  ==================  ==================

The breakdown before and after, by unit and class, is ``make
power-breakdown`` on this build. For the lane, the delay line fell from
5.300 to 1.730 mW and the clock tree from 5.270 to 4.243 mW, and the gates
rose from 3.292 to 3.513 mW. The top's own cells and banks rose from 29.02 to
29.61 mW, mostly in its clock tree (3.19 to 3.70 mW), since it was routed
again.

Not run at 16ab050
~~~~~~~~~~~~~~~~~~

The kit's antenna rules with a diode counted per layer (``make
antenna-strict``) were not run on the 1.2 GDS. The hand-off cases and
``make check-cases`` were not run in this session.

CI (``.ci/run`` with an empty HOME, on a clean clone of commit 09dffc1) passed
12 of 12 steps in 14 min 38 s, beside the last release run; its four function
runs took 364 to 676 s side by side.
