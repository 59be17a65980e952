=================
Integration notes
=================

The jammer is a hard block of 3,461.28 um by 2,305.80 um on IHP SG13G2. Its
south edge abuts the PHY quad and faces the trace engine, and its north edge
takes APB, the interrupt, clocks, resets and scan. Inside, four copies of one
lane partition stand in a row along the south edge, under the eight store
banks. This document tells you what the block needs of the chip around it and
what you receive. Behaviour and derivations are in *Link jammer
specification*, and ports and registers in *Link jammer interface*.

Outline and abutment
====================

The outline is the rectangle from (0, 0) to (3,461.28 um, 2,305.80 um), the
3:2 outline of the specification on the kit's placement grid. You place the
block in orientation R0, since a mirrored block would reverse the PHY pin
order. The PHY quad abuts the south edge
directly, since the block is timed with the PHY's pins right at its own. The
trace engine sits across one routing channel from the south edge. Nothing of
the chip is placed inside the outline.

Inside the block, the four lanes stand at x = 40.32, 890.40, 1,740.48 and
2,590.56 um, all at y = 34.02 um and in orientation R0. Each lane is
830.40 um x 1,073.52 um, and the channels between them are 19.68 um wide
and hold no cells or signal routes. The strip of 34.02 um below the lanes
holds the port buffers of the south pins.

Pins
====

Every signal pin is on Metal2 and lies on the south or north edge. The west
and east edges carry no signal pins.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Edge
     - Pins
     - Contents
   * - south
     - 476
     - per lane c, from lane 0 at the west, ``phy_rx{c}_*``,
       ``phy_tx{c}_*`` and ``cap{c}_*`` in the PHY quad's order
   * - north
     - 114
     - from 1,622.40 um to 1,839.36 um, west to east: APB and ``irq``, then
       ``apb_clk``, ``apb_rst_n``, ``core_clk``, ``core_rst_n``, then the
       scan pins
   * - TopMetal2
     - 2 nets
     - ``VDD`` and ``VSS`` straps across the whole width, see "Power"

Pin order file
--------------

``make handoff`` writes the pin order of each level from its routed DEF into
``build/handoff/LEVEL/LEVEL_pins.csv``, one line per signal pin, edge by
edge, west to east along the south and north edges.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Meaning
   * - ``pin``
     - port name, one line per bit
   * - ``edge``
     - ``south``, ``north``, ``west`` or ``east``
   * - ``position_um``
     - centre of the pin along its edge, from the south-west corner
   * - ``layer``
     - metal layer of the pin shape
   * - ``lane``
     - south pins of the top only, the PHY lane c of the name
   * - ``bit``
     - south pins only, the bit of the PHY word or capture tap, or
       ``valid``
   * - ``order``
     - south pins only, the pin's place in the PHY quad order, counted from
       0 at lane 0's ``phy_rx0_valid``

The south edge matches the PHY quad when the ``order`` column, read west to
east, runs 0, 1, 2 and so on without a gap. Any other sequence has crossings
between the two orders. Their number is the count of pin pairs that stand in
the opposite order on the two sides, the sum of the inversion values in
"Pin Assignment Approach to PGA Package and PCB Codesign", Section 3.1.
``make check-crossings`` computes it from the routed DEF and fails above 0.
In the release run (record *Release 1.0*) it gave 0 crossings for 476 pins.

Clocks
======

You supply two clocks with no phase relation. ``core_clk`` runs at
106.25 MHz and ``apb_clk`` at 50 MHz in ``func``, and both at 25 MHz in
``shift``. Drive each with a buffer of the strength of ``sg13g2_buf_8`` or
stronger at the north pin.

The ``core_clk`` tree enters at the north pin in the middle of the north edge
and runs a trunk down the middle channel to the crossbar strip, and from
there to the SRAM clock pins, the top's registers and the four lane clock
pins. ``apb_clk`` stays within the north strip. The block's port budgets
count from the mean clock arrival at its registers, which the table gives
as the early and late arrival of the register nearest that mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``core_clk``
     - 1.764 / 1.950
     - 1.238 / 1.368
     - 0.878 / 0.970
   * - ``apb_clk``
     - 0.489 / 0.540
     - 0.313 / 0.346
     - 0.213 / 0.236

