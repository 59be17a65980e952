Release 2.1 release run
=======================

Release 2.1 is commit 972974c. Its release run was made there on 2026-12-25
from two clean checkouts with empty build folders, with ``THREADS=4``. In
checkout C, ``make signoff`` gave SIGNOFF PASS for all ten configurations,
every check of the five releases passed, the hand-off of all five read back,
the target ended with its own verdict (``signoff: every part passed``), and
the GDS of releases 1.0, 1.1, 1.2 and 2.0 were rebuilt byte for byte. In
checkout D, ``signoff run --release`` passed for ``lane_spares`` and
``jammer_spares``.

Release run at 972974c
----------------------

==============================================================  ===========  ==========
Part                                                            Started      Took
==============================================================  ===========  ==========
C: ``make signoff``, all five releases to GDS                   06:17:05     about 17 min
C: ``lane`` (1.0), whole run: SIGNOFF PASS, 29                  06:34:28     1,502 s
C: ``lane_crc`` (1.1), whole run: SIGNOFF PASS, 30              06:34:28     1,669 s
C: ``lane_store64`` (2.0), whole run: SIGNOFF PASS, 30          06:34:28     1,710 s
C: ``lane_spares`` (2.1), whole run: SIGNOFF PASS, 30           06:34:28     1,723 s
C: ``lane_power`` (1.2), whole run: SIGNOFF PASS, 30            06:34:28     1,743 s
C: ``jammer`` (1.0), whole run: SIGNOFF PASS, 31                06:59:30     2,675 s
C: ``jammer_spares`` (2.1), whole run: SIGNOFF PASS, 32         07:03:11     3,756 s
C: ``jammer_power`` (1.2), whole run: SIGNOFF PASS, 32          07:03:31     3,832 s
C: ``jammer_store64`` (2.0), whole run: SIGNOFF PASS, 32        07:02:58     4,579 s
C: ``jammer_crc`` (1.1), whole run: SIGNOFF PASS, 32            07:02:17     6,343 s
C: ``checks`` (1.0), 15 of 15                                   07:44:05     31 s
C: ``spares-checks`` (2.1), 18 of 18                            08:05:47     46 s
C: ``power-checks`` (1.2), 16 of 16                             08:07:23     62 s
C: ``store64-checks`` (2.0), 16 of 16                           08:19:17     52 s
C: ``eco-checks`` (1.1), 15 of 15                               08:48:00     34 s
C: ``handoff``, all five releases read back                     08:48:34     238 s
C: end of ``make signoff``, every part passed                   08:52:32     about 155 min
D: 2.1 to GDS from 06:17, ``--release`` ``lane_spares``: 30     06:29:30     1,149 s
D: ``--release`` ``jammer_spares``: SIGNOFF PASS, 32            06:56:21     about 25 min
==============================================================  ===========  ==========

