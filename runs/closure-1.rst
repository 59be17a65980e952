Closure run: both levels with the record
=========================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 25d3d1e
with an empty build folder, on 2026-12-23 from 12:16 to 13:14 UTC (58 min
12 s), at ``THREADS=4``. It built both levels from the RTL to GDS (1 min 54
s), ran the whole sign-off of the lane (781 s) and of the top (2,521 s),
the project's checks (30 s) and the hand-off (45 s). Both levels gave
SIGNOFF PASS, every check and the hand-off passed, and the figures were
written to ``runs/signoff.csv``, committed as be53270.

The clone stood outside the project's usual folder, where sign-off found no
locked limits, so its ``lock`` check was not applicable in this run and is
left out of the lines below; ``signoff lock`` passes in the project's
checkout, and the release run compared the lock (record *Release 1.0*).
A first attempt at commit 639bb11 passed ``--release`` and ``--record``
together, which sign-off refuses (``CI and releases compare figures with the
record; write it in a run of your own``), and its hand-off stopped on seven
unused lane inputs that have no wire in OpenROAD's SPEF; commit af161e8
sets such ports apart.

Lane
----

::

    signoff 1.6d: lane (block, ihp-sg13g2)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    N/A   macros       the layout holds no macro
    PASS  placement    3 of 3 items passed, 12 s
    PASS  structure    7 of 7 items passed, 14 s
    PASS  antenna      1 of 1 items passed, 24 s
    PASS  crossings    2 of 2 items passed, 60 s
    PASS  grid         7 of 7 items passed, 140 s
    PASS  equiv        5 of 5 items passed, 140 s
    PASS  rtl          5 of 5 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  electrical   19 of 19 items passed, 152 s
    PASS  corners      12 of 12 items passed, 152 s
    PASS  slack        42 of 42 items passed, 152 s
    PASS  routing      6 of 6 items passed, 214 s
    PASS  lvs          9 of 9 items passed, 277 s
    PASS  exceptions   3 of 3 items passed, 415 s
    PASS  constrained  19 of 19 items passed, 415 s
    PASS  clocks       10 of 10 items passed, 415 s
    PASS  sdc          20 of 20 items passed, 415 s
    PASS  coverage     3 of 3 items passed, 416 s
    PASS  bench        15 of 15 items passed, 585 s
    PASS  power        3 of 3 items passed, 613 s
    PASS  drc          3 of 3 items passed, 647 s
    PASS  gatesim      24 of 24 items passed, 651 s
    PASS  ir           2 of 2 items passed, 671 s
    PASS  mutants      2 of 2 items passed, 777 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

Top
---

::

    signoff 1.6d: jammer (block, ihp-sg13g2)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  placement    3 of 3 items passed, 33 s
    PASS  antenna      1 of 1 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  crossings    5 of 5 items passed, 162 s
    PASS  grid         7 of 7 items passed, 210 s
    PASS  parasitics   3 of 3 items passed, 263 s
    PASS  electrical   19 of 19 items passed, 266 s
    PASS  slack        45 of 45 items passed, 268 s
    PASS  corners      12 of 12 items passed, 269 s
    PASS  routing      6 of 6 items passed, 283 s
    PASS  rtl          6 of 6 items passed, 329 s
    PASS  bench        16 of 16 items passed, 330 s
    PASS  clocks       16 of 16 items passed, 353 s
    PASS  exceptions   3 of 3 items passed, 353 s
    PASS  constrained  19 of 19 items passed, 353 s
    PASS  sdc          21 of 21 items passed, 354 s
    PASS  lvs          11 of 11 items passed, 532 s
    PASS  power        4 of 4 items passed, 572 s
    PASS  macros       11 of 11 items passed, 654 s
    PASS  coverage     3 of 3 items passed, 674 s
    PASS  ir           2 of 2 items passed, 1484 s
    PASS  gatesim      24 of 24 items passed, 1487 s
    PASS  mutants      2 of 2 items passed, 2157 s
    PASS  drc          3 of 3 items passed, 2518 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jammer: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Flow and sign-off side by side
------------------------------

The flow's final figures with ``scan_en`` and ``scan_mode`` held at 0 as in
``func`` (``make lane-func-slack jammer-func-slack`` of commit cc16e3c, run on
this run's build),
against sign-off's ``func`` slack, in ns:

==========================  ========  ==========  ========  ==========
Figure                      lane      lane        top       top
                            flow      sign-off    flow      sign-off
==========================  ========  ==========  ========  ==========
setup, slow                 1.044     1.0439      1.526     1.5262
hold, slow                  0.271     0.27147     0.322     0.32168
setup, fast                 1.679     1.6789      --        5.2517
hold, fast                  0.065     0.0653      0.090     0.090059
==========================  ========  ==========  ========  ==========

At the top's fast corner the flow's worst setup path ends at the output
``cap3_data[9]`` (3.771 ns), which sign-off reports as output setup, 3.8501
ns; see the README's open items. The flow's own final report, which leaves
the scan controls free, reads 1.286 ns at the slow corner, on ``scan_en``
into the lanes.

Table
-----

=====================  ========  ======  ======  ======  ========  =====  ==========  ======
Level                  Stage     WNS     TNS     Hold    Overflow  DRC    Cell area   Cells
=====================  ========  ======  ======  ======  ========  =====  ==========  ======
lane                   sign-off  1.044   0.000   0.065   0         0      567,930     23,034
jammer                 sign-off  1.526   0.000   0.090   0         0      590,320     34,090
=====================  ========  ======  ======  ======  ========  =====  ==========  ======

WNS and hold are sign-off's worst setup and hold slack over both modes and
all corners, in ns; overflow is global route's, in tracks; cell area is
sign-off's, without the lanes and banks at the top. The project's checks,
the flat figures and the hand-off gave the same lines as in the release
run, whose record gives them.