The Liberty views carry these insertion delays in their arcs, so that your
chip tree can balance the block's clock pins against your own registers.

Resets
======

``core_rst_n`` and ``apb_rst_n`` are active low, independent, and can be
asserted and released at any time, alone or together. Each must stay low for
at least 5 cycles of each clock (100 ns in ``func``) while both clocks run.
Release need not be synchronous to either clock. After either reset, APB
accesses end with PSLVERR until the core side is ready, so your boot code
polls ``STATUS`` until a read completes without error.

The block bounds each reset's path from its pin to the two-stage
synchronizers at 9.0 ns without clock latency, and has no hold check on it.
A Liberty view cannot carry a bound that ignores clock latency. The views
therefore give recovery and removal arcs against the reset's clock in its
place, and you bound the chip's reset nets by the same 9.0 ns.

Scan
====

Shift runs with ``scan_en`` and ``scan_mode`` at 1 and both clocks at 25 MHz.
In ``func`` you hold both at 0. No chain mixes clock domains, so no chain
needs a lock-up latch.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 36 14

   * - Chain
     - Clock
     - Partition
     - Pins
     - Flops
   * - 2c, 2c+1
     - ``core_clk``
     - lane c (``u_lane<c>``)
     - ``scan_in[2c]`` to ``scan_out[2c]``, ``scan_in[2c+1]`` to
       ``scan_out[2c+1]``
     - 3,152 and 3,153
   * - 8, 9
     - ``core_clk``
     - top
     - ``scan_in[8]`` to ``scan_out[8]``, ``scan_in[9]`` to ``scan_out[9]``
     - 2,442 and 2,443
   * - 10
     - ``apb_clk``
     - top
     - ``scan_in[10]`` to ``scan_out[10]``
     - 94

The chains are stitched by location after the first global placement, so
their lengths follow the placement. The hand-off netlist of the top holds
4,979 scan flops and that of the lane 6,305, which the chains above cover
exactly. Write test patterns from the hand-off netlists.

In release 1.1 the lane's ECO adds 141 scan flops, each stitched after its
nearest neighbour, so lane chain 2c+1 holds 3,294 flops and chain 2c still
3,152 (6,446 in the lane). The top's chains are unchanged.

Release 1.2 lays the lane out again with 20 more flops, the delay ring's
pointer, so each lane chain holds 3,233 flops (6,466 in the lane). The top,
routed again with the same netlist, keeps chains of 2,442, 2,443 and 94.
After scan you must assert ``core_rst_n`` before functional traffic, since
the last pattern leaves the lanes' pipelines in any state.

Power
=====

The supply pins are 122 TopMetal2 straps, each 2.2 um high, running east to
west across the whole block. ``VDD`` and ``VSS`` alternate at a pitch of
18.9 um. Feed every strap at both ends, west and east. The abstract exposes
the straps as the only supply pins, and the ends of the Metal1 rails at the
block's edges, which the routed database also marks as pins, are left out of
it.

Inside the block, TopMetal1 straps land on the lanes' Metal5 supply pins and
Metal5 straps land on the banks' Metal4 supply pins. The static IR-drop limit
is 3% per rail from the block's TopMetal2 pins. It is shared as 1% inside
each lane and 2% in the top, and the drop of your chip grid up to those pins
comes on top of it.

The figures below are sign-off's, at the typical corner over the workload's
sustained window with four lanes substituting (release runs, records
*Release 1.1* and *Release 1.2*). The drop adds the lane's own to the top's
for each rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Block power
     - 142.4 mW
     - 125.2 mW
   * - Each lane
     - 28.36 mW
     - 23.90 mW
   * - Top's own cells and banks
     - 29.0 mW
     - 29.6 mW
   * - IR drop, ``VDD``, lane + top
     - 0.092% + 0.069% = 0.160%
     - 0.079% + 0.051% = 0.130%
   * - IR drop, ``VSS``, lane + top
     - 0.226% + 0.063% = 0.289%
     - 0.135% + 0.069% = 0.204%

