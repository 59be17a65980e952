=============
Design checks
=============

Sign-off judges each level on its own. A few targets of the jammer lie
between the levels or outside what sign-off measures: the scan chains as a
whole, unknown values at the control outputs after reset, the lane's
utilization, the channels between the lanes, the IR drop of lane and top
together, the PHY pin order, the clock arrival at port registers while the
layout is in progress, timing across both levels, and the store read
latency at the lane's ports. The checks described
here cover them. Each is a short script run from make, prints its progress as
it runs, and ends with a line that contains ``PASS`` or ``FAIL``. A check that
cannot read an input, or whose input lacks the section it needs, fails.

Running the checks
==================

``make checks`` runs every check, goes on past a failure, and closes with a
count of passed and failed checks. You can run each check alone by its
target. Every run prints the time that it took and keeps its full log in
``build/checks/TARGET.log``.

The checks read the routed levels (``build/lane/final.def``,
``build/jammer/final.def`` and their netlists) once both exist, and the
placed levels (``placed.def``, ``placed.v``) before that. The first line of
each check names the stage. You can choose the stage with
``CHECK_STAGE=placed`` or ``CHECK_STAGE=routed``, and point a check at other
files with the variables below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Variable
     - Meaning
   * - ``CHECK_LANE_DEF``, ``CHECK_JAMMER_DEF``
     - layout of each level
   * - ``CHECK_LANE_NETLIST``, ``CHECK_JAMMER_NETLIST``
     - netlist of each level, with the scan chains stitched
   * - ``CHECK_LANE_SPEF``, ``CHECK_JAMMER_SPEF``
     - parasitics for the flat timing run
   * - ``CHECK_LANE_REPORT``, ``CHECK_JAMMER_REPORT``
     - sign-off reports (``build/signoff/NAME/report.json``)
   * - ``CHECK_LANE_VIEWS``
     - the lane's timing views, which the top's own timing reads
   * - ``CHECK_RTL``
     - RTL of the four-state run after reset
   * - ``CHECKS``
     - folder of the logs (``build/checks``)

Release 1.1
-----------

``make eco-checks`` runs the same checks on release 1.1, the lane's CRC
hold ECO, and keeps their logs in ``build/eco/checks/``. It points every
variable above at the ECO design:

* the ECO lane (``build/eco/lane/final.def``, ``final.v`` and its SPEF
  files) and the ECO top (``build/eco/jammer/``), with the ECO lane's
  abstract and timing views,
* the reports of the sign-off runs ``lane_crc`` and ``jammer_crc``,
* the patched copy of the sources (``build/eco/src/``) for the RTL run,
  and its bench (with the link checker) and probe for the store read
  latency,
* the patched lane's synthesized netlist (``build/eco/lane/synth.v``) and
  the ECO lane's netlists for the store read latency runs.

The 58% of the utilization check belongs to the RTL freeze netlist, which the
ECO leaves as it is, so the check still judges that netlist and prints the
ECO lane's placed and routed figures beside it with no limit. The ECO lane is
patched on its routed database and has no placed stage, so its routed layout
gives both figures (``ECO_LANE_PLACED_DEF``). The patched synthesized
netlist would stand at 60.19% of the core.

Release 2.0
-----------

``make store64-checks`` runs the same checks on release 2.0, the 64 KiB
store, with its banks' models and views, and keeps their logs in
``build/store64/checks/``. It adds one check, ``check-floorplan-released``,
which runs the floorplan check on both placed 2.0 levels with the released
1.2 lane and top as ``RELEASED_DEF``. Every signal pin of the released level
must stand in the new one on the same layer with the same box, the south
pins keep the PHY quad order, and the new pins are listed. The check fails
where a released pin moved, changed its layer or shape, or is missing:
``make check-floorplan-released-case`` moves one pin of the placed 1.2 lane
by 0.48 um, where it must fail. The 58% of the utilization check still
judges the RTL freeze netlist; the 2.0 lane netlist is held to 62.0% of the
core by its own floorplan stage.