Times are UTC, and the times of the tops include the wait for a slot. C ran
with ``SIGNOFF_HEAVY=3``, and D's top took a slot of C's
(``scripts/slot_run.sh``). The third slot was held from outside from 06:45
to 07:29, while five lane runs and D's top used the machine, so that at most
two tops ran at once until then. D's top took slot 1 at 06:56:21, C's 1.0
top slot 2 at 06:59:30, C's 1.2 top slot 1 at 07:21:31 once D's was done,
C's 2.1 top slot 3 at 07:29:12, C's 2.0 top slot 2 at 07:44:45 and C's 1.1
top slot 3 at 08:06:34. The last lines of C::

    [1.0] SIGNOFF PASS lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    [1.1] SIGNOFF PASS lane_crc: 30 passed; not applicable: macros, rebuilt, levels, faults
    [2.0] SIGNOFF PASS lane_store64: 30 passed; not applicable: macros, rebuilt, levels, faults
    [2.1] SIGNOFF PASS lane_spares: 30 passed; not applicable: macros, rebuilt, levels, faults
    [1.2] SIGNOFF PASS lane_power: 30 passed; not applicable: macros, rebuilt, levels, faults
    [1.0] SIGNOFF PASS jammer: 31 passed; not applicable: frozen, rebuilt, faults
    [1.0] checks: 15 passed, 0 failed
    [2.1] SIGNOFF PASS jammer_spares: 32 passed; not applicable: rebuilt, faults
    [2.1] checks: 18 passed, 0 failed
    [1.2] SIGNOFF PASS jammer_power: 32 passed; not applicable: rebuilt, faults
    [1.2] checks: 16 passed, 0 failed
    [2.0] SIGNOFF PASS jammer_store64: 32 passed; not applicable: rebuilt, faults
    [2.0] checks: 16 passed, 0 failed
    [1.1] SIGNOFF PASS jammer_crc: 32 passed; not applicable: rebuilt, faults
    [1.1] checks: 15 passed, 0 failed
    handoff: PASS, views and checks of release 1.0 in build/handoff
    handoff: PASS, views and checks of release 1.1 in build/eco/handoff
    handoff: PASS, views and checks of release 1.2 in build/power/handoff
    handoff: PASS, views and checks of release 2.0 in build/store64/handoff
    handoff: PASS, views and checks of release 2.1 in build/spares/handoff
    signoff: handoff passed in 238 s
    signoff: every part passed

Each manifest names commit 972974c and lists 33 files, and names the
sign-off runs of its release, for 2.1::

    handoff: signoff lane (lane_spares): PASS on this GDS (build/signoff/lane_spares/report.json)
    handoff: signoff jammer (jammer_spares): PASS on this GDS (build/signoff/jammer_spares/report.json)

The last lines of D's two runs::

    SIGNOFF PASS lane_spares: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS jammer_spares: 32 passed; not applicable: rebuilt, faults

The rows of ``runs/signoff.csv`` for 2.1 come from the whole runs with
``--record`` on the working build of the same flow (``runs/pnr-spares-1.rst``),
and the ``record`` check of both 2.1 configurations passed in C and D (21 and
22 figures within 2%).

GDS
---

The first 16 hex digits of each file's SHA-256:

========================  ====================  ====================  ====================
Level                     Checkout C            Checkout D            Released
========================  ====================  ====================  ====================
1.0 lane                  2a2506ba93f7d212      (not built)           2a2506ba93f7d212
1.0 top                   0f1d3ef64397ba18      (not built)           0f1d3ef64397ba18
1.1 lane                  fdb93afd99ce80a4      (not built)           fdb93afd99ce80a4
1.1 top                   96551d12ebfdbeca      (not built)           96551d12ebfdbeca
1.2 lane                  d2f39dead4fa88b3      (not built)           d2f39dead4fa88b3
1.2 top                   1c487e57ef3cfe5c      (not built)           1c487e57ef3cfe5c
2.0 lane                  28dd18866769e7e9      (not built)           28dd18866769e7e9
2.0 top                   03fe059f83d2d13d      (not built)           03fe059f83d2d13d
2.1 lane                  0061f6ee56a1771f      0061f6ee56a1771f      (this release)
2.1 top                   c2521b6656c1bfc4      c2521b6656c1bfc4      (this release)
========================  ====================  ====================  ====================

The 2.1 files are also those of the working build on which the whole runs
with ``--record``, the metal-fix trial and ``antenna-strict-4`` were run.

Flat timing of release 2.1
--------------------------

From ``make spares-checks`` in C, the lane alone, the top with the lanes'
views, and the top with four routed 2.1 lanes flat, on per-corner SPEF
(ns)::

    [2.1] flat: func  slow setup     0.960     0.280     0.280
    [2.1] flat: func  slow hold      0.352     0.370     0.352
    [2.1] flat: func  fast setup     1.673     3.723     3.745
    [2.1] flat: func  fast hold      0.105     0.107     0.107
    [2.1] flat: shift slow setup    31.549     6.851     6.851
    [2.1] flat: shift slow hold      0.352     0.370     0.352
    [2.1] flat: shift fast setup    32.262     8.253     8.253
    [2.1] flat: shift fast hold      0.105     0.107     0.107