Plan the chip's supply for the release you take.

Keep-outs and layers
====================

The block uses every layer up to TopMetal2, so you route no chip wires over
it. The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole
block, except near the edges where the pins must be reached, and TopMetal2
everywhere except on the supply straps.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply
   * - ``lane``
     - Metal1 to Metal4
     - supply pins on Metal5
   * - ``jammer``
     - Metal1 to Metal5
     - Metal5 and TopMetal1 inside, supply pins on TopMetal2

Views
=====

``make handoff`` writes the views of both levels of release 1.0 into
``build/handoff/``, those of release 1.1 into ``build/eco/handoff/`` and
those of release 1.2 into ``build/power/handoff/``, each with its own
manifest. The chip uses those of ``jammer``. Release 1.1 keeps
the outline, every pin and the port budgets of release 1.0, and its top is
the 1.0 top with the ECO lane's GDS in each lane, so you can take its views
in place of the 1.0 views without another change. Release 1.2 keeps the
outline, every pin, the pin order and the port budgets as well, but its top
is routed again, so take its top and lane views together. Those of ``lane`` come with them, since
the top is built on the lane's abstract and its budgets. The target needs the
routed build of both levels and each level's parasitics at the three
corners.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - merged layout, for the top with the lanes and SRAM macros
   * - ``LEVEL.lef``
     - abstract with pins on their layers and sides and obstructions on
       every routed layer (the lane's is the one that the top was built on)
   * - ``LEVEL_CORNER.lib``
     - timing view at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C) corner, each written with only that corner
       loaded, from the layout flow's constraints without driving cells
   * - ``LEVEL.v``
     - netlist after routing, with the scan chains stitched
   * - ``LEVEL_CORNER.spef``
     - parasitics of the routed level with sign-off's RC at that corner
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of ``func`` and ``shift``, written by the timer, with the
       port delays resolved against the clock arrival of that corner
   * - ``LEVEL_pins.csv``
     - pin order, see "Pin order file"
   * - ``partition_slack.txt``
     - worst flat slack across the lane boundary, by port group, mode and
       corner
   * - ``manifest.txt``
     - every file with its sha256, the commit, and each level's sign-off
       verdict

The constraints in ``constraints/`` reach the sign-off installation's helper
to place the port delays at the mean clock arrival. The hand-off SDC does
not need it, since each delay there is a plain value against the clock
port. It holds one corner's arrival, so you use the file of the corner that
you time. At outputs it is up to 90 ps pessimistic against sign-off, since
the credit for the clock path that the register and the reference share is
lost.

The target reads every view back in a fresh session and fails on a read
error, a missing cell or an unannotated net. Input ports that drive no pin
(seven unused bits of ``desc_rsp_data`` at the lane, ``apb_paddr[1:0]`` at
the top) have no wire, so the SPEF holds no net for them; the target names
them and sets them apart. The abstract is compared with
the pin order of the routed DEF, the GDS with the DEF's outline, the netlist,
SDC and SPEF are timed together, and each Liberty view is timed in place of
the layout. A view fails where a port's slack differs from the layout's by
more than 2% of its clock period. ``make handoff-cases`` shows each of these
checks failing on a bad input. The figures of the release build are in the
run record *Release 1.0*.

Partition budgets
=================

The lane is timed to budgets at its own pins, derived in *Link jammer
specification*, section "Lane port budgets". The top's share is what lies
outside the lane pin. The last three columns give the worst flat slack
through that group's pins of all four lanes, setup and then hold in ns, with
the top and the lanes timed as netlists with their parasitics. The mode is
``func``, and ``shift`` for the scan ports.