Release 2.1
-----------

``make spares-checks`` runs the checks of release 2.0 on release 2.1, whose
levels carry spare cell islands and, at the top, the metal revision code. It
keeps their logs in ``build/spares/checks/`` and adds the spare cell check
of both levels, ``check-spares-lane`` and ``check-spares-jammer``. The
released-pin comparison takes the routed 2.0 lane and top as
``RELEASED_DEF``, since release 2.0 kept every pin of 1.2 in its place. The
2.1 top's floorplan script builds on the 2.0 one, which sets the routing
layers, so the floorplan check reads both scripts.

The spare flops are tied off and kept off the scan chains on purpose. The
scan shift check and the floorplan check therefore leave every cell whose
name starts with ``spare_`` out of their counts of scan flops, and the spare
cell check judges those flops.

Release 2.3
-----------

``make fixes-checks`` runs the checks of release 2.1 on release 2.3, which
is laid out again with the 2.1 islands and flow, and keeps their logs in
``build/fixes/checks/``. It adds ``fixes-bench-on-2.2``, described under
"The new cases on release 2.2" below. The released-pin comparison takes the
routed 2.0 lane and top as ``RELEASED_DEF``, as for 2.1.

Release 2.4
-----------

``make sasorder-checks`` runs the same checks on release 2.4 and keeps
their logs in ``build/sasorder/checks/``. In place of the 2.3 cases it runs
``sasorder-bench-on-2.3``, described under "The new case on release 2.3"
below.

Checks and limits
=================

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Target
     - Measures
     - Limit
   * - ``check-scan-lane``, ``check-scan-jammer``
     - length of each scan chain and whether a pattern arrives intact
     - every chain intact, and the chains hold every scan flop of the
       netlists
   * - ``check-unknown-rtl``, ``check-unknown-netlist``
     - X or Z on a control output after reset, in four-state simulation
     - none
   * - ``check-utilization``
     - cell area of the lane's synthesized netlist, with scan flops
       counted, over the core area; the placed and routed figures are
       printed beside it
     - 58% within half a point
   * - ``check-channels``
     - width of each channel between lanes, and cells in it
     - at most 20 um, no cell
   * - ``check-ir``
     - static IR drop of lane plus top, for each rail
     - at most 3% of the supply
   * - ``check-crossings``
     - crossings between the PHY quad's pin order and the south edge
     - 0
   * - ``check-skew``
     - clock arrival at the registers on port paths, for each port group,
       at the slow and fast corners
     - within the larger of 300 ps and 2% of the period from the mean in
       the lane, and of 500 ps and 3% at the top
   * - ``check-flat-func``, ``check-flat-shift``
     - setup and hold slack across both levels, beside each level alone
     - no negative slack
   * - ``bench-latency``
     - store read latency of every lane and bank in the ``workload`` and
       ``slots`` runs, on the RTL and on the synthesized and routed
       netlists
     - at most 7 cycles, and every lane and bank read in each run
   * - ``check-spares-lane``, ``check-spares-jammer`` (release 2.1)
     - spare cell islands with their ties, open outputs and placement, the
       revision code's ties at the top, and the distance from each register
       to the middle of the nearest island
     - every island complete, tied, open and fixed, and every register
       within 172 um of an island's middle in the lane and 300 um at the
       top

Scan shift
----------

The scan benches load the stitched netlists with the kit's cell and SRAM
models and hold ``scan_en`` and ``scan_mode`` at 1. At the top, each lane
instance runs the lane's own netlist. Both clocks run at 25 MHz from one
source, as in the ``shift`` mode. The bench first shifts zeros for 8,192
cycles, so that a chain that still shows X is broken or longer than that.
It then sends a 64-bit pattern, led by a 1, into every chain at once. Each
chain gets its own pattern, so a chain that is joined to another is found. The
chain's length is the number of cycles until that first 1 appears at its
output, and the rest of the pattern must follow bit by bit. The sum of the
lengths must equal the number of scan flops in the netlists, which make
counts from the netlist text. Before the run, make also counts the plain
flip-flops (``sg13g2_df*``) of the same netlists, and the check fails if
there is one. Such a flop lies on no chain, as a flop added by an ECO
would if it were not swapped and stitched.

