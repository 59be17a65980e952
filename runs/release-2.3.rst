Release 2.3 runs
================

Release 2.3 was laid out twice. The first layout (runs S and T below, at
bf8f60f, ae5ee38 and 502f3b3) passed sign-off at the lane and missed the
top's power goal, and two project checks failed. The second layout, from
the flow of cc1ee53 (``runs/fixes-2.rst``), is the release.

Run V
-----

A clean checkout (V) with an empty build folder ran ``make signoff
THREADS=4 SIGNOFF_HEAVY=2 SIGNOFF_FLAGS=--record`` at cc1ee53 on 2026-12-26.
Every part passed but the top, whose whole run failed on one item alone:
the row of ``signoff/pending`` for its power goal, which nothing failed
under any more. b8848b1 took the three rows of release 2.3 out of
``signoff/pending``, and V was brought to it. There the top, its checks and
the hand-off ran again (``SIGNOFF_RELEASES="2.3:jammer_fixes,fixes-checks"``,
with the lane's report of cc1ee53, whose inputs are unchanged), and
``signoff run --release`` ran for both levels, each with its own output
folder (``--out build/release/NAME``).

==============================================================  ===========  ============
Part                                                            Started      Took
==============================================================  ===========  ============
V at cc1ee53: ``make signoff``, release 2.3 to GDS              07:41:03     about 9 min
V at cc1ee53: ``lane_fixes``, whole run: SIGNOFF PASS, 29       07:49:44     1,346 s
V at cc1ee53: ``jammer_fixes``, whole run: SIGNOFF FAIL, 30     08:12:10     2,502 s
V at cc1ee53: checks of 2.3, 19 of 19                           08:53:52     72 s
V at cc1ee53: ``make handoff``: read back                       08:55:04     66 s
CI: ``.ci/run``, empty HOME, clean clone of cc1ee53: 17 of 17   07:50        1,102 s
``make antenna-strict`` on both 2.3 levels (cc1ee53): no item   08:07        about 25 min
V at b8848b1: ``jammer_fixes``, whole run: SIGNOFF PASS, 31     08:56:44     2,700 s
V at b8848b1: ``--release`` ``lane_fixes``: SIGNOFF PASS, 30    08:57        894 s
V at b8848b1: ``--release`` ``jammer_fixes``: SIGNOFF PASS, 32  08:57        1,530 s
V at b8848b1: checks of 2.3, 19 of 19                           09:41:44     68 s
V at b8848b1: ``make handoff``: manifest, every part passed     09:42:52     5 s
CI: ``.ci/run``, empty HOME, clean clone of 8788362: 17 of 17   09:46        987 s
==============================================================  ===========  ============

Times are UTC. The CI run of cc1ee53 and the antenna check ran beside the
sign-off runs, the antenna check in a working build whose GDS is the same as V's.

GDS
~~~

First 16 hex digits of SHA-256, the same in V at both commits and in a
working build with four and eight threads: lane 823108f047bfe98e, top
cf7c1b78d964286a.

Sign-off
~~~~~~~~

The lane at cc1ee53::

    [2.3] SIGNOFF PASS lane_fixes: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    mutants pass all 93.333 % (at least 85), 28 of 30 caught
    mutants pass control 90 % (at least 70), 18 of 20 caught
    coverage pass lines 100 % (at least 90), 1085 of 1085 covered
    coverage pass branches 100 % (at least 90), 594 of 594 covered
    ir pass drop/VDD 0.05375 % (at most 1)
    ir pass drop/VSS 0.14992 % (at most 1)
    slack pass setup/func/slow_1p08V_125C 0.96393 ns (at least 0), rst_n to u_rx.u_tracker.u_previous_gate.u_cg/GATE
    slack pass output_setup/func/slow_1p08V_125C 0.9376 ns (at least 0), u_rx.u_regs.g_rule[1].g_word[3].value_bits[19]$_DFF_P_/Q to scan_out[0]
    slack pass hold/func/fast_1p32V_m40C 0.089709 ns (at least 0), st_rsp_data[17] to u_tx.u_reader.response_data[17]$_DFF_P_/D
    goals pass power_mw 24.013 (at most 25.5)

The top at cc1ee53::

    [2.3] FAIL  goals        7 of 8 items passed, 0 s
    [2.3] SIGNOFF FAIL jammer_fixes (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record
    goals pass power_mw 132.79 (at most 133)
    goals pass hold_slack_ns 0.10201 (at least 0.05)
    goals fail pending/power_mw nothing fails under the pending row jammer_fixes:goals:power_mw: remove the row

The top at b8848b1, and the same figures in its ``--release`` run::

    [2.3] SIGNOFF PASS jammer_fixes: 31 passed; not applicable: rebuilt, faults, record
    goals pass power_mw 132.79 (at most 133)
    goals pass hold_slack_ns 0.10201 (at least 0.05)
    slack pass setup/func/slow_1p08V_125C 0.096265 ns (at least 0), u_desc_table.g_port[3].index[2]$_DFF_P_/Q to u_desc_table.g_port[3].data[54]$_DFF_P_/D
    slack pass hold/func/fast_1p32V_m40C 0.10201 ns (at least 0), apb_pwdata[19] to u_apb_slave.request_wdata[19]$_DFF_P_/D
    slack pass output_hold/func/fast_1p32V_m40C 0.14387 ns (at least 0), u_apb_slave.apb_prdata[12]$_DFF_PP0_/Q to apb_prdata[12]
    ir pass drop/VDD 0.08375 % (at most 2)
    ir pass drop/VSS 0.072167 % (at most 2)
    SIGNOFF PASS jammer_fixes: 32 passed; not applicable: rebuilt, faults

The lane's ``--release`` run at b8848b1::

    SIGNOFF PASS lane_fixes: 30 passed; not applicable: macros, rebuilt, levels, faults

The hand-off at b8848b1 wrote its manifest with both levels' reports
(``handoff: signoff lane (lane_fixes): PASS on this GDS``, the same for the
top); its views, unchanged since cc1ee53, had been read back there.

The project's checks at cc1ee53::

    flat: func  slow setup     0.852     0.093     0.093
    flat: func  fast hold      0.090     0.103     0.103
    ir: ok VDD 0.054% + 0.084% = 0.138% (at most 3%)
    ir: ok VSS 0.150% + 0.072% = 0.222% (at most 3%)
    latency: PASS, 6 runs, worst read 7 cycles, bound 7
    check: ok placed utilization 63.9% is within 56% to 64%
    spares: worst register u_apb_bridge.response_data[19]$_DFF_P_ at 1716.72, 2088.45 um, 283.4 um from the middle of island n3 (limit 300 um)
    spares: worst register u_rx.u_regs.g_rule[1].g_word[3].value_bits[9]$_DFF_P_ at 624.24, 807.03 um, 168.8 um from the middle of island r2c3 (limit 172 um)
    bench on 2.2: PASS, every new case fails on the 2.2 RTL
    checks: 19 passed, 0 failed

The floorplan check prints only its verdict in the checks' log; its
utilization line above comes from the same script on V's placed lane. The
free tracks beside the islands (``make fixes-room``, in the working build):
at least 5.2 per gcell in the lane (Metal4, island r2c3) and 5.1 in the top
(Metal3, island s7).

Not run
~~~~~~~

Metal density, the kit's extra DRC rules under the release bars and flat
timing at the typical corner were not run, as for 2.1 and 2.2.

First layout
------------

A clean checkout (S) with an empty build folder ran ``make signoff THREADS=4
SIGNOFF_HEAVY=2 SIGNOFF_FLAGS=--record``, first at commit bf8f60f. That run
found the revision code's tie cells under names that the top's spare check
does not take, so S was updated to ae5ee38, which keeps the 2.1 revision
module, and the top, its checks and the hand-off ran again there
(``SIGNOFF_RELEASES="2.3:jammer_fixes,fixes-checks"``). The lane's GDS is
the same at both commits, and the top's differs in instance names alone:
the top was placed and routed to the same figures.

A second clean checkout (T) then ran ``make signoff THREADS=4
SIGNOFF_HEAVY=2 SIGNOFF_FLAGS=--record`` whole at 502f3b3, whose build
inputs are those of ae5ee38. It gave the same GDS and the same figures,
written to ``runs/signoff.csv`` row for row as S had written them. The lane
passed; the top passed every check but its power goal, and two project
checks failed.

Runs of the first layout
~~~~~~~~~~~~~~~~~~~~~~~~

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

GDS of the first layout
~~~~~~~~~~~~~~~~~~~~~~~

First 16 hex digits of SHA-256 at ae5ee38, the same in S, in T and in a
working build with four threads: lane 2f72d1a1bead4f22, top
e532ec8b31b42f7f.

Sign-off of the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

``signoff run --release`` was not run on the first layout, since the top's
whole run did not pass.