.. list-table::
   :header-rows: 1
   :widths: 22 9 27 14 14 14

   * - Lane ports
     - Lane budget
     - Top's share and its wire
     - Slow
     - Typical
     - Fast
   * - ``phy_rx_*`` inputs
     - 4.0 ns
     - 3.3 ns outside the die, 0.7 ns for the port buffer and 34 um of wire
     - 4.478 / 0.379
     - 4.977 / 0.220
     - 5.267 / 0.116
   * - ``phy_tx_*`` outputs
     - 4.0 ns
     - 3.3 ns outside the die, 0.7 ns as above
     - 4.449 / 0.605
     - 4.950 / 0.348
     - 5.226 / 0.205
   * - ``cap_*`` outputs
     - 5.4 ns
     - 4.7 ns outside the die, 0.7 ns as above
     - 2.848 / 0.587
     - 3.466 / 0.333
     - 3.760 / 0.200
   * - ``st_rsp_*``, ``desc_rsp_*``, ``cfg_valid``, ``cfg_write``,
       ``cfg_addr``, ``cfg_wdata`` inputs
     - 7.0 ns
     - the top's launching register and up to 4 mm of wire
     - 1.792 / 0.788
     - 4.892 / 0.432
     - 6.519 / 0.220
   * - ``rst_n``, recovery
     - 4.0 ns
     - the retiming register in the lane-side strip and its wire
     - 4.312 / 1.186
     - 6.219 / 0.666
     - 7.274 / 0.356
   * - ``st_req_*``, ``desc_req_*``, ``cfg_rvalid``, ``cfg_rdata``, ``evt``
       outputs
     - 7.0 ns
     - up to 4 mm of wire to the top's capturing register
     - 1.910 / 0.465
     - 4.901 / 0.289
     - 6.580 / 0.192
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 7.0 ns
     - the top's scan wiring between the north pins and the lanes
     - 34.033 / 1.468
     - 35.561 / 0.820
     - 36.356 / 0.484

Each row was confirmed twice. The lane's own sign-off run timed the lane
alone against its budget at all three corners in both modes, and passed. The
flat figures come from ``make handoff`` in the release run (record *Release
1.0*), with the top's SDC of each mode and each corner's parasitics for both
levels; the flat check of ``make checks`` in the same run gives the same
worst figures at the slow and fast corners.

Estimates
=========

Some figures rest on views of the SRAM that the kit gives only in part, and
count as estimates.

* Power and IR drop inside the banks come from the SRAM's abstract and its
  Liberty power tables, not from its layout.
* The SRAM's fast timing view is characterized at -55 C, not at -40 C, and
  the fast corner uses it, so fast-corner hold at the bank pins is an
  estimate.
* The power figure of the workload is taken at the typical corner only.
* Eight cells of the SRAM macro are empty in the kit's own GDS, so the GDS
  shows the banks only as far as the kit's layout goes.

Release 2.0
===========

Release 2.0 has a 64 KiB store, eight 1024x64 banks in place of the 512x64
banks, in the outline of release 1.2. It is built on release 1.2. The
outline, the lane positions, every released pin with its layer, shape and
place, the south pin order and the port budgets stay as they are. What
changes for you is one new north pin, ``apb_paddr[16]``, the APB address map
(*Link jammer interface*, section "Address map of release 2.0"), the power
and IR drop, and the length of the scan chains. The 2.0 figures below are
estimates until the layout run measures them, and each row says where its
figure comes from.