The chains are numbered as the top's scan ports: lane c on chains 2c and
2c+1, the top's ``core_clk`` flops on 8 and 9, and its ``apb_clk`` flops on
10.

Unknown outputs after reset
---------------------------

The bench drives both resets low together, holds them for eight ``apb_clk``
cycles, and then sends 200 cycles of FC IDLE words on every lane. After the
core side is ready, it reads the ID register and an unmapped address over
APB. From the second ``core_clk`` cycle in reset to the end, it samples on
every falling edge of ``core_clk``:

* ``phy_tx0_valid`` to ``phy_tx3_valid`` and ``cap0_valid`` to ``cap3_valid``,
* ``apb_pready``, ``apb_pslverr`` and ``irq``,
* ``st_req_valid``, ``desc_req_valid``, ``cfg_rvalid`` and ``evt[7:0]`` at
  the ports of each lane instance.

``check-unknown-rtl`` runs it on the RTL, and ``check-unknown-netlist`` on
the netlists of both levels.

Lane utilization
----------------

The script reads the lane's synthesized netlist (``build/lane/synth.v``) and
adds the area of its cells, each flip-flop counted as its scan version. It
takes the core area from the rows of the placed lane and holds the ratio to
the specification's 58% within half a point. The placed and routed lanes
(``CHECK_UTIL_DEF`` and, once routed, ``CHECK_LANE_DEF``) are read as well,
fill and decap cells aside, and their utilization is printed with no limit.
They stand a few points higher, because the clock tree and the hold and repair
buffers are not part of the definition. You can point the check at another
netlist with ``CHECK_UTIL_NETLIST``.

Channels between lanes
----------------------

The script finds the four ``lane`` instances in the top's layout, west to
east, and measures the gap between each pair. A cell whose outline reaches
into the gap, over the height of the lanes, counts as placed in the channel.

IR drop
-------

Sign-off's ``ir`` check gives the worst static drop of each supply net at
each level. The script reads the ``drop/NET`` items of both reports and adds
them per rail, since the lane's drop adds to the top's at every lane cell.
It fails when either report, its ``ir`` section, or a rail at one level is
missing. The shares of 1% in the lane and 2% at the top are judged by
sign-off in each level's own run.

PHY pin order
-------------

The script takes the PHY quad's pin order from
``flow/common/pin_order.tcl``, repeats it for lanes 0 to 3, and reads the
signal pins on the die's south edge from west to east. Every pin of the order
must be on the edge, and every pin on the edge must be in the order. The
crossings are counted as in Tzeng, Chen and Chen, *Pin Assignment Approach
to PGA Package and PCB Codesign*, section 3.1. The die's pins are numbered
by their place in the quad order, and each pair of pins that stands in the
opposite order on the two sides is one crossing.

Clock arrival at port registers
-------------------------------

The script runs a timing session on a level's layout in the router, with
the ``func`` constraints, clocks propagated through the tree as laid out, and
wires estimated from the placement. For each group of ports it finds the
registers on their paths and reports the number of registers, their least
and greatest clock arrival, the spread, and the register farthest from the
mean arrival of its clock over all port registers of the level. Macros are
left out at the top, since the lane's port registers are judged in the lane's
own run. Before the clock tree is built the arrivals are those of bare clock
nets, and the check fails.

Flat timing
-----------

The flat run reads the top's netlist and the lane's netlist, links the four
lanes ``u_lane0`` to ``u_lane3`` as instances of the lane, and reads the
top's parasitics and, for each lane instance, the lane's parasitics with
``read_spef -path``. It times the top's constraints of each mode at the slow
and fast corners. The same script also times the lane alone with its own
constraints, and the top with the lane's timing views, in sessions of their
own. The last lines set the three results side by side.

