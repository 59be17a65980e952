Release 2.3 runs
================

Release 2.3 was built and signed off on 2026-12-26 with ``THREADS=4`` in a
clean checkout (S) with an empty build folder, first at commit bf8f60f with
``make signoff THREADS=4 SIGNOFF_HEAVY=2 SIGNOFF_FLAGS=--record``. That run
found the revision code's tie cells under names that the top's spare check
does not take, so S was updated to ae5ee38, which keeps the 2.1 revision
module, and the top, its checks and the hand-off ran again there
(``SIGNOFF_RELEASES="2.3:jammer_fixes,fixes-checks"``). The lane's GDS is
the same at both commits, and the top's differs in instance names alone:
the top was placed and routed to the same figures.

A second clean checkout (T) then ran ``make signoff THREADS=4
SIGNOFF_HEAVY=2 SIGNOFF_FLAGS=--record`` whole at 502f3b3, whose build
inputs are those of ae5ee38. It gave the same GDS and the same figures,
written to ``runs/signoff.csv`` row for row as S had written them.

Release 2.3 is not signed off. The lane passed. In T the top passed every
check but its power goal, which ``signoff/pending`` lists, so sign-off
reports it open. Two project checks fail.

Runs
----

==============================================================  ===========  ==========
Part                                                            Started      Took
==============================================================  ===========  ==========
S at bf8f60f: ``make signoff``, release 2.3 to GDS              02:19:17     about 9 min
S at bf8f60f: ``lane_fixes``, whole run: SIGNOFF PASS, 29       02:28:00     1,357 s
S at bf8f60f: ``jammer_fixes``, whole run: SIGNOFF FAIL         02:50:37     2,834 s
S at bf8f60f: checks of 2.3, 17 of 19                           03:37:51     74 s
S at bf8f60f: ``make handoff``: read back                       03:39:05     82 s
S at ae5ee38: ``jammer_fixes``, whole run: SIGNOFF FAIL         03:50:15     3,174 s
S at ae5ee38: checks of 2.3, 17 of 19                           04:43:09     80 s
S at ae5ee38: ``make handoff``: read back                       04:44:29     59 s
CI: ``.ci/run``, empty HOME, clean clone of 313f753: 17 of 17   02:26        1,090 s
``make antenna-strict`` on both 2.3 levels (ae5ee38): no item   04:10        about 30 min
T at 502f3b3: ``make signoff``, release 2.3 to GDS              04:48:26     about 11 min
T at 502f3b3: ``lane_fixes``, whole run: SIGNOFF PASS, 29       04:59:32     1,652 s
T at 502f3b3: ``jammer_fixes``, whole run: SIGNOFF OPEN, 30     05:27:04     3,647 s
T at 502f3b3: checks of 2.3, 17 of 19                           06:27:51     85 s
T at 502f3b3: ``make handoff``: read back                       06:29:16     84 s
CI: ``.ci/run``, empty HOME, clean clone of ba2c6b1: 17 of 17   04:50        1,287 s
==============================================================  ===========  ==========

Times are UTC. The first top run failed on its power goal and on the spare
check's revision ties. Both CI runs ran beside a sign-off run.

GDS
---

First 16 hex digits of SHA-256 at ae5ee38, the same in S, in T and in a
working build with four threads: lane 2f72d1a1bead4f22, top
e532ec8b31b42f7f.

Sign-off of release 2.3
-----------------------

The lane at bf8f60f::

    [2.3] SIGNOFF PASS lane_fixes: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    mutants all 93.333 % (at least 85), 28 of 30 caught
    mutants control 90 % (at least 70), 18 of 20 caught
    coverage lines 100 % (at least 90), 1085 of 1085 covered
    coverage branches 100 % (at least 90), 594 of 594 covered
    drop/VDD 0.058167 % (at most 1)
    drop/VSS 0.2605 % (at most 1)
    24.15 mW on the run test=workload, mode func, corner typ_1p20V_25C

The top at ae5ee38 in S (T gave the same figures, with the levels check
passing and the goals open)::

    [2.3] FAIL  levels       0 of 1 items passed, 0 s
    [2.3] FAIL  goals        6 of 7 items passed, 0 s
    [2.3] SIGNOFF FAIL jammer_fixes (not signed off): 29 passed; failed: levels, goals; not applicable: rebuilt, faults, record
    levels fail lane build/signoff/lane_fixes/report.json says PASS, but changed since: build/fixes/src/rtl/top/revision_code.sv
    goals fail power_mw 133.13 (at most 133)
    goals pass hold_slack_ns 0.12097 (at least 0.05)
    slack pass setup/func/slow_1p08V_125C 0.26643 ns (at least 0), u_desc_table.g_port[0].index[3]$_DFF_P_/Q to u_desc_table.desc_rdata[20]$_DFF_PP0_/D
    slack pass hold/func/fast_1p32V_m40C 0.12097 ns (at least 0), u_store_port.apb_wdata[12]$_DFF_P_/Q to u_bank5.u_sram/A_DIN[44]
    ir pass drop/VDD 0.079583 % (at most 2)
    ir pass drop/VSS 0.16892 % (at most 2)

The project's checks at ae5ee38::

    flat: func  slow setup     0.815     0.266     0.266
    flat: func  fast hold      0.110     0.121     0.113
    ir: ok VDD 0.058% + 0.080% = 0.138% (at most 3%)
    ir: ok VSS 0.261% + 0.169% = 0.429% (at most 3%)
    latency: PASS, 6 runs, worst read 7 cycles, bound 7
    check: FAIL placed utilization 64.1% is not within 56% to 64%
    spares: worst register u_apb_slave.apb_prdata[1]$_DFF_PP0_ at 1718.40, 2061.99 um, 303.6 um from the middle of island n3 (limit 300 um)
    spares: FAIL 1 of 5047 registers lie farther than 300 um from every island's middle
    bench on 2.2: PASS, every new case fails on the 2.2 RTL
    checks: 17 passed, 2 failed

The lane's spare check passed, its worst register 169.4 um from an island
(limit 172 um). The free tracks beside the islands (``make fixes-room``):
at least 5.7 per gcell in the lane (Metal4, island r2c3) and 4.6 in the top
(Metal5, island x3).

Not run
-------

``signoff run --release`` was not run, since the top's whole run did not
pass.
Metal density, the kit's extra DRC rules under the release bars and flat
timing at the typical corner were not run, as for 2.1 and 2.2.
