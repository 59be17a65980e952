Release 1.0
===========

Release 1.0 is commit be53270. Both levels were built and signed off twice
at that commit, each time from a fresh clone with an empty build folder, on
2026-12-23 with ``THREADS=4``:

* Clone A ran ``make signoff``: both levels from the RTL to GDS, the whole
  sign-off of each, the project's checks and the hand-off.
* Clone B built both levels with ``make lane-final jammer-final`` and ran
  ``signoff run -j 4 --release`` for the lane and then for the top, where
  nothing may be open.

Every run gave SIGNOFF PASS and every check passed. Both clones built the
same GDS files as the closure run (record *Closure run: both levels with the
record*), byte for byte: lane ``2a2506ba93f7d212...``, top
``0f1d3ef64397ba18...``. The hand-off files of clone A equal those of the
closure run but for the date line of each SPEF file.

Times
-----

=====================================================  ===========  ==========
Part                                                   Started      Took
=====================================================  ===========  ==========
A: both levels, RTL to GDS                             13:18:48     1 min 54 s
A: whole sign-off, lane                                13:20:42     780 s
A: whole sign-off, top                                 13:33:42     2,160 s
A: ``make checks``                                     14:09:42     28 s
A: ``make handoff``                                    14:10:10     41 s
A: ``make signoff`` in all                             13:18:48     52 min 4 s
B: both levels, RTL to GDS                             13:18:47     1 min 54 s
B: ``--release``, lane                                 13:56:10     539 s
B: ``--release``, top                                  14:05:09     1,009 s
=====================================================  ===========  ==========

Times are UTC. A first pass of clone B started both release runs at 13:20,
side by side, with the lane's report in a folder of its own
(``--out build/signoff-release/lane``). The lane passed (8 min 47 s). The
top failed three checks, all for want of a lane run that sign-off could find
under ``build/signoff``::

    ERROR lvs          11 of 12 items passed, 1264 s
            error inside/lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    FAIL  levels       0 of 1 items passed, 0 s
            fail lane: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       21 of 22 items passed, 0 s
            fail power_mw: 29.015, recorded as 137.91 (within 2.76)
    SIGNOFF FAIL jammer (not signed off): 28 passed; failed: lvs, levels, record; not applicable: frozen, rebuilt, faults

Without the lane's run the top's power counts its own cells and banks only
(29.0 mW) and not the four lanes (4 x 27.2 mW). The lane and then the top
were run again in their default folders, one after the other, and both
passed; the lines below are from that second pass.

Sign-off, ``make signoff`` (clone A)
------------------------------------