.. list-table::
   :header-rows: 1
   :widths: 20 25 27 28

   * - Figure
     - Release 1.2
     - Release 2.0
     - Source of the 2.0 figure
   * - Outline
     - 3,461.28 um x 2,305.80 um, orientation R0
     - the same
     - fixed in the floorplan
   * - Lanes
     - x = 40.32, 890.40, 1,740.48 and 2,590.56 um, y = 34.02 um
     - the same
     - fixed in the floorplan
   * - South pins
     - 476, in the PHY quad's order
     - the same pins in the same places
     - released pins kept by the floorplan
   * - North pins
     - 114, from 1,622.40 um to 1,839.36 um
     - 115 over the same span, ``apb_paddr[16]`` at 1,657.92 um between
       ``apb_paddr[15]`` (1,656.96 um) and ``apb_pwdata[0]`` (1,658.88 um),
       Metal2
     - placed by the floorplan, half a pin pitch beside its neighbour
   * - Block power
     - 125.2 mW
     - about 130.1 mW (estimate)
     - the 1024x64's typical Liberty at the 1.2 read rate, *Link jammer
       specification*, section "Power and IR drop of release 2.0"
   * - Each lane
     - 23.90 mW
     - about 23.9 mW (estimate)
     - as above
   * - Top's own cells and banks
     - 29.6 mW
     - about 34.5 mW (estimate)
     - as above
   * - IR drop, ``VDD``, lane + top
     - 0.079% + 0.051% = 0.130%
     - 0.079% + 0.060% = 0.139% (estimate)
     - the top's 1.2 drop scaled by its power, as above
   * - IR drop, ``VSS``, lane + top
     - 0.135% + 0.069% = 0.204%
     - 0.135% + 0.081% = 0.216% (estimate)
     - as above
   * - Scan chains
     - 11
     - 11, with the same clocks, pins and order
     - the netlist's chains
   * - Lane chains 2c and 2c+1
     - 3,233 and 3,233 flops
     - about 3,239 and 3,239 (estimate)
     - 12 more flops a lane, split by location
   * - Top chains 8 and 9
     - 2,442 and 2,443 flops
     - about 2,459 and 2,460 (estimate)
     - 34 more ``core_clk`` flops
   * - Top chain 10
     - 94 flops
     - about 95 (estimate)
     - one more ``apb_clk`` flop
   * - ``ID`` register
     - 32'h4A4D0001 at 0xB00C
     - 32'h4A4D0002 at 0x1300C
     - the RTL

Connect ``apb_paddr[16]`` and give the block 128 KiB of your APB address
space, where release 1.x needs 64 KiB. Your boot code then polls ``STATUS``
at 0x13000. A driver written for release 1.x must not be used, since its
register accesses fall in the upper half of the 2.0 store and complete
without error.

The clock insertion delays of release 2.0 come from its layout run, and
those of the table under "Clocks" do not apply to it, because the bank rows,
the crossbar strip and the SRAM clock pins move. The chains are stitched by
location as before, so their exact lengths follow the placement. Write your
test patterns from the 2.0 hand-off netlists, and assert ``core_rst_n``
after scan.

Take the top and lane views of release 2.0 together. They cannot stand in
for the views of a 1.x release, since ``apb_paddr`` is one bit wider. At the
lane, six bits of ``desc_rsp_data`` drive no pin in release 2.0 (bits 4 to 7,
30 and 31), where release 1.x has seven. The power and IR figures rest on
the SRAM's typical Liberty power tables and its abstract, as listed under
"Estimates".

Release 2.1
===========

Release 2.1 is release 2.0 laid out again at both levels as a base for fixes
in metal alone. Its outline, pins, pin order, clocks, port budgets, layers,
power grid and function are those of release 2.0, so everything in
"Release 2.0" above holds for it. What it adds for you is spare cells at
both levels, the ``REVISION`` register at 0x13010 (*Link jammer interface*,
section "Revision register of release 2.1"), at least 0.05 ns of hold slack
at the fast corner above the 0.05 ns hold uncertainty, and free tracks
beside every island of spares. Take the top and lane views of release 2.1
together.

Spare cell islands
------------------