Hold at the fast corner, beside release 2.0:

=====================  ============  ============  ============
Level                  Release 2.0   Release 2.1   2.1 goal
=====================  ============  ============  ============
Lane                   +0.071        +0.105        +0.05
Top                    +0.016        +0.106        +0.05
Flat, top and lanes    +0.016        +0.107        +0.05
=====================  ============  ============  ============

The other lines of ``spares-checks`` in C: every scan chain shifts a pattern
intact (2 chains of 3,239 in the lane, 11 chains and 30,959 scan flops in
the top, the spare flops off the chains); no unknown value on the RTL or the
netlist; the channels between lanes are 19.68 um and empty; 0 crossings of
476 south pins; IR VDD 0.057% + 0.070% = 0.127%, VSS 0.189% + 0.088% =
0.277%; clock skew at the port registers within bound; the floorplan check
against the routed 2.0 levels (365 of 365 lane pins and 591 of 591 top pins
in their place, no new pin); store read latency 7 cycles at most in 6 runs
on the RTL, synthesized and routed netlists.

Spare cells
-----------

``check-spares-lane`` and ``check-spares-jammer`` in C::

    spares: lane PASS, 16 islands, 320 spare cells, 4615.8 um2
    spares: worst register u_tx.u_delay.g_entry[10].payload[17]$_DFF_P_ at 618.96, 1.89 um, 167.4 um from the middle of island r0c2 (limit 172 um)
    spares: jammer PASS, 26 islands, 528 spare cells, 7558.8 um2
    spares: worst register u_apb_bridge.bus_wdata[12]$_DFF_P_ at 1716.72, 2130.03 um, 256.0 um from the middle of island n3 (limit 300 um)

