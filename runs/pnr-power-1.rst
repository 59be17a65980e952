Release 1.2 lane and top
========================

The delay ring patch (``eco/delay_ring/delay_ring.patch``) was laid out and
signed off on 2026-12-24 between commits b0849c9 and eee8a54, with
``THREADS=4``. Four runs decided the implementation. The first three failed,
and each fix went into the next.

Choice of implementation
------------------------

The ring changes about 2,300 cells of the lane: 780 flops change their clock
from the free-running tree to 20 new clock gates, and each read goes through
a new AND-OR of 20 inputs for 39 bits. The ECO of release 1.1 carried the
cones of 43 registers and stops on a new clock gate or a changed clock, and
sign-off's frozen placement and clock tree would have had to except most of
the lane's delay line and its tree. The lane was therefore laid out again
from the patched copy, keeping the released outline and pins.

First run: the released floorplan stage stops
---------------------------------------------

The released lane floorplan stage (``flow/lane/floorplan.tcl``) stops on a
netlist above 58.5% of the core, the margin set at RTL freeze for the frozen
netlist::

    lane outline: cell area 546345 um2 with scan flops, 61.29% of the core
    lane outline: STOP the netlist fills 61.29% of the fixed outline, more than 58.5%

Release 1.1 already stood at about 60.2% by the same count, since the CRC
hold added 18,400 um2 of cells by ECO, which no floorplan stage judged. The
released scripts stay unchanged, so the 1.2 floorplan stage
(``flow/lane/power_floorplan.tcl``) reads the released floorplan database as
a DEF, without its cells and nets, and takes the die, rows, tracks and all
364 placed pins from it. It checks the outline and that every port has its
released pin, and prints the utilization. Every later stage runs the
released lane's script.

Second run: the top cannot take the new abstract
-------------------------------------------------

An ECO of the released top, as for release 1.1, first compares the 1.2
lane's abstract with the released one (``scripts/eco_abstract.py``)::

    abstract: obstruction on Metal2 grows by 1326.322 um2 within (0.375 0.275) (830.025 1073.245)
    abstract: a top wire on Metal2 lies within 210 nm of lane 0's grown obstruction near (58.940 34.085)
    abstract: FAIL 5 differences that the routed top cannot take

A new layout of the lane covers other tracks near its edges, and the
released top has wires there. The top is therefore routed again on its
released floorplan: the released netlist and stage scripts with the 1.2
lane's views. The floorplan script places the same outline, lanes, banks and
pins, and sign-off's frozen check keeps ports, pins, pin order and outline
against the released top.

Third run: sign-off's RTL reader takes the ring for a memory
-----------------------------------------------------------

The first sign-off run of ``lane_power`` failed ``rtl``::

    error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The ring's entries were one array written from 20 gated clocks. Each entry
now holds its own registers in its generate block. The same run gave the lane
23.80 mW against 28.36 mW at release 1.1. The review of the ring then found
that the valid bits of 19 entries kept their start values in a simulation
that starts in reset, and that a pointer left by scan without exactly one bit
set stays so (*Design review*, section "Review of the delay ring", P1 to P3).
Every entry's gate now also opens in reset, and the pointer corrects itself.

Fourth run: sign-off passes
---------------------------

``signoff run signoff/lane_power.toml --record`` on the fixed patch::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        5 of 5 items passed
    PASS  power        3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS lane_power: 29 passed; not applicable: macros, rebuilt, levels, faults, record

================================  ===============  ===============
Figure                            Release 1.1      Release 1.2
================================  ===============  ===============
Power, typical, sustained window  28.356 mW        23.898 mW
Sequential / clock / logic        19.604 / 5.459   15.911 / 4.474
                                  / 3.292 mW       / 3.513 mW
Setup, slow corner (func)         +0.886 ns        +0.717 ns
Hold, fast corner                 +0.069 ns        +0.063 ns
Cells synthesized / placed        18,963 / 24,800  19,692 / 25,500
Cell area                         591,338 um2      601,070 um2
Netlist with scan flops, of core  60.2%            61.22%
Mutants (all, control)            28 of 30, 18     28 of 30, 18
                                  of 20            of 20
================================  ===============  ===============

The saving is 4.46 mW (15.7%): the delay line fell from 5.300 to 1.730 mW
and the lane's clock tree from 5.270 to 4.243 mW, while the ring's read
logic added 0.22 mW of gates (record *Power breakdown of release 1.1*, and
``make power-breakdown`` for both releases).