Every island holds 20 cells in two rows, 41.28 um x 7.56 um: two
``sg13g2_sdfrbpq_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one
each of ``sg13g2_a21o_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and ``sg13g2_buf_4``, two
``sg13g2_inv_1``, five ``sg13g2_tielo`` that tie every input low, and one
``sg13g2_tiehi`` with its output open. Cell ``k`` of island ``I`` is named
``spare_I_kk_CELL`` (``spare_s4_11_buf_4``), so you find the spares by name.
Each island's lower left corner is given below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Level
     - Islands
     - Lower left corners (um)
   * - lane
     - 16
     - r<row>c<column>, x = 83.04, 290.88, 498.24 and 706.08 for columns 0 to
       3, y = 132.30, 400.68, 669.06 and 937.44 for rows 0 to 3
   * - top, lane-side strip
     - 10
     - s0 to s9 at y = 1,228.50, x = 152.64, 498.72, 844.80, 1,190.88,
       1,536.96, 1,883.04, 2,229.12, 2,575.20, 2,921.28 and 3,267.36
   * - top, crossbar strip
     - 8
     - x0 to x7 at y = 1,806.84, x = 195.84, 628.32, 1,060.80, 1,493.76,
       1,926.24, 2,359.20, 2,791.68 and 3,224.16
   * - top, north strip
     - 8
     - n0 to n7 at y = 2,283.12, the same x as the crossbar islands

Every register of the lane has an island within 172 um and every register
of the top one within 300 um, measured from the island's middle. A spare
flop can serve either clock. ``make spares-room`` lists, for each island, the
nearest leaf buffer of each clock tree that no clock gate follows. The
``apb_clk`` tree has such leaves only beside the APB slave, so take a new
``apb_clk`` flop from island n4 (63 um) or n3 (324 um). The spares of both levels leak 0.055 uW per lane and 0.089 uW in
the top at the typical corner.

Spare flops are on no scan chain, and a flop taken into use by a fix stays
off the chains, so your scan patterns of the 2.1 base still apply after a
fix and do not test the new flop.

Running a metal fix
-------------------

A fix on the 2.1 base changes wires and vias only. Every cell, fill
included, keeps its master, place and orientation.

1. Choose spares from the island nearest the logic that you change, and for
   a flop take the island of its clock domain.
2. Disconnect the spare inputs that you use from their island's low ties,
   and connect them and the outputs to the nets of the fix. Connect a spare
   flop's clock to the nearest ungated leaf of its domain's clock tree, never
   to a leaf behind a clock gate, and its reset to that domain's
   synchronized reset or to the island's high tie. Keep every run of one
   layer that reaches a spare input before its driver under about 226 um,
   or hop one layer up near the input, since no diode can be added.
3. Change the metal revision code: for each bit to set, move the bit's net
   from ``u_irq_ctrl.u_revision.g_bit[b].u_low`` to
   ``spare_rev_0b_tiehi``, which abuts it. This takes a Via1 moved onto the
   high tie's output and a 1.92 um Metal2 jog.
4. Remove the wires of every changed net, route them again incrementally,
   and extract and time the fixed level at every corner.
