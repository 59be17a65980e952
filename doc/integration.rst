=================
Integration notes
=================

The jammer is a hard block of 3,460 um by 2,307 um on IHP SG13G2. Its south
edge abuts the PHY quad and faces the trace engine, and its north edge takes
APB, the interrupt, clocks, resets and scan. Inside, four copies of one lane
partition stand in a row along the south edge, under the eight store banks.
This document tells you what you receive, and what the block expects of the
chip around it. Behaviour and derivations are in *Link jammer specification*,
and ports and registers in *Link jammer interface*.

Views handed over
=================

Both levels are rebuilt from a clean checkout of the repository, and the
Makefile builds every view. The chip uses the views of ``jammer``. The views of
``lane`` are handed over with them, since the top is built on the lane's
abstract and its budgets.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - full layout of ``jammer`` with the lanes and SRAM macros merged in
   * - LEF
     - abstract with pins, obstructions on every layer used, and supply pins
   * - Liberty
     - timing views at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C) corners
   * - netlist
     - gate-level Verilog after routing, with scan chains stitched
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints for ``func`` and ``shift``, arranged by clock and
       interface

The SRAM's fast timing view is characterized at -55 C, not at -40 C, and the
fast corner uses it. Figures that rest on the SRAM's abstract or on a
typical-only view are marked as estimates where they are reported.

Clocks and resets at the boundary
=================================

You supply two clocks with no phase relation. ``core_clk`` runs at 106.25 MHz
and ``apb_clk`` at 50 MHz in ``func``, and both at 25 MHz in ``shift``. The
``core_clk`` tree starts at the north pin, so the Liberty view gives its
insertion delay to the port registers. The APB master must run on the same
``apb_clk`` as the block, and ``irq`` is a level on ``apb_clk``.

``core_rst_n`` and ``apb_rst_n`` are independent and can be applied alone or
together, asserted and released at any time. Each must stay low for at least 5
cycles of each clock while both clocks run, because each domain samples the
other's reset. Release need not be synchronous to either clock. After either
reset, the first APB accesses end with PSLVERR until the core side reports
ready, so your boot code should poll ``STATUS`` until a read completes
without error.

Hold ``scan_en`` and ``scan_mode`` at 0 in functional operation. Both are
static in each mode and are not timed as data.

Bringing up a lane
------------------

1. Release both resets and poll ``STATUS``.
2. Write the substitution content into the store.
3. Write each descriptor, low word first and then high word.
4. Write the VALUE and MASK words of each rule, then its ``RULE_CTRL`` with
   the enable bit set.
5. Write ``CTRL`` with the protocol, then set ``CTRL.enable``.
6. Write ``IRQ_ENABLE`` for the status bits you want as interrupts.

To change a rule in use, clear its enable first. To change the protocol,
wait until the link is idle.

Port timing
===========

The block is timed to 3.3 ns of external input and output delay on the PHY
ports, 4.7 ns of output delay on the capture taps and 9.0 ns on APB and
``irq``. These figures assume that the PHY abuts the south edge and that the
trace engine sits across one routing channel from it. If your floorplan moves
either one, the budgets have to be derived again.

The lane is timed to budgets derived from these, given in *Link jammer
specification*, section "Lane port budgets". They leave 0.7 ns between each
south die pin and the lane pin above it for the port buffer and the wire
across the port strip, and 7.0 ns for the top's wires to and from the lanes'
north pins. Every lane port is registered inside the lane, so the lane needs
little of the cycle at its pins.

Pin order
=========

The 476 south pins follow the PHY quad's pin order given in *Link jammer
interface*, section "South pin order", with lane 0 at the west. Connect them
in that order and no two connections cross. Each lane's capture tap pins lie
east of its PHY pins, inside the same lane's span.

The north pins are grouped by interface. APB and ``irq`` lie west of the
middle, ``core_clk``, ``apb_clk`` and the two resets in the middle, where the
clock trunk starts, and the scan pins east of the middle.

Power hookup
============

The block's supply pins are TopMetal2 straps running east to west across the
whole block. Feed every strap at both ends, west and east. Inside the block,
TopMetal1 straps land on the lanes' Metal5 supply pins, and Metal5 straps land
on the banks' Metal4 supply pins. The nets are ``VDD`` and ``VSS``.

The static IR-drop limit is 3% per rail, measured from the block's TopMetal2
pins. It is shared as 1% inside each lane and 2% in the top. The drop of your
chip grid up to those pins comes on top of it.

Scan chains
===========

Shift runs with ``scan_en`` and ``scan_mode`` at 1 and both clocks at 25 MHz.
No chain mixes clock domains.

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 44

   * - Chain
     - Clock
     - Partition
     - Pins
   * - 2c, 2c+1
     - ``core_clk``
     - lane c (``u_lane<c>``)
     - ``scan_in[2c]`` to ``scan_out[2c]``, ``scan_in[2c+1]`` to
       ``scan_out[2c+1]``, through the lane's ``scan_in[0]`` and ``[1]``
   * - 8, 9
     - ``core_clk``
     - top
     - ``scan_in[8]`` to ``scan_out[8]``, ``scan_in[9]`` to ``scan_out[9]``
   * - 10
     - ``apb_clk``
     - top
     - ``scan_in[10]`` to ``scan_out[10]``

The chains are stitched by location after the first global placement, so their
lengths follow the placement. On the current layout each lane's two chains
hold 3,150 and 3,151 flops, and the top's chains 8, 9 and 10 hold 2,442,
2,443 and 94. Test patterns are written from the stitched netlist.

What the floorplan expects
==========================

Around the block, the floorplan expects:

* the PHY quad against the south edge and the trace engine across one channel
  from it,
* the APB master, interrupt controller, clock sources and scan access to the
  north,
* no chip routing over the block, since it uses every layer up to TopMetal2,
* its full outline with nothing placed inside it.

Inside the block, the top's floorplan expects of the lane abstract:

* a rectangle 830.40 um x 1,073.52 um, its height set by the placed area,
* all lanes placed in orientation R0, 20 um apart, with the 20 um channels
  left empty,
* south pins in the PHY order, each directly above its die pin, and north pins
  grouped by interface towards the lane's channel,
* signal routing on Metal1 to Metal4 only, with the supply grid and supply
  pins on Metal5,
* a clock pin whose insertion delay the top's tree can drive early, so that
  the lane's registers see the clock when the top's do.
