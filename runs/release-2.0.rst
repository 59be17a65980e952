Release 2.0 release run
=======================

Release 2.0 is commit 45a0333. Its release run was made there on 2026-12-25
from two clean checkouts with empty build folders, with ``THREADS=4``. In
checkout C, ``make signoff`` gave SIGNOFF PASS for all eight configurations,
every check of the four releases passed, the hand-off of all four read back,
the target ended with its own verdict (``signoff: every part passed``), and
the GDS of releases 1.0, 1.1 and 1.2 were rebuilt byte for byte. In checkout
D, ``signoff run --release`` then passed for ``lane_store64`` and
``jammer_store64``.

A first release run at commit c3ad0ff is kept below. Its 2.0 top's sign-off
run was killed by the kernel when memory ran out, with four top runs at
once; commit 45a0333 lets ``make signoff`` run at most two tops or checks at
once, and changes nothing else that the run reads.

Release run at 45a0333
----------------------

==============================================================  ===========  ==========
Part                                                            Started      Took
==============================================================  ===========  ==========
C: ``make signoff``, all four releases to GDS                   00:50:22     about 9 min
C: ``lane`` (1.0), whole run: SIGNOFF PASS, 29                  00:59:03     1,533 s
C: ``lane_power`` (1.2), whole run: SIGNOFF PASS, 30            00:59:03     1,774 s
C: ``lane_crc`` (1.1), whole run: SIGNOFF PASS, 30              00:59:03     1,810 s
C: ``lane_store64`` (2.0), whole run: SIGNOFF PASS, 30          00:59:03     1,816 s
C: ``jammer`` (1.0), whole run: SIGNOFF PASS, 31                01:24:36     3,058 s
C: ``jammer_power`` (1.2), whole run: SIGNOFF PASS, 32          01:28:37     3,427 s
C: ``jammer_store64`` (2.0), whole run: SIGNOFF PASS, 32        01:29:19     5,493 s
C: ``jammer_crc`` (1.1), whole run: SIGNOFF PASS, 32            01:29:13     6,459 s
C: ``checks`` (1.0), 15 of 15                                   02:15:34     57 s
C: ``power-checks`` (1.2), 16 of 16                             02:25:44     69 s
C: ``store64-checks`` (2.0), 16 of 16                           03:00:52     50 s
C: ``eco-checks`` (1.1), 15 of 15                               03:16:52     45 s
C: ``handoff``, all four releases read back                     03:17:37     235 s
C: end of ``make signoff``, every part passed                                about 151 min
D: all to GDS, then ``--release`` ``lane_store64``: PASS, 30    00:50:22     9 + 15 min
D: ``--release`` ``jammer_store64``: SIGNOFF PASS, 32           01:13:59     1,371 s
==============================================================  ===========  ==========

Times are UTC. The times of the tops include the wait for a slot: two
slots, shared by C's four tops and checks and D's top. D's top took the
first at 01:13:59, C's 1.0 top the second at 01:24:36, C's 1.2 top the
first again at 01:36:52 once D's was done, C's 2.0 top at 02:16:36 and C's
1.1 top at 02:27:00. The last lines of C::

    [1.0] SIGNOFF PASS lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    [1.2] SIGNOFF PASS lane_power: 30 passed; not applicable: macros, rebuilt, levels, faults
    [1.1] SIGNOFF PASS lane_crc: 30 passed; not applicable: macros, rebuilt, levels, faults
    [2.0] SIGNOFF PASS lane_store64: 30 passed; not applicable: macros, rebuilt, levels, faults
    [1.0] SIGNOFF PASS jammer: 31 passed; not applicable: frozen, rebuilt, faults
    [1.0] checks: 15 passed, 0 failed
    [1.2] SIGNOFF PASS jammer_power: 32 passed; not applicable: rebuilt, faults
    [1.2] delay ring: PASS, both designs match at their outputs in every cycle (unbounded proof by k-induction, 26 s)
    [1.2] checks: 16 passed, 0 failed
    [2.0] SIGNOFF PASS jammer_store64: 32 passed; not applicable: rebuilt, faults
    [2.0] checks: 16 passed, 0 failed
    [1.1] SIGNOFF PASS jammer_crc: 32 passed; not applicable: rebuilt, faults
    [1.1] checks: 15 passed, 0 failed
    handoff: PASS, views and checks of release 1.0 in build/handoff
    handoff: PASS, views and checks of release 1.1 in build/eco/handoff
    handoff: PASS, views and checks of release 1.2 in build/power/handoff
    handoff: PASS, views and checks of release 2.0 in build/store64/handoff
    signoff: handoff passed in 235 s
    signoff: every part passed

The last lines of D's two runs::

    SIGNOFF PASS lane_store64: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS jammer_store64: 32 passed; not applicable: rebuilt, faults

Each manifest names commit 45a0333 and lists 33 files, and names the
sign-off runs of its release, for 2.0::

    handoff: signoff lane (lane_store64): PASS on this GDS (build/signoff/lane_store64/report.json)
    handoff: signoff jammer (jammer_store64): PASS on this GDS (build/signoff/jammer_store64/report.json)