5. Check the result against the base with a sign-off configuration whose
   ``[frozen]`` table keeps ``base_layers`` (``signoff/jammer_spares_fix.toml``
   is the one that the project's trial uses).

``make spares-metal-fix`` runs steps 3 to 5 as a trial on a copy of the
routed 2.1 top: it sets bit 0 of METAL, puts the spare buffer of the nearest
island into a net of the register file, and runs sign-off's frozen and
layout checks on the result. The trial is not a release, and its result is
recorded with the release of 2.1.

A fix inside the lane changes all four lanes, since they share one abstract.
Write the lane's views again from the fixed lane, time the top with them
without synthesizing the top again, run the flat timing, and run the
sign-off of both levels. A fix may spend up to 0.05 ns of hold slack at the
fast corner, the base's margin. About 90 fF of new load on a leaf driven by
``sg13g2_buf_4`` spends that much, so time every fix before you release it.

Release 2.2 as an example of a lane fix
---------------------------------------

Release 2.2 corrects the lane's Fibre Channel delimiters in metal
(*Link jammer specification*, section "Release 2.2"). Its steps serve as a
pattern for the next fix inside the lane.

1. Write the change as a patch of the released sources in a folder of its
   own under ``eco/``, with a bench case that fails on the base and passes
   on the patch (``make delimiters-bench-on-2.1``, ``make
   delimiters-bench-sim``).
2. Synthesize the patched RTL with the base's script, and find where the
   base netlist must change: ``scripts/eco_cut.py`` lists the nets that one
   new function puts right.
3. Write the fix as gates of the island mix and moved pins on the base
   netlist (``eco/delimiters/lane_fix.txt``), and compare it with the
   synthesis by simulation (``make delimiters-fix-check``) before any layout.
4. Lay it into a copy of the routed base with
   ``flow/delimiters/lane_eco.tcl``. The stage chooses free spares by name,
   and the cells that the cuts leave driving nothing, by timing and wire,
   routes the changed nets again on Metal2 to Metal4, lists the spares that
   it took, and stops on any cell added, moved or resized, a cell used
   twice, a net over 8 inputs, or a route or antenna violation. The freed
   cells stand by the decoders, where the islands are full soonest: in 2.2
   they kept the top within its power goal.
5. Extract the fixed lane, write its views one corner a run, prove it equal
   to the synthesis (``make delimiters-lane-equiv``), and time the changed
   paths before and after (``make delimiters-changed-paths``).
6. Set the revision code in the top with ``flow/delimiters/jammer_eco.tcl``
   and time the top with the new lane views.
7. Compare each level's GDS with the base (``make delimiters-masks`` and
   ``make delimiters-jammer-masks``). The list of layers that differ is the
   list of masks to be made again, and no layer below Metal1 may be in it.

For release 2.2 the masks made again are Metal1 to Metal4 and Via1 to Via3,
at both levels. The lane's abstract and pins are those of 2.1, so the top
takes the fixed lane without a change to its floorplan or netlist other
than the revision bit.

Release 2.3
===========

Release 2.3 mends four defects of the lane in its RTL (*Link jammer
specification*, section "Release 2.3") and lays both levels out again with
the islands of release 2.1 and its flow, changed in four points (same
section, "Layout"). Its outline, pins, pin order, clocks,
port budgets, layers and power grid are those of release 2.1, so the
sections on 2.0 and 2.1 above hold for it, but every mask is new and its
views replace those of 2.2. Take the top and lane views of release 2.3
together. ``REVISION`` reads 32'h00000200.

Every spare cell of both levels is free again, so a metal-only fix of 2.3
starts with the full islands, and the steps of release 2.2 above apply to
it with 2.3 as the base. Software that counted frame errors on an FC link
sees them drop to the frames that are in fact bad, since the lane now
checks the FC-FS CRC.

Release 2.4
===========

Release 2.4 mends the lane's SAS byte order in its RTL (*Link jammer
specification*, section "Release 2.4") and lays both levels out again with
the flow of release 2.3, changed as the same section gives under "Layout".
Its outline, pins, pin order, clocks,
port budgets, layers and power grid are those of release 2.1, but every mask
is new and its views replace those of 2.3. Take the top and lane views of
release 2.4 together. ``REVISION`` reads 32'h00000300.

Every spare cell of both levels is free, as in 2.3. On a SAS link an earlier
lane descrambled frames in the wrong byte order, so its rules never matched
a real frame and it counted a frame error on every good one. Rules for 2.4
are written in wire order (*Link jammer interface*, section "Release 2.4"),
and software sees SAS frame errors only on bad frames.

Bringing up a lane
==================

1. Release both resets and poll ``STATUS``.
2. Write the substitution content into the store.
3. Write each descriptor, low word first and then high word.
4. Write the VALUE and MASK words of each rule, then its ``RULE_CTRL`` with
   the enable bit set.
5. Write ``CTRL`` with the protocol, then set ``CTRL.enable``.
6. Write ``IRQ_ENABLE`` for the status bits you want as interrupts.

To change a rule in use, clear its enable first. To change the protocol,
wait until the link is idle.