::

    signoff 1.6d: lane (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    N/A   macros       the layout holds no macro
    PASS  structure    7 of 7 items passed, 14 s
    PASS  antenna      1 of 1 items passed, 27 s
    PASS  crossings    2 of 2 items passed, 29 s
    PASS  parasitics   3 of 3 items passed, 96 s
    PASS  corners      12 of 12 items passed, 96 s
    PASS  electrical   19 of 19 items passed, 96 s
    PASS  slack        42 of 42 items passed, 97 s
    PASS  placement    3 of 3 items passed, 135 s
    PASS  exceptions   3 of 3 items passed, 179 s
    PASS  clocks       10 of 10 items passed, 179 s
    PASS  constrained  19 of 19 items passed, 180 s
    PASS  sdc          20 of 20 items passed, 180 s
    PASS  equiv        5 of 5 items passed, 180 s
    PASS  grid         7 of 7 items passed, 248 s
    PASS  lvs          9 of 9 items passed, 345 s
    PASS  routing      6 of 6 items passed, 418 s
    PASS  rtl          5 of 5 items passed, 441 s
    PASS  bench        15 of 15 items passed, 500 s
    PASS  coverage     3 of 3 items passed, 517 s
    PASS  power        3 of 3 items passed, 622 s
    PASS  drc          3 of 3 items passed, 643 s
    PASS  gatesim      24 of 24 items passed, 660 s
    PASS  ir           2 of 2 items passed, 678 s
    PASS  mutants      2 of 2 items passed, 778 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

::

    signoff 1.6d: jammer (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 13 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  placement    3 of 3 items passed, 99 s
    PASS  grid         7 of 7 items passed, 125 s
    PASS  crossings    5 of 5 items passed, 131 s
    PASS  rtl          6 of 6 items passed, 172 s
    PASS  antenna      1 of 1 items passed, 236 s
    PASS  routing      6 of 6 items passed, 268 s
    PASS  parasitics   3 of 3 items passed, 270 s
    PASS  electrical   19 of 19 items passed, 271 s
    PASS  slack        45 of 45 items passed, 271 s
    PASS  corners      12 of 12 items passed, 271 s
    PASS  clocks       16 of 16 items passed, 418 s
    PASS  constrained  19 of 19 items passed, 418 s
    PASS  exceptions   3 of 3 items passed, 418 s
    PASS  sdc          21 of 21 items passed, 419 s
    PASS  coverage     3 of 3 items passed, 599 s
    PASS  bench        16 of 16 items passed, 599 s
    PASS  macros       11 of 11 items passed, 602 s
    PASS  power        4 of 4 items passed, 912 s
    PASS  lvs          11 of 11 items passed, 1141 s
    PASS  ir           2 of 2 items passed, 1350 s
    PASS  gatesim      24 of 24 items passed, 1586 s
    PASS  drc          3 of 3 items passed, 2129 s
    PASS  mutants      2 of 2 items passed, 2156 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS jammer: 31 passed; not applicable: frozen, rebuilt, faults

Sign-off with the release bars (clone B)
----------------------------------------

::

    signoff 1.6d: lane (block, ihp-sg13g2)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    N/A   macros       the layout holds no macro
    PASS  structure    7 of 7 items passed, 10 s
    PASS  antenna      1 of 1 items passed, 22 s
    PASS  equiv        5 of 5 items passed, 59 s
    PASS  crossings    2 of 2 items passed, 67 s
    PASS  grid         7 of 7 items passed, 98 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  corners      12 of 12 items passed, 120 s
    PASS  electrical   19 of 19 items passed, 120 s
    PASS  slack        42 of 42 items passed, 120 s
    PASS  lvs          9 of 9 items passed, 172 s
    PASS  placement    3 of 3 items passed, 178 s
    PASS  exceptions   3 of 3 items passed, 208 s
    PASS  constrained  19 of 19 items passed, 208 s
    PASS  clocks       10 of 10 items passed, 208 s
    PASS  sdc          20 of 20 items passed, 209 s
    PASS  drc          3 of 3 items passed, 239 s
    PASS  routing      6 of 6 items passed, 370 s
    PASS  bench        15 of 15 items passed, 372 s
    PASS  coverage     3 of 3 items passed, 372 s
    PASS  rtl          5 of 5 items passed, 376 s
    PASS  power        3 of 3 items passed, 409 s
    PASS  gatesim      24 of 24 items passed, 411 s
    PASS  ir           2 of 2 items passed, 456 s
    PASS  mutants      2 of 2 items passed, 535 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

::

    signoff 1.6d: jammer (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  placement    3 of 3 items passed, 70 s
    PASS  crossings    5 of 5 items passed, 108 s
    PASS  antenna      1 of 1 items passed, 131 s
    PASS  grid         7 of 7 items passed, 188 s
    PASS  routing      6 of 6 items passed, 277 s
    PASS  rtl          6 of 6 items passed, 277 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  coverage     3 of 3 items passed, 280 s
    PASS  bench        16 of 16 items passed, 281 s
    PASS  electrical   19 of 19 items passed, 309 s
    PASS  parasitics   3 of 3 items passed, 309 s
    PASS  slack        45 of 45 items passed, 309 s
    PASS  corners      12 of 12 items passed, 309 s
    PASS  lvs          11 of 11 items passed, 501 s
    PASS  power        4 of 4 items passed, 540 s
    PASS  macros       11 of 11 items passed, 560 s
    PASS  ir           2 of 2 items passed, 608 s
    PASS  clocks       16 of 16 items passed, 639 s
    PASS  constrained  19 of 19 items passed, 639 s
    PASS  exceptions   3 of 3 items passed, 639 s
    PASS  sdc          21 of 21 items passed, 639 s
    PASS  drc          3 of 3 items passed, 683 s
    PASS  gatesim      24 of 24 items passed, 684 s
    PASS  mutants      2 of 2 items passed, 1006 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS jammer: 31 passed; not applicable: frozen, rebuilt, faults

With the release bars sign-off left out the kit's extra DRC rules at both
levels (its note: "the kit's extra rules were not run: this is a release of
over 10,000 cells"); the whole runs of clone A ran them and passed.

The project's checks
--------------------

::

    check: check-scan-lane (routed)
    check: check-scan-lane passed in 0 s
    check: check-scan-jammer (routed)
    check: check-scan-jammer passed in 2 s
    check: check-unknown-rtl (routed)
    check: check-unknown-rtl passed in 0 s
    check: check-unknown-netlist (routed)
    check: check-unknown-netlist passed in 0 s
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
    check: check-skew-jammer-slow passed in 0 s
    check: check-skew-jammer-fast (routed)
    check: check-skew-jammer-fast passed in 1 s
    check: check-flat-func (routed)
    check: check-flat-func passed in 6 s
    check: check-flat-shift (routed)
    check: check-flat-shift passed in 5 s
    checks: 15 passed, 0 failed

The store read latency, measured at each lane's store ports in the
simulator on the RTL, the synthesized netlists and the routed netlists::

    latency: levels rtl synth final, runs workload slots, bound 7 cycles
    latency: rtl workload PASS (BENCH PASS, exit 0, 1.6 s)
    latency: rtl slots PASS (BENCH PASS, exit 0, 0.7 s)
    latency: synth workload PASS (BENCH PASS, exit 0, 2.3 s)
    latency: synth slots PASS (BENCH PASS, exit 0, 1.1 s)
    latency: final workload PASS (BENCH PASS, exit 0, 3.6 s)
    latency: final slots PASS (BENCH PASS, exit 0, 1.3 s)
    latency: PASS, 6 runs, worst read 7 cycles, bound 7

Every one of the 32 lane and bank pairs read 4 to 7 cycles in
``workload``, with 1,254 reads each.

Flat timing
-----------

The top and four lanes as routed netlists, each with its own SPEF of the
corner, in ns (``check-flat-func``, ``check-flat-shift``). The typical
corner is not timed flat; the hand-off's boundary figures below cover it.

::

    flat: mode  corner side       lane    jammer      flat
    flat: func  slow setup     1.044     1.526     1.526
    flat: func  slow hold      0.271     0.322     0.286
    flat: func  fast setup     1.679     3.771     3.772
    flat: func  fast hold      0.065     0.090     0.085
    flat: mode  corner side       lane    jammer      flat
    flat: shift slow setup    31.633     7.248     7.248
    flat: shift slow hold      0.271     0.322     0.286
    flat: shift fast setup    32.268     8.381     8.381
    flat: shift fast hold      0.065     0.090     0.085

Worst flat slack through each lane port group, all four lanes, setup and
hold in ns (``build/handoff/partition_slack.txt``; table in the integration
notes, "Partition budgets"):

=========  =====  ================  ================  ================
Group      Mode   Slow              Typical           Fast
=========  =====  ================  ================  ================
phy_rx     func   4.478 / 0.379     4.977 / 0.220     5.267 / 0.116
phy_tx     func   4.449 / 0.605     4.950 / 0.348     5.226 / 0.205
cap        func   2.848 / 0.587     3.466 / 0.333     3.760 / 0.200
north_in   func   1.792 / 0.788     4.892 / 0.432     6.519 / 0.220
rst_n      func   4.312 / 1.186     6.219 / 0.666     7.274 / 0.356
north_out  func   1.910 / 0.465     4.901 / 0.289     6.580 / 0.192
scan       shift  34.033 / 1.468    35.561 / 0.820    36.356 / 0.484
=========  =====  ================  ================  ================

Hand-off
--------

Each Liberty view against its own level's routed timing, largest port
difference: lane 3 ps (slow), 1 ps (typical, fast); top 5 ps (slow), 3 ps
(typical, fast), against a limit of 2% of the period (188 ps). The manifest
of clone A::

    commit be53270b2a10df3b6942d142717b0b4be8705d0d
    signoff lane: PASS on this GDS (build/signoff/lane/report.json)
    signoff jammer: PASS on this GDS (build/signoff/jammer/report.json)
    0f1d3ef64397ba183a3a9c37bb1643ced2fb316a332200296707005ba61d16d7  jammer/jammer.gds
    42afaaf0b2d37f44bd1782c409096c3acc369feab0b16cc7aa2303f63e7f207e  jammer/jammer.lef
    63f41c770b1bfad77bb86cdbcb1983952ec8272a60bebe398075ea2f58998f2b  jammer/jammer.v
    66c0f31b2c58b8ab5c4301c149f40451c518523abb8046a405eb64ea7fd3d01e  jammer/jammer_fast_1p32V_m40C.lib
    a3f7aa622a68d9189442eb849065cc18260f1d5f5bc73fc0e06d3031b2483319  jammer/jammer_fast_1p32V_m40C.spef
    bf99b0c076ec93dc84bc62d1004fceba563efad171cefa13e9de5128d840c3a9  jammer/jammer_func_fast_1p32V_m40C.sdc
    ef947360e4dd22defca2708c5d5b47357f9c906ba5095a6b8c3d8a48a193cd0e  jammer/jammer_func_slow_1p08V_125C.sdc
    d09bde8001b2380edc0ce79d8b8b1143839a6c321de052cdaa9f6628b1cd4f4a  jammer/jammer_func_typ_1p20V_25C.sdc
    af291b34e34019076b5c04823126205889c3c4629178e43626780fddad490bbb  jammer/jammer_pins.csv
    f3300f7fba5a599fc3c523b8822c80a79a7280a25cb63269ae511fb3a5ac8f23  jammer/jammer_shift_fast_1p32V_m40C.sdc
    8f41b7ed0904fef54ead53eac738a1a017a904144d4c8a22d47aa0db2f43af89  jammer/jammer_shift_slow_1p08V_125C.sdc
    c9f45530941eeb3a9bb04be71d95de1e56093d8daee61f40954253e5d949c509  jammer/jammer_shift_typ_1p20V_25C.sdc
    748209eedf5ef93746c631c7521b8228d6776c6c130b22aaba83ad2eab3cb5b3  jammer/jammer_slow_1p08V_125C.lib
    e5a0c0ca3830de2115177ea38b474775fa59ae24ca1d16dd2cc6dddef3073bc6  jammer/jammer_slow_1p08V_125C.spef
    5ef6de700ea5adaf39d4c5191c20d43e1c960dee4324650cf5f2e3d2458a729f  jammer/jammer_typ_1p20V_25C.lib
    ecd7b55e3d5ea2cf02ce97961a92efce3e4ec82a2bcc7f3d1b95cb7ee122166c  jammer/jammer_typ_1p20V_25C.spef
    2a2506ba93f7d212f2a8d33728c132dce1f671cbbf8a6222dcf714999ab5bead  lane/lane.gds
    6363009e0a4c4b39f439e86abbe028694998714f946e5d8a67465cfc4dbb1d1d  lane/lane.lef
    c07e6d78b1436ca83a2db21565c061719b1b2e6380fa7b5f073748069f0862cc  lane/lane.v
    7760edd9fd99808683b6a1afce20c6a3b1578902ac636a4d247b5607568c4565  lane/lane_fast_1p32V_m40C.lib
    3d49200b2736ac85fc9f2e64896502ae069f36f6557ec84d66519ee2d6c59df4  lane/lane_fast_1p32V_m40C.spef
    4ddbf8cefebfa1758c574c1ada0a86de76935422ba3b97c62a6156cf98b52ec4  lane/lane_func_fast_1p32V_m40C.sdc
    71f974d3a381854e181f26fffd55ef953258714ef5ec3f58771c995127cea8bd  lane/lane_func_slow_1p08V_125C.sdc
    c32da2ed6c8572db056cc90f36a42f435b9d5d1024a3ad315b66db198e407411  lane/lane_func_typ_1p20V_25C.sdc
    d451b131fb0d21db0da7668a4ed9c241e40a4586098f081badd02974c6390e62  lane/lane_pins.csv
    4b6f5ae11f4ccdcf76d9d6dbbcfa101f7c3c93a48bb21d1b006e48d2a0f8dc36  lane/lane_shift_fast_1p32V_m40C.sdc
    c8410d6cef292b84bca8bf6c2016840624668e348331ebd17ee987e28b8e89f6  lane/lane_shift_slow_1p08V_125C.sdc
    d9ad0bc19f5dbcbc415ffb3f667dc6b91591bb2b7dfa1ac12dd8bde3b7586ba3  lane/lane_shift_typ_1p20V_25C.sdc
    363349725324af9ffdd279714f3d27077cd855224ce4288d134c88ec855fa10e  lane/lane_slow_1p08V_125C.lib
    725095d14250f4b7f05e600c846afb5fda85699f6715a51affecfde4151d24cb  lane/lane_slow_1p08V_125C.spef
    b24c0554890fd20620c5175a9236a9d7e85e58b7a0a073454d9d2b9117467a4d  lane/lane_typ_1p20V_25C.lib
    827c682e2c4e5d3076aed030c4bec33e60bf9a03a71862627fa0833cd8c3946b  lane/lane_typ_1p20V_25C.spef
    1411fd1b615e69fd8faa6a673556642709aad19a2daa8978905757281a4f23e4  partition_slack.txt

The pin order files hold 119 south and 245 north pins of the lane, and 476
south and 114 north pins of the top; ``check-crossings`` gave 0 crossings
for the 476 south pins.

Table
-----

=======  ==================  ======  ======  ======  ========  =====  ==========  ======
Level    Stage               WNS     TNS     Hold    Overflow  DRC    Cell area   Cells
=======  ==================  ======  ======  ======  ========  =====  ==========  ======
lane     sign-off, release   1.044   0.000   0.065   0         0      567,930     23,034
jammer   sign-off, release   1.526   0.000   0.090   0         0      590,320     34,090
=======  ==================  ======  ======  ======  ========  =====  ==========  ======

Not run
-------

* Metal density was not checked at either level (sign-off's note "density
  was not checked"). Fill is left to the chip.
* DRC and LVS take the SRAM as the kit's black box, and the top takes each
  lane as a black box that the lane's own run passed.
* The typical corner is not timed flat.
* The stricter antenna deck of the kit was not run on this GDS.
* Figures at the bank pins rest on the SRAM's abstract and on its fast view
  at -55 C (integration notes, "Estimates").
