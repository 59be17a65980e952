ECO lane: the CRC hold on the routed 1.0 lane
=============================================

Release 1.1 changes the lane's output path (*Link jammer specification*,
section "Recomputed CRC behind a run") as a functional ECO on the routed
lane of release 1.0. ``make eco-lane-final`` patches a copy of the sources,
synthesizes it as the released lane is synthesized, and carries the changed
registers' fan-in cones into ``build/lane/layout/final.odb``:

1. ``scripts/eco_cones.tcl`` compares each register of the patched netlist
   with the routed lane by 1,024-bit random patterns through the kit's
   Liberty functions, and takes the union with the list of changed registers
   read from the patch (``eco/crc_hold/changed_registers.txt``). It stops when
   the patterns find a changed register that the list lacks. Every changed
   cone is copied whole, back to registers, ports and ties.
2. ``flow/lane/eco_patch.tcl`` rewires the changed registers' D pins to the
   copied cones, adds the new scan flops and stitches each into the chain
   after its nearest neighbour, sweeps the gates left driving nothing, places
   the new cells by incremental global placement with every released cell
   fixed, then hangs each new flop on a clock-tree leaf with room within 60 um
   of its place, or on a new leaf buffer at the depth of the others, and
   repairs the new logic on its global routes. It fails when a released cell
   moved.
3. ``flow/lane/eco_route.tcl`` destroys the wires of every net with a new or
   moved pin, routes them again, repairs once more on extracted wires where a
   corner misses, checks antennas, places the fill again and writes the list
   of removed cells, added flops and added leaf buffers for the ``[frozen]``
   table of ``signoff/lane_crc.toml``.

Extraction, GDS and timing views are made as for the released lane, one
corner a run. ``make eco-lane-equiv`` proves the ECO netlist equal to the
patched synthesized netlist (scan enable held at 0).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - Patch and method
     - Result
   * - 1
     - Stand-in patch (``tests/cases/eco_standin.patch``): 2 flops and 10
       gates.
     - 12 cells added, 6 removed, none moved. Equivalence proved, and it
       fails against the released netlist. A scratch sign-off passed equiv,
       frozen, placement, routing, antenna and slack.
   * - 2
     - First patch, whose CRC register took the held dword's step. Cones by
       patterns alone; new cells at the mean of their pins.
     - 1,902 cells added, 186 removed, 246 released cells moved by up to
       1.4 um although LOCKED. Slow setup -4.29 ns.
   * - 3
     - As 2, with repair on the global routes and after detailed routing.
     - 2,423 added, 779 moved. Slow setup -2.133 ns (TNS -155 ns).
       Equivalence undecided at ``checked_bytes[0]``: the patterns had missed
       a change behind a 32-bit compare.
   * - 4
     - As 3, copying every cone with a term that the patterns always see
       constant.
     - 433 endpoints and 3,529 gates copied. 1,328 detailed route
       violations, and extraction stopped (RCX-0577).
   * - 5
     - Patch that leaves the CRC register and its tree as released. Cones by
       patterns and the list; released cells fixed (FIRM) through placement
       and repair; incremental global placement of the new cells.
     - 43 registers changed, 102 added. 2,193 added, 126 removed, 0 moved.
       Equivalence proved. Slow setup -1.438 ns: from ``delay_entry[2]``
       through about 30 new gates into ``checked_data``.
   * - 6
     - Patch that finds the end of a run a cycle early and registers it, so
       that only the plan register is looked at in the cycle of use.
     - Slow setup +1.052 ns, fast hold +0.055 ns, 0 violations. Sign-off
       failed clocks (new leaf buffers on level-6 clock nets, up to 15 loads
       against 8, and ``held`` clocked 0.60 ns before the mean) and mutants
       (its netlist of the RTL did not build). The top's abstract check
       failed on obstructions that had been cut into rectangles afresh.
   * - 7
     - Obstructions over 3.2 um bands along the lane's edges during the
       ECO's routing, so that no new wire enters them.
     - 288 detailed route violations against the released wires in the
       bands. Dropped: the abstract check now compares the layers as regions
       and fails only where a top wire lies within 210 nm of the growth, and
       none does.
   * - 8
     - New leaf buffers only on clock nets with room.
     - Sign-off clocks still failed: slew 228 ps against 150 at the typical
       corner on ``held_data[25]/CLK`` (flops clocked before placement, then
       placed far from their leaf), and ``held`` still early. With no mutant
       on, the ``fc`` run failed on the RTL as the mutation run reads it,
       because static functions called from several processes share their
       inputs there.
   * - 9
     - Flops clocked after placement, from a leaf without buffers below it
       within 60 um, else a new leaf beside them; automatic functions.
     - Sign-off's clocks, electrical, slack and frozen pass (the figures
       below).

Result
------

The patch at the last run, as sign-off counts it (``frozen``): 1,892 cells
added, 126 removed, 0 resized, 0 moved, 3,032 nets rerouted. The flow counts
2,348 nets whose wires it destroyed; sign-off also counts nets beside them
whose wires the router changed. Of the added cells, 141 are flops and 29 are
new clock leaf buffers; 1,422 gates come from the copied cones and the rest
from repair. The frozen table passes with 296 exceptions (126 removed
cells, 141 flops, 29 leaf buffers), and no released cell moved. Ports, pins,
pin order and outline are unchanged.

.. list-table:: Flow's final timing on extracted wires (ns)
   :header-rows: 1

   * - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - slow
     - +1.044
     - +0.885
     - +0.271
     - +0.256
   * - fast
     - +1.679
     - +1.675
     - +0.065
     - +0.068

Sign-off's figures for the ECO lane come from its whole run in the closure
record of release 1.1.

Weaknesses
----------

* The classification rests on random patterns and a list read from the
  patch. The patterns check the list in one direction only, so a register
  that changes behind a rare term and is missing from the list is found by
  the equivalence check alone.
* The copied cones are copied whole, also where part of a released cone
  could have served, which makes the patch larger than it must be.
* New loads on buffer trees that have no net with room go on the root net,
  and repair then buffers it.
* Antennas on the new wires are checked, never repaired. None were found.
* The cone script and the two stops (a changed register missing from the
  list, a moved released cell) have no failing case in ``tests/cases/``.
