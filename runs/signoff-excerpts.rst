Sign-off report excerpts
========================

The check lines and verdicts of the release runs of release 1.0 (commit
be53270) and, below, of release 1.1 (commit 950a4eb), as the sign-off
command printed them with the release bars (``signoff run -j 4
--release``). The whole runs of ``make signoff`` at the same commits, and
every figure, are in the records *Release 1.0* and *Release 1.1*.

Lane
----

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

Top
---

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

Release 1.1
-----------

The check lines and verdicts of the release runs of release 1.1 (commit
950a4eb), clone B of the record *Release 1.1*, with the release bars
(``signoff run -j 4 --release``). Both notes of the release bars stood in
each run: "the kit's extra rules were not run: this is a release of over
10,000 cells" and "density was not checked". The release runs of ``lane``
and ``jammer`` at the same commit passed with the same checks as release
1.0 (29 and 31 passed).

ECO lane
~~~~~~~~

::

    signoff 1.6d: lane_crc (block, ihp-sg13g2)
    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    N/A   macros       the layout holds no macro
    PASS  placement    3 of 3 items passed, 15 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  antenna      1 of 1 items passed, 31 s
    PASS  equiv        5 of 5 items passed, 54 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  crossings    2 of 2 items passed, 74 s
    PASS  frozen       7 of 7 items passed, 92 s
    PASS  drc          3 of 3 items passed, 324 s
    PASS  rtl          5 of 5 items passed, 325 s
    PASS  parasitics   3 of 3 items passed, 393 s
    PASS  corners      12 of 12 items passed, 394 s
    PASS  electrical   19 of 19 items passed, 394 s
    PASS  slack        42 of 42 items passed, 394 s
    PASS  lvs          9 of 9 items passed, 396 s
    PASS  routing      6 of 6 items passed, 412 s
    PASS  coverage     3 of 3 items passed, 530 s
    PASS  bench        15 of 15 items passed, 554 s
    PASS  exceptions   3 of 3 items passed, 555 s
    PASS  constrained  19 of 19 items passed, 555 s
    PASS  clocks       10 of 10 items passed, 555 s
    PASS  sdc          20 of 20 items passed, 556 s
    PASS  power        3 of 3 items passed, 570 s
    PASS  gatesim      24 of 24 items passed, 617 s
    PASS  ir           2 of 2 items passed, 649 s
    PASS  mutants      2 of 2 items passed, 808 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lane_crc: 30 passed; not applicable: macros, rebuilt, levels, faults

ECO top
~~~~~~~

::

    signoff 1.6d: jammer_crc (block, ihp-sg13g2)
    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  placement    3 of 3 items passed, 61 s
    PASS  antenna      1 of 1 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  frozen       7 of 7 items passed, 159 s
    PASS  crossings    5 of 5 items passed, 163 s
    PASS  grid         7 of 7 items passed, 177 s
    PASS  parasitics   3 of 3 items passed, 222 s
    PASS  electrical   19 of 19 items passed, 222 s
    PASS  slack        45 of 45 items passed, 244 s
    PASS  corners      12 of 12 items passed, 253 s
    PASS  routing      6 of 6 items passed, 404 s
    PASS  coverage     3 of 3 items passed, 413 s
    PASS  power        4 of 4 items passed, 465 s
    PASS  clocks       16 of 16 items passed, 481 s
    PASS  exceptions   3 of 3 items passed, 481 s
    PASS  constrained  19 of 19 items passed, 481 s
    PASS  sdc          21 of 21 items passed, 482 s
    PASS  rtl          6 of 6 items passed, 688 s
    PASS  macros       11 of 11 items passed, 694 s
    PASS  lvs          11 of 11 items passed, 699 s
    PASS  bench        16 of 16 items passed, 788 s
    PASS  ir           2 of 2 items passed, 830 s
    PASS  gatesim      24 of 24 items passed, 875 s
    PASS  drc          3 of 3 items passed, 956 s
    PASS  mutants      2 of 2 items passed, 1384 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS jammer_crc: 32 passed; not applicable: rebuilt, faults

Release 1.2
-----------

From the first release run, at commit 16ab050 (record *Release 1.2 release
run*), ``make signoff`` in a clean checkout::

    [1.2] PASS  frozen       4 of 4 items passed
    [1.2] PASS  equiv        5 of 5 items passed
    [1.2] PASS  power        3 of 3 items passed
    [1.2] PASS  goals        7 of 7 items passed
    [1.2] SIGNOFF PASS lane_power: 30 passed; not applicable: macros, rebuilt, levels, faults
    [1.2] PASS  equiv        6 of 6 items passed
    [1.2] PASS  frozen       4 of 4 items passed
    [1.2] PASS  power        4 of 4 items passed
    [1.2]         note: each lane counts with the 23.9 mW of its own run
    [1.2] SIGNOFF PASS jammer_power: 32 passed; not applicable: rebuilt, faults

and ``signoff run --release`` for both configurations in a second checkout::

    SIGNOFF PASS lane_power: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS jammer_power: 32 passed; not applicable: rebuilt, faults

The release run at commit 46dabaf, which declares release 1.2, printed the
same check lines for both 1.2 configurations; its verdicts, ``make
signoff`` in a clean checkout::

    [1.2] SIGNOFF PASS lane_power: 30 passed; not applicable: macros, rebuilt, levels, faults
    [1.2] SIGNOFF PASS jammer_power: 32 passed; not applicable: rebuilt, faults
    signoff: every part passed

and ``signoff run --release`` in a second checkout::

    SIGNOFF PASS lane_power: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS jammer_power: 32 passed; not applicable: rebuilt, faults