GDS
---

The first 16 hex digits of each file's SHA-256:

========================  ====================  ====================  ====================
Level                     Checkout C            Checkout D            Released
========================  ====================  ====================  ====================
1.0 lane                  2a2506ba93f7d212      2a2506ba93f7d212      2a2506ba93f7d212
1.0 top                   0f1d3ef64397ba18      0f1d3ef64397ba18      0f1d3ef64397ba18
1.1 lane                  fdb93afd99ce80a4      fdb93afd99ce80a4      fdb93afd99ce80a4
1.1 top                   96551d12ebfdbeca      96551d12ebfdbeca      96551d12ebfdbeca
1.2 lane                  d2f39dead4fa88b3      d2f39dead4fa88b3      d2f39dead4fa88b3
1.2 top                   1c487e57ef3cfe5c      1c487e57ef3cfe5c      1c487e57ef3cfe5c
2.0 lane                  28dd18866769e7e9      28dd18866769e7e9      (this release)
2.0 top                   03fe059f83d2d13d      03fe059f83d2d13d      (this release)
========================  ====================  ====================  ====================

The 2.0 files are also those of the whole runs of ``runs/signoff-store64-1.rst``
and of the first release run below.

Flat timing of release 2.0
--------------------------

From ``make store64-checks`` in C, the lane alone, the top with the lanes'
views, and the top with four routed 2.0 lanes flat, on per-corner SPEF
(ns)::

    [2.0] flat: func  slow setup     0.975     0.721     0.721
    [2.0] flat: func  slow hold      0.240     0.290     0.280
    [2.0] flat: func  fast setup     1.647     3.761     3.683
    [2.0] flat: func  fast hold      0.071     0.016     0.016
    [2.0] flat: shift slow setup    31.564     6.677     6.677
    [2.0] flat: shift slow hold      0.240     0.290     0.280
    [2.0] flat: shift fast setup    32.236     8.185     8.185
    [2.0] flat: shift fast hold      0.071     0.016     0.016

The lane's timing views are written in one timer run a corner, each with only
that corner's cells and SPEF loaded, so the fast view carries the fast
corner's clock to output: 0.907 ns in the first entry of its first
rising-edge table against 2.221 ns in the slow view. The flat figures agree
with the views to 1 ps at fast hold.

The other lines of ``store64-checks`` in C: every scan chain shifts a
pattern intact (2 chains of 3,239 in the lane, 11 chains and 30,959 scan
flops in the top); no unknown value on the RTL or the netlist; the channels
between lanes are 19.68 um and empty; 0 crossings of 476 south pins;
IR VDD 0.053% + 0.057% = 0.111%, VSS 0.128% + 0.080% = 0.209%; clock skew
at the port registers within bound at both levels and both corners; the
floorplan check against the 1.2 layouts (364 of 364 lane pins and 590 of
590 top pins in their place, one new pin at each level); store read
latency 7 cycles at most in 6 runs on the RTL, synthesized and routed
netlists.

Store paths of release 2.0
--------------------------

``make store64-paths`` (``flow/store64/paths.tcl``, commit f4ac313) on the
working build, whose 2.0 GDS have the SHA-256 above, reads the routed top
with its slow-corner SPEF and the functional constraints (5% derate, 0.3 ns
setup uncertainty)::

    paths: SRAM read, bank data output              +0.796 ns  u_bank0.u_sram/A_DOUT[40] -> u_store_port.g_bank[0].data[40]$_DFF_P_/D
    paths: return, bank 7 to lane 0                 +0.898 ns  u_store_port.g_bank[7].data[42]$_DFF_P_/Q -> u_lane0/st_rsp_data[42]
    paths: return, any bank to any lane             +0.898 ns  u_store_port.g_bank[7].data[42]$_DFF_P_/Q -> u_lane0/st_rsp_data[42]
    paths: request, lane 0 to bank 7                +1.759 ns  u_lane0/st_req_addr[2] -> u_store_port.g_bank[7].g_lane[0].u_hold_gate.u_cg/GATE

The timer commands typed by hand for ``runs/signoff-store64-1.rst``, which read the
DEF in place of the database, gave +0.799, +0.899 and +1.758 ns for the same
paths. The specification's budget for the SRAM read is +0.49 ns.

Per-layer antenna rules on release 2.0
--------------------------------------

Run ``antenna-strict-3``, in the working checkout at 8ac951e, which adds
the 2.0 levels to the target, on the 2.0 GDS above (the same SHA-256),
``make antenna-strict ANTENNA_STRICT_NAMES="lane_store64 jammer_store64"``,
22 min 32 s::

    antenna: lane_store64 passed
    antenna: jammer_store64 passed
    antenna: every GDS passed

each with 31 rules run and no item.

Figures
-------

The sign-off figures of C's reports, with release 1.2's from the same run:

=========================================  ==================  ==================
Figure                                     Release 1.2         Release 2.0
=========================================  ==================  ==================
Lane power, typical, sustained window      23.898 mW           23.785 mW
Top power with four lanes                  125.20 mW           131.11 mW
Lane setup, slow (func) / hold, fast       +0.717 / +0.063 ns  +0.975 / +0.071 ns
Top setup, slow (func) / hold, fast        +1.080 / +0.064 ns  +0.722 / +0.016 ns
Flat func, setup slow / hold fast          +1.075 / +0.064 ns  +0.721 / +0.016 ns
Worst SRAM read path, slow                 +1.46 ns            +0.796 ns
Longest return path, slow                  +1.08 ns (lane 3)   +0.898 ns (bank 7 to lane 0)
Lane cells synthesized                     19,692              19,745
Top's own cells synthesized (sign-off)     20,371              20,642
Lane cell area, routed                     601,067 um2         601,136 um2
Lane netlist with scan flops, of the core  61.22%              61.38% (limit 62.0%)
Store read latency, RTL and netlists       7 cycles            7 cycles
IR drop, lane + top, VDD / VSS             0.130% / 0.204%     0.111% / 0.209%
=========================================  ==================  ==================

Sign-off counts the top's own cells without its twelve macros; synthesis
gives 20,654 for 2.0 with them. The 1.2 path slacks are those of
``runs/signoff-store64-1.rst``.

Not run
-------

Under the release bars, sign-off ran no metal density check ("density was
not checked") and not the kit's extra DRC rules ("this is a release of over
10,000 cells"); the whole runs with ``--record`` ran those rules and passed.
Flat timing was not run at the typical corner. ``make check-cases`` and
``make handoff-cases`` build their bad inputs from release 1.0's files and
were not run again for this record; no bad input was built from release
2.0's, apart from the released-pin comparison's.

Two bad-input cases were run again in the working checkout at commit
9258068, on the same build, and failed as they must:
``make check-floorplan-released-case`` (one lane pin moved 0.48 um)::

    check: FAIL 1 of 364 released pins differ from build/power/lane/final.def
    cases: PASS, the floorplan check failed on the moved pin

and ``make antenna-strict-case`` (the 1.1 top without its 1,470 antenna
cells, with the rules of run ``antenna-strict-3``, 1,420 s)::

    antenna: FAIL 2016 items in build/checks/cases/antenna/antenna.lyrdb
    cases: PASS, the antenna rules failed on their bad input

CI (``.ci/run`` with an empty HOME, on a clean clone of commit f4ac313,
which adds ``make store64-paths`` to 45a0333 and the 2.0 levels to the
per-layer antenna target) passed 14 of 14 steps in 1,194 s, beside the
release run; on a clean clone of commit 9258068, which adds this record and
the README's release 2.0 section, in 948 s.

First release run, at c3ad0ff
-----------------------------

The release run of release 2.0 was first made at commit c3ad0ff from two
clean checkouts with empty build folders, with ``THREADS=4``, A with ``make
signoff`` and B with the ``--release`` runs of both 2.0 configurations
beside it.

=====================================================  ===========  ==========
Part                                                   Started      Took
=====================================================  ===========  ==========
A: ``make signoff``, all four releases to GDS          23:42:53     about 9 min
A: ``lane`` (1.0), whole run: SIGNOFF PASS, 29         23:51:43     1,790 s
A: ``lane_power`` (1.2), whole run: SIGNOFF PASS, 30   23:51:43     1,955 s
A: ``lane_crc`` (1.1), whole run: SIGNOFF PASS, 30     23:51:43     2,002 s
A: ``lane_store64`` (2.0), whole run: SIGNOFF PASS, 30 23:51:43     2,010 s
A: ``jammer_store64`` (2.0): killed                    00:25:13     1,117 s
A: ``store64-checks`` (2.0): check-ir failed           00:43:50     111 s
B: all to GDS, ``--release`` ``lane_store64``: PASS    23:42:55     9 + 15 min
B: ``--release`` ``jammer_store64``: SIGNOFF PASS, 32  00:07:04     1,452 s
=====================================================  ===========  ==========

B's top had ended at 00:31. With A's four tops running at once, memory
ran out at 00:43 and the kernel killed A's 2.0 top run::

    [2.0] /bin/bash: line 3:  2340 Killed                  $command
    [2.0] signoff: jammer_store64 FAILED in 1117 s

    Out of memory: Killed process 2340 (python3) total-vm:10737420kB, anon-rss:6127100kB

Its checks then failed ``check-ir``, which found no top report. The DRC
processes of the killed run went on without their parent until they were
stopped by hand. A was stopped at 00:48, with its three other tops still
running; all eight of its GDS already had the SHA-256 of the table above.
At 00:47 A's three other tops, with the killed run's DRC processes, held
41 GB of the machine's 47 GB, so commit 45a0333 gives the tops
and checks of ``make signoff`` two slots (``SIGNOFF_HEAVY``), and the
release run was made again from new checkouts.