Once the levels are routed, the run reads the parasitics that the layout flow
extracts, one file for each corner and level with that corner's capacitance,
and clocks are propagated. Before that, it estimates each level's wires from
the placement at each corner, keeps the clocks ideal, and says so in its
output. Paths of the worst endpoints go to ``build/checks/flat/``.

Store read latency
------------------

The specification bounds a substitution read at 7 cycles from the lane's
request register to its data input register. These registers sit behind the
lane's ports ``st_req_valid``, ``st_req_addr``, ``st_req_tag``,
``st_rsp_valid`` and ``st_rsp_tag``, which do not reach the top's pins. The
probe in ``tb/lane_read_probe.sv`` is bound to module ``lane`` and reads only
these ports. Sign-off's bench check refuses a bench that binds into the
design, so the probe is not listed in ``design.json`` and sign-off's bench
runs without it. Its figure ``read_latency_cycles`` therefore remains the
bound inferred from zero underruns at the pins. ``bench-latency`` runs the
testbench with the probe in the simulator, four-state, with the kit's cell and
SRAM models.

The probe samples the ports on the falling edge of ``core_clk`` and matches
each response to the open request of the same tag. A read counts from the
edge that loads the request register to the edge that loads the response,
and its bank is ``st_req_addr[2:0]``. The lane number is taken from the lane
instance's name (``u_lane0`` in the RTL, prefixed, escaped or indexed in a
netlist). At the end of the run the probe prints the least and greatest
latency and the number of reads as two tables of 4 lanes by 8 banks, and
the worst read as ``FIGURE measured_read_latency_cycles``. A run fails with a
line that starts with ``BENCH FAIL`` and an ``$error`` in the following
cases:

* a read takes more than the bound (``+read_bound``, 7 by default),
* a lane and bank pair sees no read in a ``workload`` or ``slots`` run,
* a lane number is missing from an instance name or appears twice,
* a response arrives with no open request, a request reuses an open tag, or a
  valid, tag or bank bit is unknown after reset.

The target runs ``workload`` and ``slots`` at each level of
``LATENCY_LEVELS``. Each level reads fixed files, not the stage that the
other checks choose.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Level
     - Design files
   * - ``rtl``
     - the RTL of ``rtl/``
   * - ``synth``
     - ``build/lane/synth.v`` and ``build/jammer/synth.v``, made by the
       target if needed
   * - ``final``
     - ``build/lane/final.v`` and ``build/jammer/final.v`` from
       ``make lane-final jammer-final``, not made by the target

The target prints each run's verdict, time and tables, keeps the logs in
``build/bench-latency/``, and fails where a run fails, exits with an error,
prints no table or lacks a netlist. ``make checks`` runs all three levels.
CI runs ``rtl`` and ``synth`` only, because it does not route the top. You
can change the bound with ``LATENCY_BOUND``.

Spare cells
-----------

The script reads a routed level's DEF with the kit's LEFs and finds the
spare cells by their names, ``spare_ISLAND_NN_CELL`` (for example
``spare_r0c0_14_tielo``). It prints their number and area by master and
checks the islands of the level: 16 in the lane (``r0c0`` to ``r3c3``) and
26 at the top (``s0`` to ``s9``, ``x0`` to ``x7`` and ``n0`` to ``n7``).
Each island must hold exactly the 20 cells that *Link jammer
specification*, section "Island", lists.

The check fails where an island is missing or not expected at the level, or
where its cells differ from that list. It also fails where:

* an input of a spare cell floats or lies on a net other than that of a low
  tie of its own island,
* a low tie drives a pin outside its island, or more than 8 inputs,
* an output other than a low tie's drives anything,
* a spare cell is not ``FIXED`` in the DEF,
* the ``SCD`` or ``SCE`` pin of a spare flop is not tied. With its ``Q``
  open as well, no scan chain can enter or leave the flop.

