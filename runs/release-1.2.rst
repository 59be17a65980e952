Release 1.2 release run
=======================

The release run of release 1.2 was made at commit 16ab050 on 2026-12-24 from
two clean checkouts with empty build folders, with ``THREADS=4``. Every
sign-off run, check and hand-off passed, and the GDS of releases 1.0 and 1.1
were rebuilt byte for byte. The ``make signoff`` target itself then ended
with exit 2 at its last line, which lists the failed parts: with
``pipefail``, listing an empty set of failure marks failed. Commit 09dffc1
fixes that line and nothing else. The issue's bar, ``make signoff`` passing
at one commit, is therefore not met by this run, and the run is to be
repeated at 09dffc1 or later before release 1.2 is declared.

Runs
----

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

GDS
---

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

Figures
-------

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

Not run
-------

The kit's antenna rules with a diode counted per layer (``make
antenna-strict``) were not run on the 1.2 GDS. The hand-off cases and
``make check-cases`` were not run in this session.

CI (``.ci/run`` with an empty HOME, on a clean clone of commit 09dffc1) passed
12 of 12 steps in 14 min 38 s, beside the last release run; its four function
runs took 364 to 676 s side by side.
