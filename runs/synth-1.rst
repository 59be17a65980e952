First synthesis of both levels
==============================

The lane and the top were synthesized at the slow corner from the first RTL
that elaborated, with ``MATCH_RULES`` at its default of 4. The lane is built
flat. The top is built with the four lanes as black boxes and the eight banks
as macros, before any lane view exists, so paths into and out of the lanes are
timed against guessed pin times.

Results
-------

=========================  =============  ===============
Figure                     lane           jammer (own)
=========================  =============  ===============
Cells                      17,405         20,433 (8 banks)
Flip-flops                 6,295          4,979
Clock gates                106            121
Buffers and inverters      2,046          not counted
Area (um2)                 423,053        1,600,695
of which SRAM (um2)                       1,200,819
Worst slack, ideal (ns)    -0.327         -1.642
Total negative slack (ns)  -1.329         -124.000
Estimate of the layout     met, 0.22 ns   met, 0.12 ns
Synthesis wall time        2.6 s          3.0 s
=========================  =============  ===============

The worst slack above is by ideal clocks and wires counted by fan-out, before
any repair. Synthesis also reports its own estimate of the layout, with
wires, clock tree and port buffers, which calls both clocks met. The report
lines are kept with the tools, in ``tools/logs/synth-1.txt``.

Worst paths
-----------

In the lane, the worst path is the update of the payload descrambler state
(``u_rx.u_classifier.scrambler_state``), a chain of 24 XOR levels that arrives
at 9.21 ns. It is the only lane path below zero by more than a few
picoseconds. At the top, every path below zero is in ``u_event_counters``,
from bit 0 of a counter to bit 31 or to the overflow flag, which synthesis
builds as a slow carry chain because its own estimate calls the clock met.

The next lane RTL (commit 1335bb4) gave 17,508 cells and 6,301 flip-flops with
0.849 ns of ideal slack, the worst path now ending in the received CRC of
``u_rx.u_tracker``. After scan swap, stitching and placement repair the lane
has 0.724 ns of slack at the slow corner, and the top 1.378 ns.

The top was synthesized a second time once the layout flow had written the
lane's slow view from its placed database. The box pins are then timed by
that view, and the four lanes add 2,138,827 um2 to the area. Without the 12
macro instances the top's own logic came out at 20,367 cells, against 20,425
in the first run. The worst path is still a counter, now at -2.184 ns ideal
(-193.944 ns in all), with the estimate of the layout met by 0.16 ns.

Against the plan
----------------

The lane is within 2% of the planned 17,000 cells, so the default of
``MATCH_RULES`` can stay at 4. It holds 6,295 flip-flops against the plan's
estimate of about 4,500, which makes the lane taller than first estimated. The
top's own logic is 20,425 cells against the planned 11,000 and the corrected
12,500 to 14,000. Both are within the size limit of 1.5 times the locked
``cells``.

Checks
------

The lane's synthesized netlist was proved equal to the RTL (exit 0, 4.5 s),
and so was the netlist after scan swap, stitching and placement repair (7 s).
The early sign-off run passed its constraint checks on the lane's placed DEF
and on the top's netlist. Run on the placed databases of both levels, the
crossing check found the reset, the five synchronizers and the held APB data
as listed, and the structure check passed once the reserved descriptor bits
and the two low APB address bits were listed as unread inputs. The top's netlist was not checked for equivalence,
and the bench did not pass on the RTL at this point, so nothing here shows
that the logic is right.