At the top, the check then finds the eight low ties of the metal revision
code, ``u_irq_ctrl.u_revision.g_bit[i].u_low`` for bits 0 to 7. Each must be
``FIXED`` and drive a net of its own, which must lead through logic to the
register ``u_irq_ctrl.control_rdata[i]`` and to no other register, block or
port. The spare high tie ``spare_rev_NN_tiehi`` of the same bit must abut
the low tie in its row, be ``FIXED``, and leave its output open.

Last, every register of the level (a cell that the kit's timing view calls
sequential, spares aside) is measured from its middle to the middle of the
nearest island. The check prints the worst register, its distance and its
island, and fails where any register lies farther than the bound of its
level in *Link jammer specification*, sections "Islands of the lane" and
"Islands of the top".

``make check-spares-case`` runs the check on three bad copies of the routed
2.1 levels, which ``tests/cases/bad_inputs.py`` writes. The check must fail
on each with its own message:

* the lane with the last input of the first spare tie net taken off it,
  which leaves ``spare_r0c0_01_mux2_1/S`` floating,
* the lane without ``spare_r0c0_02_xor2_1``,
* the top with ``spare_rev_03_tiehi`` moved 4.8 um east, away from the low
  tie of bit 3.

A level that a metal fix changed is checked with the list of spares that
the fix's stage took into use (``USED``) and with the revision code that
the fix set (``REVISION_METAL``). A listed spare must drive at least one
load, have no input floating, and keep every input that stays on a tie on
a tie of its own island, and is exempt from the other tie and open-output
rules above. Every other spare is held to them, so a spare in use that the
list leaves out fails the check. For each METAL bit that is set, the low
tie's output must be open and the high tie must drive the bit's net into
its read register. Release 2.2 runs the check this way. The cells of the
old decodes that the 2.2 fix takes into use once its cuts have freed them
are not spares, so the check does not look at them; equivalence and the
scan check cover them with the rest of the netlist.
``make check-spares-used-case`` runs it on the fixed 2.2 lane with the last
spare of the list left out, and with the first high-tied input of a spare
in use moved onto another island's low tie, and the check must fail on
each.

Masks of a metal fix
====================

``scripts/mask_diff.py`` compares the GDS of a level before and after a fix,
cell by cell and layer by layer without flattening, and lists every layer
that differs, a changed or added instance counting every layer that its
cell draws. The layers listed are the masks to be made again. It fails when
any layer below Metal1 differs, since a metal-only fix must leave those
masks as they are. ``make delimiters-masks`` and ``make
delimiters-jammer-masks`` run it on both 2.2 levels against 2.1.
``make check-mask-diff-case`` runs it on the 2.0 and 2.1 lanes, which differ
in every layer since 2.1 was placed again, and it must fail there.

The delimiter case on the base
==============================

``make delimiters-bench-on-2.1`` runs the 2.2 bench's delimiter case on the
2.1 RTL, where it must fail. The target passes when the case ends in BENCH
FAIL with at least one mismatch printed, and fails when the case passes or
gives no verdict.

The new cases on release 2.2
============================

``make fixes-bench-on-2.2`` runs the 2.3 bench on the 2.2 RTL, where each of
its four new cases must fail. Each case tags its MISMATCH lines (``case
fc_crc``, ``case prim_hit``, ``case fifo_mark``, ``case held_lost``), and
``FIXES_CASES`` names the run that holds each one. The target passes when
every such run ends in BENCH FAIL with at least one tagged line of each of
its cases, and fails when a case passes or a run gives no verdict. ``make
fixes-bench-on-2.2-case`` runs the same check with the cases on the 2.3
RTL, where the check must fail and name all four cases.

The new case on release 2.3
===========================