The lane's spares are 0.52 point of its 891,451 um2 core (61.90% with the
netlist, limit 62.0%), and the top's 7,558.8 um2 are 0.38% of its rows.
They leak 0.055 uW per lane and 0.089 uW in the top at the typical corner
(the kit's figures).

Room and clock leaves beside the islands
----------------------------------------

``make spares-room`` on the routed 2.1 levels (the same DEF as C's, whose
GDS has the SHA-256 above), least free tracks per gcell within 20 um of an
island, with the 2.0 layouts measured at the same places:

========  ===============  ===============  ===============  ===============
Layer     2.0 lane         2.1 lane         2.0 top          2.1 top
========  ===============  ===============  ===============  ===============
Metal2    10.1 of 15       10.2 of 15       10.1 of 15       10.7 of 15
Metal3    7.6 of 17        7.8 of 17        4.2 of 17        4.8 of 17
Metal4    6.0 of 15        6.2 of 15        10.0 of 15       9.8 of 15
Metal5                                      4.1 of 17        5.5 of 17
========  ===============  ===============  ===============  ===============

Global route usage of the whole level: lane 44.68% (2.0: 44.42%), top
19.02% (2.0: 20.04%). The 2.1 top's global route ended with 3 overflowing
gcell edges at the held-back boxes of islands x3, x4 and s6, which detailed
routing cleared. An ungated ``core_clk`` leaf lies within 153 um of every
lane island (57 um at the median) and within 673 um of every top island
(137 um at the median). The ungated ``apb_clk`` leaves lie 63 um from island
n4 and 324 um from n3, and farther from every other island.

Store paths of release 2.1
--------------------------

``make spares-paths`` on the working build (the same GDS), slow corner,
functional constraints::

    paths: SRAM read, bank data output              +0.467 ns  u_bank0.u_sram/A_DOUT[3] -> u_store_port.g_bank[0].data[3]$_DFF_P_/D
    paths: return, bank 7 to lane 0                 +1.118 ns  u_store_port.g_bank[7].hit[0]$_DFF_PP0_/Q -> u_lane0/st_rsp_data[44]
    paths: return, any bank to any lane             +0.805 ns  u_store_port.g_bank[3].data[51]$_DFF_P_/Q -> u_lane1/st_rsp_data[51]
    paths: request, lane 0 to bank 7                +1.180 ns  u_lane0/st_req_addr[10] -> u_store_port.g_bank[7].g_lane[0].row[7]$_DFF_P_/D

The SRAM read path keeps +0.467 ns against +0.796 ns in release 2.0, under
the specification's budget estimate of +0.49 ns, since the top is placed for
wire length.

Per-layer antenna rules on release 2.1
--------------------------------------

Run ``antenna-strict-4``, in the working checkout at 972974c, on the 2.1 GDS
above (the same SHA-256),
``make antenna-strict ANTENNA_STRICT_NAMES="lane_spares jammer_spares"``::

    antenna: lane_spares passed
    antenna: jammer_spares passed
    antenna: every GDS passed

each with 31 rules run and no item.

Metal-fix trial
---------------

``make spares-metal-fix`` on the working build set bit 0 of METAL and put
``spare_s4_11_buf_4`` into ``u_irq_ctrl.control_rdata[0]``. It routed the
change with 0 violations, 0 nets over an antenna ratio and no cell added,
removed, resized or moved, and sign-off's frozen, routing, antenna, slack
and electrical checks passed (``base_layers`` 0 changes, setup +0.282 ns,
hold +0.106 ns), as ``runs/pnr-spares-1.rst`` gives. The bit's net was
rerouted on Metal1 to Metal3 with two via layers, which is more than the
Via1 and Metal2 jog that the bit needs at least. Equivalence, rtl and DRC
were not run on it. The trial is not a release.

Figures
-------

The sign-off figures of C's reports, with release 2.0's from the same run:

=========================================  ==================  ==================
Figure                                     Release 2.0         Release 2.1
=========================================  ==================  ==================
Lane power, typical, sustained window      23.785 mW           24.042 mW
Top power with four lanes                  131.11 mW           132.55 mW
Lane setup, slow (func) / hold, fast       +0.975 / +0.071 ns  +0.972 / +0.105 ns
Top setup, slow (func) / hold, fast        +0.722 / +0.016 ns  +0.282 / +0.106 ns
Flat func, setup slow / hold fast          +0.721 / +0.016 ns  +0.280 / +0.107 ns
Worst SRAM read path, slow                 +0.796 ns           +0.467 ns
Lane cells synthesized                     19,745              19,745
Top's own cells synthesized (sign-off)     20,642              20,665
Lane cell area, routed                     601,136 um2         610,092 um2
Top's cell area, routed                    598,899 um2         614,982 um2
Lane netlist with scan flops, of the core  61.38%              61.38%, 61.90% with spares
IR drop, lane + top, VDD / VSS             0.111% / 0.209%     0.127% / 0.277%
=========================================  ==================  ==================

The top's power is 0.45 mW under its goal of 133.0 mW. Its ECO added 1,538
hold buffers, and the lane's 514.

CI
--

``.ci/run`` with an empty HOME on a clean clone of 972974c, beside the
release run, passed 15 of 15 in 1,305 s, with the 2.1 bench and the function
runs of both 2.1 levels (``lane-spares-function`` 605 s, run side by side
with the other seven). At e75ae2d, which adds records and documents, it
passed 15 of 15 in 1,054 s on an otherwise idle machine.

Not run
-------

Under the release bars (D), sign-off ran no metal density check ("density
was not checked") and not the kit's extra DRC rules; C's whole runs ran the
extra rules and passed. Flat timing was not run at the
typical corner. ``make check-cases`` and ``make handoff-cases`` were not run
again for this record; ``make check-spares-case`` was run on the working
build (three bad layouts, each failed with its message). No lane fix was
tried.