``make sasorder-bench-on-2.3`` runs the 2.4 bench's ``sas`` run on the 2.3
RTL, where its case ``sas_order`` must fail in the same way (tagged lines
``case sas_order``, named in ``SASORDER_CASES``). ``make
sasorder-bench-on-2.3-case`` runs it on the 2.4 RTL, where the check must
fail.

Antenna rules with a per-layer diode
====================================

Sign-off runs the kit's antenna deck, which takes a gate as protected when
any diode lies on its net, even one that only a higher metal joins. The top
places an antenna diode beside each lane input and each gate that a lane
drives, and its nets climb across the lane's edge, so a net could break the
rule on the way up while that deck passes. ``make antenna-strict`` runs
``scripts/antenna_strict.py`` on the GDS of both levels of the five
releases, ten runs side by side; ``ANTENNA_STRICT_NAMES`` picks some of them
by configuration name, and a name that matches no GDS stops the target. The script writes a run-time copy of the kit's deck
into the build folder in which a diode protects a layer's ratio only where
the net up to that layer already reaches it, runs it with KLayout, and fails
on any item, on a missing report or report section, on a non-zero exit, and
where the kit's deck no longer holds each place that it edits. The top takes
about half an hour, so neither ``make checks`` nor ``make signoff`` runs it.

``make antenna-strict-case`` takes every ``sg13g2_antennanp`` cell out of
the release 1.1 top's GDS (``tests/cases/bad_inputs.py no-antenna-cells``,
with the Python that has KLayout's module) and runs the same rules on it,
where they must fail with antenna items.

Bad inputs
==========

``make check-cases`` first builds what its cases start from (the placed and
routed lane, the routed top and the patched lane's netlist), then builds a
bad input for each check in ``build/checks/cases/`` with
``tests/cases/bad_inputs.py``, runs the check on it, and passes only when
every check fails. The case of the port registers
needs a lane with a clock tree, which is taken from ``build/lane/final.def``
(``CASE_TREE_DEF``). Without it, that case cannot run and ``check-cases``
fails.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Bad input
   * - scan shift
     - the lane netlist with the scan input of one flop in the middle tied
       to 0, and the lane netlist with one scan flop replaced by a plain
       flop
   * - ECO lane abstract (``scripts/eco_abstract.py``)
     - the lane's abstract with the first signal pin moved by 0.48 um, and
       the abstract with Metal2 to Metal4 obstructed over its north 3 um,
       beside the top's wires; the top's ECO must refuse each with its own
       message
   * - ECO cones (``scripts/eco_cones.tcl``)
     - the list of changed registers of release 1.1 without
       ``u_tx.u_output.frame_replaced``, which the patterns see change, and
       the list with a register that the patched netlist does not hold;
       each must stop the script with its own message and no patch written.
       These cases read the patched lane's netlist
       (``build/eco/lane/synth.v``) and the routed 1.0 lane's netlist
   * - unknown outputs
     - the lane netlist with every flop's reset held inactive
   * - utilization
     - the lane's layout with every third row removed, and the lane
       netlist with every ``sg13g2_inv_1`` sized up to ``sg13g2_inv_8``
       (59.4%)
   * - lane floorplan
     - the same larger netlist, which must stop the floorplan with its
       outline message
   * - floorplan check (``make floorplan-check``)
     - the placed lane with its die widened by 100 um, which must fail with
       its frozen outline message
   * - channels
     - the top's layout with ``u_lane1`` moved 10 um west and one cell moved
       into the channel west of ``u_lane3``
   * - IR drop
     - reports whose VDD drops add to 3.3%, a top report without VSS, and a
       top report without an ``ir`` section
   * - crossings
     - the top's layout with ``phy_rx0_data[3]`` and ``phy_tx0_data[5]``
       swapped (23 crossings)
   * - port registers
     - the routed lane with the clock pin of ``evt[1]`` moved onto the clock
       port, ahead of the tree
   * - flat timing
     - a lane parasitics file of the fast corner that does not exist
   * - store read latency
     - the bound lowered to 6 cycles (``LATENCY_BOUND=6``), on the RTL
