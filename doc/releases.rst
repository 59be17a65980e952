========
Releases
========

The link jammer has eight signed-off releases. Release 1.0 is built from
``rtl/`` and ``tb/`` as they stand. Every later release is a patch in
``eco/`` that make applies, after the patches of the releases before it, to
a copy of the sources in ``build/``. ``make signoff`` builds and signs off
the current release, 2.4, which is laid out again from its RTL. Releases 1.0
to 2.3 keep their targets, and their ECO, metal-fix and layout flows stay
in the tree, but the build and CI no longer run them. Releases 1.0 to 2.2
were built and signed off together, with the earlier releases rebuilt byte
for byte, by ``make signoff`` at 8037667, the commit of release 2.2, and
release 2.3 by ``make signoff`` at b8848b1.

.. list-table::
   :header-rows: 1
   :widths: 10 12 58 20

   * - Release
     - Commit
     - Change
     - State
   * - 1.0
     - be53270
     - first release, 32 KiB store in eight 512x64 banks
     - signed off
   * - 1.1
     - 950a4eb
     - CRC recomputed behind a SATA run of primitives, as an ECO on the
       routed 1.0 databases
     - signed off
   * - 1.2
     - 46dabaf
     - the lane's delay line becomes a clock-gated ring, lane laid out
       again
     - signed off
   * - 2.0
     - 45a0333
     - 64 KiB store in eight 1024x64 banks, 13-bit lane address, 17-bit
       APB map, in the 1.x outlines
     - signed off
   * - 2.1
     - 972974c
     - release 2.0 laid out again as a base for metal-only fixes
     - signed off
   * - 2.2
     - 8037667
     - the lane's Fibre Channel delimiter table corrected as a metal-only
       fix of 2.1
     - signed off
   * - 2.3
     - b8848b1
     - four lane defects mended in the RTL (FC CRC bit order, hit event of
       unchanged primitives, FIFO high-water mark, lost held dword), both
       levels laid out again
     - signed off
   * - 2.4
     - 78294b6
     - the lane's SAS byte order mended in the RTL (descrambler,
       rescrambler, both CRCs), both levels laid out again
     - signed off


Release 1.0
===========

Release 1.0 is commit be53270. The figures of this section come from its
release run, recorded in `runs/release-1.0.rst <../runs/release-1.0.rst>`__:
``make signoff`` from a clean checkout with an empty build folder, then
``signoff run --release`` for both levels on the same build. The closure run
before it, ``make signoff`` with ``--record`` at commit 25d3d1e, gave the same
GDS files and figures (`runs/closure-1.rst <../runs/closure-1.rst>`__).
Commits after be53270 add documents, run records and a report of the flow's
slack with the scan controls held (``make lane-func-slack
jammer-func-slack``). None of them changes the RTL, the constraints, a flow
stage or a check.

Both levels are signed off at this commit: SIGNOFF PASS for ``lane`` and for
``jammer`` in the whole runs of ``make signoff``, and again with the release
bars (``signoff run --release``), where nothing may be open. The project's 15
checks (``make checks``), flat timing on per-corner parasitics included, and
the hand-off (``make handoff``) pass in the same run. The RTL is frozen at
commit cda89d4 with the one change named below.

Closed at this release:

* The RTL is frozen at commit cda89d4, with one change since, named by its
  finding: event 7, "action cut short", for a SATA frame whose CRC leaves as
  received because its EOF lies beyond the look-ahead (finding C4 of the
  review of the implementation).
* The outlines are fixed in the floorplan scripts: the lane 830.40 um x
  1,073.52 um, the top 3,461.28 um x 2,305.80 um. A netlist that needs more
  stops the floorplan.
* The review of the implementation (C1 to C8 in *Design review*):
  the store read latency is measured at the lane ports; every stage of the
  flow uses sign-off's corner RC and the final SPEF files are extracted as
  sign-off extracts them; lane utilization has one definition; the CRC
  look-ahead is modelled and reported; the workload is sustained for 20,619
  cycles and power is taken over that window; the surviving mutants have
  tests or reasons; the top routes globally with no overflow; the
  integration notes give the built outline.
* The hand-off (``make handoff``): GDS, LEF abstract, Liberty at three corners
  each written with one corner loaded, routed netlist, SPEF per corner and
  stand-alone SDC of both modes, for both levels, each read back once, with a
  manifest of sha256 sums.

The hand-off of release 1.0 alone is ``make handoff-base``, in
``build/handoff/``. What stays open is listed under `Open items and known
weaknesses`_.

Targets and results of release 1.0
----------------------------------

Every figure comes from the release run ``release-1.0`` (commit be53270,
record `runs/release-1.0.rst <../runs/release-1.0.rst>`__): sign-off's whole
runs of both levels, the project's checks and the hand-off of ``make
signoff``, on one build.

.. list-table::
   :header-rows: 1
   :widths: 24 18 40 18

   * - Target
     - Specification
     - Measured in release-1.0
     - From
   * - core_clk at the slow corner (1.08 V, 125 C, 5% OCV, 0.3 ns setup
       uncertainty)
     - 9.411 ns
     - lane +1.044 ns, top +1.526 ns (func)
     - sign-off, slack
   * - Hold at the fast corner (0.05 ns uncertainty)
     - met
     - lane +0.065 ns, top +0.090 ns
     - sign-off, slack
   * - apb_clk
     - 20 ns
     - met at all corners
     - sign-off, slack
   * - PHY, capture tap and APB port budgets
     - 3.3, 4.7 and 9.0 ns
     - met in both modes at all corners
     - sign-off, slack
   * - Flat timing across both levels, per-corner parasitics
     - met
     - func: setup +1.526 ns slow, hold +0.085 ns fast. shift: setup +7.248
       ns slow, hold +0.085 ns fast
     - ``check-flat-func``, ``check-flat-shift``
   * - Store read latency, every lane and bank
     - at most 7 cycles
     - 4 to 7 cycles at all 32 pairs, on the RTL, the synthesized and the
       routed netlists (sign-off's own bench figure is the bound from zero
       underruns, 7)
     - ``make bench-latency``
   * - Store throughput, four lanes substituting
     - 4 dwords per cycle
     - 4
     - sign-off, bench
   * - Lane throughput
     - 1 dword per cycle
     - 1
     - sign-off, bench
   * - Lost dwords
     - 0
     - 0
     - sign-off, bench
   * - Sustained window of the workload
     - at least 20,000 cycles
     - 20,619 cycles (135.06 to 329.12 us)
     - sign-off, bench
   * - Lane size
     - about 17,000 cells (limit 34,000)
     - 17,535 cells synthesized, 6,305 flops, 23,034 placed
     - synthesis, sign-off
   * - Top's own size
     - about 11,000 cells (limit 22,000)
     - 20,371 cells synthesized, 4,979 flops, 34,090 placed
     - synthesis, sign-off
   * - Lane outline
     - at most 891,500 um2
     - 830.40 x 1,073.52 um, 891,451 um2
     - sign-off, goals
   * - Top outline
     - at most 7,981,100 um2
     - 3,461.28 x 2,305.80 um, 7,981,019 um2
     - sign-off, goals
   * - Lane utilization at RTL freeze (frozen netlist, scan flops, over the
       core)
     - 58% within half a point
     - 57.90% (placed 60.30%, routed 63.71%, no limit)
     - ``check-utilization``
   * - Channels between lanes
     - at most 20 um, empty
     - 19.68 um, no cells
     - ``check-channels``
   * - Static IR drop per rail
     - 3% (1% lane, 2% top)
     - VDD 0.092% + 0.069%, VSS 0.226% + 0.063%
     - sign-off, ir, and ``check-ir``
   * - Power over the sustained window (typical corner)
     - reported
     - lane 27.22 mW, top 137.9 mW with its four lanes (own cells and banks
       29.0 mW)
     - sign-off, power
   * - South pin order against the PHY quad
     - 0 crossings
     - 0 of 476 pins
     - ``check-crossings``
   * - Global route overflow
     - 0
     - 0 at both levels
     - layout flow
   * - DRC, LVS, antennas
     - clean
     - both levels clean. With a diode counted per layer, no antenna item on
       either level of releases 1.0 and 1.1 (run ``antenna-strict-1``,
       record `runs/release-1.1.rst <../runs/release-1.1.rst>`__) nor of
       release 1.2 (run ``antenna-strict-2``, record `runs/release-1.2.rst
       <../runs/release-1.2.rst>`__)
     - sign-off, and ``make antenna-strict``
   * - Coverage
     - 90% of lines and branches
     - 100% and 100% at both levels
     - sign-off, coverage
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 28 and 17 at both levels
     - sign-off, mutants

The flow's own final figures agree with sign-off's to 1 ps at both levels
once the scan controls are held as in ``func`` (``make lane-func-slack
jammer-func-slack``). The record gives them side by side.


Release 1.1
===========

Release 1.1 changes one behaviour of the lane. An XOR frame with the
descriptor's ``crc`` bit now leaves SATA with the CRC recomputed over the
emitted data whatever the run of HOLD, HOLDA, CONT, filler and ALIGN between
its CRC dword and its EOF. The output path holds the candidate dword back,
sends a repeat of the run's primitive in its slot and in place of CONT and
filler, and sends the dword, or its new CRC, once the end of the run is in
sight (*Link jammer specification*, section "Recomputed CRC behind a run",
with the Serial ATA rules that it rests on). Event 7 then pulses only for a
cut body, and in SAS, whose primitives inside a frame can be neither
repeated nor dropped, for a CRC beyond the look-ahead as in release 1.0.
Throughput, the store read latency, the lane's ports and the port budgets are
unchanged. Release 1.0 behaves as before, and *Link jammer interface* says
where the two differ.

The change is an ECO on the routed 1.0 databases. The 1.0 RTL, bench and
flow stay as they are, and ``make lane-final jammer-final`` still rebuilds the
1.0 databases. The change to ``rtl/`` and ``tb/`` is the patch
``eco/crc_hold/crc_hold.patch``, which make applies to a copy in
``build/eco/src/``. It holds the output path's change and the release 1.1
bench: the model of the hold, the new cases, a link checker on every lane
output, and the cases that close the three verification holes listed at 1.0.
You build the release with these targets:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Part
     - Where
     - Target
   * - Patched copy of the sources
     - ``build/eco/src/``
     - ``make eco-source``
   * - Patched lane, synthesized as the 1.0 lane
     - ``build/eco/lane/synth.v``
     - ``make eco-lane-synth``
   * - ECO lane on the 1.0 routed lane, with its views
     - ``build/eco/lane/``
     - ``make eco-lane-final eco-lane-views``
   * - ECO top on the 1.0 routed top, with the ECO lane's views
     - ``build/eco/jammer/``
     - ``make eco-jammer-final``
   * - Sign-off
     - ``signoff/lane_crc.toml``, ``signoff/jammer_crc.toml``
     - ``make signoff``
   * - Project checks
     - ``build/eco/checks/``
     - ``make eco-checks``
   * - Hand-off views
     - ``build/eco/handoff/``
     - ``make eco-handoff``

The lane's ECO (record `runs/eco-lane-1.rst <../runs/eco-lane-1.rst>`__)
carries the cones of the 43 changed registers of the output path into the
routed lane, adds 141 scan flops stitched into the chains and hung on the
clock tree, sweeps the gates left dead, places the new cells with every
released cell fixed and routes the changed nets incrementally. No floorplan,
placement or route is made again. Sign-off counts 1,892 cells added, 126
removed, 0 resized, 0 moved and 3,032 nets rerouted. The top is not laid out
again. Its ECO starts from the 1.0 database before fill, times it with the
ECO lane's views, and repairs only what misses. Nothing missed, so the 1.1
top's DEF equals the 1.0 top's, and each lane of its GDS holds the ECO lane's
GDS. Before that, ``scripts/eco_abstract.py`` compares the ECO lane's
abstract with the one that the top was routed on. Outline and pins must be
equal, and no wire of the top may lie within 210 nm of an obstruction that
grew.

Both ECO configurations include the locked limits of their level unchanged
and add a ``[frozen]`` table and goals on the size of the ECO. The lane's
table keeps ports, pins, pin order, outline, placement and clock tree against
the 1.0 routed DEF, with the removed cells, the added flops and the added
clock leaf buffers under ``except`` (written by ``make eco-frozen-except``
from the list that the ECO stage leaves in
``build/eco/lane/frozen_except.toml``). The top's table keeps ports, logic,
placement, clock tree, pins, pin order and outline against the 1.0 routed top
before fill, where its ECO starts. Sign-off refuses a start that equals the
final DEF byte for byte, which the 1.0 final DEF does here.

Release 1.1 is commit 950a4eb. Its release run is recorded in
`runs/release-1.1.rst <../runs/release-1.1.rst>`__. On 2026-12-24, from two
clean checkouts with empty build folders and ``THREADS=4``, ``make signoff``
built both levels of both releases and gave SIGNOFF PASS for ``lane``,
``jammer``, ``lane_crc`` and ``jammer_crc``, and the project's checks of both
releases and the hand-off of both passed in the same run. The second checkout
gave SIGNOFF PASS with the release bars (``signoff run --release``), where
nothing may be open, for ``lane_crc``, ``jammer_crc``, ``lane`` and
``jammer``, in that order. Both checkouts rebuilt the GDS of release 1.0 byte
for byte (lane ``2a2506ba93f7d212...``, top ``0f1d3ef64397ba18...``), so
release 1.0 stays signed off from the same checkout. The GDS of release 1.1
are lane ``fdb93afd99ce80a4...`` and top ``96551d12ebfdbeca...`` in both
checkouts. A first release run at commit 948979d passed every sign-off run,
but the store read latency runs of ``make eco-checks`` did not compile the
patched bench's link checker. Commit 950a4eb fixes the check and nothing
else.

The figures of release 1.1 below come from its release run (sign-off's whole
runs and release runs agree, record `runs/release-1.1.rst
<../runs/release-1.1.rst>`__).

.. list-table::
   :header-rows: 1
   :widths: 28 22 30 20

   * - Figure
     - Release 1.0
     - Release 1.1
     - From
   * - Lane setup, slow corner (func)
     - +1.044 ns
     - +0.886 ns
     - sign-off, slack
   * - Lane hold, fast corner
     - +0.065 ns
     - +0.069 ns
     - sign-off, slack
   * - Top setup / hold
     - +1.526 / +0.090 ns
     - +1.526 / +0.090 ns
     - sign-off, slack
   * - Lane cells synthesized / placed
     - 17,535 / 23,034
     - 18,963 / 24,800
     - synthesis, sign-off
   * - Lane cell area
     - 567,930 um2
     - 591,338 um2
     - sign-off
   * - ECO cells added / removed / resized / moved, nets rerouted
     -
     - 1,892 / 126 / 0 / 0, 3,032 (goals 2,000, 0, 3,300)
     - sign-off, goals
   * - Top cells added, moved, nets rerouted
     -
     - 0, 0, 0
     - sign-off, goals
   * - Power over the sustained window (typical)
     - lane 27.22 mW, top 137.9 mW
     - lane 28.36 mW, top 142.4 mW
     - sign-off, power
   * - Mutants (all, control), both levels
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
     - sign-off, mutants
   * - Coverage (lines, branches)
     - 100%, 100%
     - 100%, 100%
     - sign-off, coverage
   * - Store read latency, lane, store and lost-dword figures
     - 7 cycles, 4, 1, 0
     - 7 cycles, 4, 1, 0
     - sign-off, bench, and ``make eco-checks``
   * - Flat timing, func (setup slow, hold fast)
     - +1.526 / +0.085 ns
     - +0.885 / +0.078 ns
     - ``make checks``, ``make eco-checks``
   * - Static IR drop per rail, lane + top
     - VDD 0.160%, VSS 0.289%
     - VDD 0.160%, VSS 0.289%
     - sign-off, ir, and ``check-ir``

Commits after 950a4eb change no RTL, patch, constraint, flow stage or check
that ``make signoff`` runs. They add documents and records. Commits between
948979d and 950a4eb added bad-input cases for the ECO cone script (``make
check-cases``) and a run of the kit's antenna rules with a diode counted per
layer on both levels of both releases (``make antenna-strict``, with its
bad-input case ``make antenna-strict-case``, which runs the rules on the 1.1
top with its antenna cells removed, where they must fail). ``make signoff``
runs neither of them.


Release 1.2
===========

Release 1.2 recovers power from the release 1.1 design without changing what
is seen at any port. The lane's delay line, 20 stages of 38 bits and a valid
bit shifted in every cycle without a clock gate, becomes a ring of 20 entries
with a one-hot pointer that steps in every cycle, valid or not. The entry
under the pointer is read through an AND-OR and written again at the same
edge, through its own clock gate, so 39 of the line's 780 flops are clocked
in a cycle (*Link jammer specification*, sections "Delay line" and "Power").
The delay stays 20 cycles whatever the valid pattern, so the store read
timing, throughput, ports, pins, outline and port budgets are those of
release 1.1. Releases 1.0 and 1.1 are built and signed off from the same
checkout as before.

The change is the patch ``eco/delay_ring/delay_ring.patch``, applied after
the CRC hold patch to a copy in ``build/power/src/``. It changes ``rtl/``
alone, so release 1.2 runs the bench of release 1.1 as it stands. The power
breakdown that chose it is recorded in `runs/power-breakdown-1.rst
<../runs/power-breakdown-1.rst>`__. Flops made 69% of the 1.1 lane's power,
and the delay line alone 18.7%.

The ring moves 780 flops onto 20 new clock gates, which the 1.1 ECO flow
cannot carry, so the lane is laid out again from the patched copy on the
released lane floorplan. Its outline, rows, tracks and 364 pins are read from
the released floorplan database (``flow/lane/power_floorplan.tcl``), and
every later stage runs the released lane's script. The released floorplan
stage itself would stop, since the 1.2 netlist fills 61.22% of the frozen
outline against its 58.5% margin for the frozen netlist (57.90%). The new
lane's abstract covers wires of the released top near the lane pins, so the
top is routed again on its released floorplan with its released netlist and
scripts and the 1.2 lane's views. Record `runs/pnr-power-1.rst
<../runs/pnr-power-1.rst>`__ gives the runs that decided this.

.. figure:: images/lane_1.2_layout.png
   :width: 50%
   :alt: Routed lane of release 1.2

   Routed lane of release 1.2 from its release run, with the PHY pins at the
   south.

You build the release with these targets:

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Part
     - Where
     - Target
   * - Patched copy of the sources
     - ``build/power/src/``
     - ``make power-source``
   * - Lane, synthesized, laid out, with its views
     - ``build/power/lane/``
     - ``make power-lane-final power-lane-views``
   * - Top, routed again
     - ``build/power/jammer/``
     - ``make power-jammer-final``
   * - Sign-off
     - ``signoff/lane_power.toml``, ``signoff/jammer_power.toml``
     - ``make signoff``
   * - Release 1.2 to GDS, with its project checks, the delay ring proof and
       its power by unit and class beside release 1.1's
     - ``build/power/``
     - ``make power-final power-checks power-breakdown``
   * - The delay ring proof and the power breakdown on bad inputs, where
       they must fail
     - ``build/checks/cases/delay_ring/``, ``build/power/breakdown/cases/``
     - ``make check-delay-ring-case power-breakdown-case``
   * - Project checks, the delay ring proof included
     - ``build/power/checks/``
     - ``make power-checks``
   * - Power by unit and class
     - ``build/power/breakdown/``
     - ``make power-breakdown``
   * - Hand-off views
     - ``build/power/handoff/``
     - ``make power-handoff``

Both configurations include the locked limits of their level unchanged. The
lane's ``[frozen]`` table keeps ports, pins, pin order and outline against the
released 1.1 lane, and the top's the same against the released top. Their
goals are the power (at most 25.5 mW for the lane, 128.0 mW for the top with
its four lanes), setup slack of at least 0.30 ns, and the bench figures of
1.1. The top takes the 1.2 lane as its macro, judged by the lane's own run.

The testbench is locked and does not see the delay line's length. Rings of
19 and 21 entries pass all twelve runs, so the fixed delay is proved instead.
``make check-delay-ring`` shows by k-induction, from any start state and with
the reset free, that the ring's valid output equals the shift register's in
every cycle and its record in every valid cycle. It fails on a ring of 19
entries and on valid bits set at reset (``make check-delay-ring-case``). The
ring was reviewed before layout (*Design review*, section "Review of the
delay ring"), and the three faults found there are fixed in the patch.

Release 1.2 is commit 46dabaf (record `runs/release-1.2.rst
<../runs/release-1.2.rst>`__). From a clean checkout with an empty build
folder, ``make signoff`` there gave SIGNOFF PASS for all six configurations
(``lane``, ``jammer``, ``lane_crc``, ``jammer_crc``, ``lane_power``,
``jammer_power``). The project's checks of all three releases passed (15, 15
and 16), the hand-off of all three read back, the target ended with
``signoff: every part passed``, and the GDS of releases 1.0 and 1.1 were
rebuilt byte for byte. A second checkout gave SIGNOFF PASS for
``lane_power`` and ``jammer_power`` with the release bars (``signoff run
--release``), where nothing may be open. A first release run at 16ab050 had
passed every part too, but its target ended with exit 2 at its summary line,
which commit 09dffc1 mended. Both runs gave the same GDS and figures.

Commits after 46dabaf change no RTL, patch, constraint, flow stage or check
that ``make signoff`` runs. They add the release 1.2 GDS to ``make
antenna-strict`` (commit 390e829), which found no antenna item on either 1.2
level, and documents and records.

The figures of release 1.2 below come from its release runs at commits
16ab050 and 46dabaf, which gave the same figures (records
`runs/release-1.2.rst <../runs/release-1.2.rst>`__, `runs/pnr-power-1.rst
<../runs/pnr-power-1.rst>`__ and `runs/power-breakdown-1.rst
<../runs/power-breakdown-1.rst>`__).

.. list-table::
   :header-rows: 1
   :widths: 30 24 28 18

   * - Figure
     - Release 1.1
     - Release 1.2
     - From
   * - Lane power, typical, sustained window
     - 28.36 mW
     - 23.90 mW (goal 25.5)
     - sign-off, power
   * - Top power with four lanes
     - 142.4 mW
     - 125.2 mW (goal 128.0)
     - sign-off, power
   * - Lane sequential / clock / logic
     - 19.60 / 5.46 / 3.29 mW
     - 15.91 / 4.47 / 3.51 mW
     - sign-off, power
   * - Lane setup (slow, func) / hold (fast)
     - +0.886 / +0.069 ns
     - +0.717 / +0.063 ns
     - sign-off, slack
   * - Top setup / hold
     - +1.526 / +0.090 ns
     - +1.080 / +0.064 ns
     - sign-off, slack
   * - Lane cells synthesized / placed
     - 18,963 / 24,800
     - 19,692 / 25,500
     - synthesis, sign-off
   * - Lane cell area
     - 591,338 um2
     - 601,070 um2
     - sign-off
   * - Lane netlist with scan flops, of the frozen core
     - 60.19%
     - 61.22% (frozen netlist 57.90%)
     - floorplan stage
   * - Mutants, lane (all, control)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - sign-off, mutants
   * - Store read latency, store and lane throughput, lost dwords
     - 7, 4, 1, 0
     - 7, 4, 1, 0
     - sign-off, bench
   * - Static IR drop per rail, lane + top
     - VDD 0.160%, VSS 0.289%
     - VDD 0.130%, VSS 0.204%
     - ``check-ir``
   * - Flat timing, func (setup slow, hold fast)
     - +0.885 / +0.078 ns
     - +1.075 / +0.064 ns
     - ``make power-checks``
   * - GDS, lane / top
     - ``fdb93afd99ce80a4...`` / ``96551d12ebfdbeca...``
     - ``d2f39dead4fa88b3...`` / ``1c487e57ef3cfe5c...``
     - release run


Release 2.0
===========

Release 2.0 is a derivative for analyzers that keep longer substitution
content. Its store holds 64 KiB in eight ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
banks, in the lane and top outlines of release 1.x, so that a chip floorplan
made for 1.x takes it in the same footprint with the same south pin order.
The lane's ``st_req_addr`` grows to 13 bits, with descriptor bit 29 as the
store address's top bit, and ``apb_paddr`` grows to 17 bits. The store takes
0x00000 to 0x0FFFF, and every register range moves to its 1.x address plus
0x8000. Function, throughput, the read latency (at most 7 cycles), clocks,
modes, port budgets, layers and IR shares are those of release 1.2, from
which it starts (CRC hold and delay ring). The specification derives the
sizes and risks first (*Link jammer specification*, section "Release 2.0"),
and the plan was reviewed before its RTL (*Design review*, section "Review
of the 64 KiB store"). *Link jammer interface* and *Integration notes* give
the 2.0 ports, map, descriptor, outline, pins, power and chains beside 1.x.

The change is the patch ``eco/store64/store64.patch``, applied after the CRC
hold and delay ring patches to a copy in ``build/store64/src/``. It holds the
RTL and the 2.0 bench, and ``rtl/``, ``tb/`` and both earlier patches stay as
released. The lane is laid out again on the released lane floorplan, with
``st_req_addr[12]`` placed by script 0.96 um east of ``st_req_addr[11]``. Its
floorplan stage stops above 62.0% of the fixed core. The top has its own
floorplan, power grid, scan stitching and global route scripts in
``flow/store64/``. The banks are found by query, the strips and fences follow
from the bank's height, every released pin is placed from the released 1.2
top, and ``apb_paddr[16]`` goes 0.96 um east of ``apb_paddr[15]``. The trial
that chose these settings, on the 1.2 netlist with 1024x64 banks, is in
`runs/pnr-store64-1.rst <../runs/pnr-store64-1.rst>`__, rejected runs
included.

.. figure:: images/jammer_2.0_layout.png
   :width: 80%
   :alt: Routed top of release 2.0

   Routed top of release 2.0 from the layout runs of
   `runs/signoff-store64-1.rst <../runs/signoff-store64-1.rst>`__, with the
   lanes at the south and the 1024x64 banks in two rows above.

You build the release with these targets:

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Part
     - Where
     - Target
   * - Patched copy of the sources
     - ``build/store64/src/``
     - ``make store64-source``
   * - Lane, synthesized, laid out, with its views
     - ``build/store64/lane/``
     - ``make store64-lane-final store64-lane-views``
   * - Top, synthesized and laid out
     - ``build/store64/jammer/``
     - ``make store64-jammer-final``
   * - Sign-off
     - ``signoff/lane_store64.toml``, ``signoff/jammer_store64.toml``
     - ``make signoff``
   * - Project checks, with the floorplan check against the 1.2 pins
     - ``build/store64/checks/``
     - ``make store64-checks``
   * - The released-pin comparison on a moved pin, where it must fail
     - ``build/checks/cases/``
     - ``make check-floorplan-released-case``
   * - Bench in the simulator, and the read probe on the RTL
     - ``build/store64/bench-sim/``, ``build/store64/bench-latency-rtl/``
     - ``make store64-bench-sim store64-bench-latency-rtl``
   * - Worst SRAM read, return and request paths of the routed top at the
       slow corner, with the router's timer
     - ``build/store64/``
     - ``make store64-paths``
   * - Hand-off views
     - ``build/store64/handoff/``
     - ``make store64-handoff``

Both configurations include the locked limits of their level unchanged.
Their ``[frozen]`` tables keep the outline against the released 1.2 lane and
top. The top's start is the 1.2 top's DEF without its 512x64 banks, nets and
wires (``scripts/outline_def.py``), since the 2.0 run does not load those
banks. Ports and pins grow by one at each level, so ``make store64-checks``
runs the floorplan check against the 1.2 layouts. Every released pin must
keep its layer, shape and place, and the new pin is listed. The lane adds the
bench goals and keeps release 1.2's power goal of 25.5 mW. The top's power
goal is 133.0 mW, which is release 1.2's 128.0 mW and 5.0 mW for the larger
banks.

The 2.0 bench lives in the patch. Its ``apb`` run writes and reads back the
first and last word of every bank, both halves, and reads the edges of every
range and hole (PSLVERR in the holes, and no change to any word that a wrong
decode could reach). It sends descriptors with bit 29 set and clear, and
bodies across word 4,095 and from word 8,191 round to 0. The ``workload`` run
substitutes from both halves on all four lanes at once, and the reset runs
cut traffic above word 4,095. The read probe covers all 32 lane and bank
pairs and checks that each lane read both halves.

Release 2.0 is commit 45a0333. The figures below come from its release run,
recorded in `runs/release-2.0.rst <../runs/release-2.0.rst>`__. At that
commit, from clean checkouts with empty build folders, ``make signoff`` gave
SIGNOFF PASS for all eight configurations (30 checks for ``lane_store64``,
32 for ``jammer_store64``). The project's checks of all four releases passed
(16 of 16 for 2.0), the hand-off of all four read back with manifests naming
the commit and the sign-off runs, and the GDS of releases 1.0, 1.1 and 1.2
were rebuilt byte for byte. ``signoff run --release`` then passed for
``lane_store64`` (30) and ``jammer_store64`` (32). The 2.0 GDS are those of
the whole runs with ``--record`` before it (`runs/signoff-store64-1.rst
<../runs/signoff-store64-1.rst>`__). A first release run at commit c3ad0ff
lost its 2.0 top's run when four top runs at once ran out of memory, and
commit 45a0333 runs at most two tops or checks at once. Commits after
45a0333 add records and documents, the store path report ``make
store64-paths``, the 2.0 levels of ``make antenna-strict``, and a comment in
the Makefile. None of them changes the RTL, the constraints, a flow stage, a
sign-off configuration or a check that ``make signoff`` runs.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 28 14

   * - Target
     - Specification
     - Release 1.2
     - Release 2.0
     - From
   * - Setup slack, slow corner (func)
     - met
     - lane +0.717, top +1.080 ns
     - lane +0.975, top +0.722 ns
     - sign-off, slack
   * - Hold slack, fast corner
     - met
     - lane +0.063, top +0.064 ns
     - lane +0.071, top +0.016 ns
     - sign-off, slack
   * - Worst SRAM read path, slow corner
     - met (budget +0.49 ns)
     - +1.46 ns
     - +0.796 ns
     - ``make store64-paths``
   * - Longest return path (bank 7 to lane 0), slow corner
     - met
     - +1.08 ns (worst, lane 3)
     - +0.898 ns (also the worst)
     - ``make store64-paths``
   * - Flat timing, func (setup slow, hold fast)
     - met
     - +1.075 / +0.064 ns
     - +0.721 / +0.016 ns
     - ``make store64-checks``
   * - Store read latency, all 32 lane and bank pairs
     - at most 7 cycles
     - 7
     - 7, on the RTL, synthesized and routed netlists
     - ``make store64-checks``
   * - Store and lane throughput, lost dwords
     - 4, 1, 0
     - 4, 1, 0
     - 4, 1, 0
     - sign-off, bench
   * - Lane cells synthesized / flops
     - limit 34,000
     - 19,692 / 6,466
     - 19,745 / 6,478
     - synthesis
   * - Top's own cells synthesized / flops
     - limit 22,000
     - 20,383 / 4,979
     - 20,654 / 5,047
     - synthesis
   * - Lane netlist with scan flops, of the fixed core
     - at most 62.0% (2.0 floorplan stage)
     - 61.22%
     - 61.38%
     - floorplan stage
   * - Top's own cells in its rows, with scan flops, at the floorplan /
       placed
     - at most 60% at the floorplan
     - 16.1% (1.0 netlist) / not read
     - 24.0% / 29.4%
     - floorplan stage, floorplan check
   * - Outlines
     - 830.40 x 1,073.52 um, 3,461.28 x 2,305.80 um
     - as specified
     - as specified, frozen against 1.2
     - sign-off, frozen
   * - Released pins in their place, south pin order
     - unchanged
     -
     - 364 of 364 lane, 590 of 590 top, 0 crossings
     - ``make store64-checks``
   * - Power, typical corner, sustained window
     - lane 25.5, top 133.0 mW
     - lane 23.90, top 125.2 mW
     - lane 23.78, top 131.1 mW (banks about 19.2 mW, which is the macro
       power of 114.4 mW less four lanes of 23.78 mW)
     - sign-off, power
   * - Static IR drop, lane + top
     - 3% per rail
     - VDD 0.130%, VSS 0.204%
     - VDD 0.111%, VSS 0.209%
     - ``check-ir``
   * - Mutants (all, control)
     - 85%, 70%
     - lane 28/30, 18/20
     - lane 28/30, 18/20, top 28/30, 19/20
     - sign-off, mutants
   * - Coverage, lines and branches
     - 90%
     - 100%, 100%
     - 100%, 100% at both levels
     - sign-off, coverage
   * - Global route overflow, detailed route violations
     - 0
     - 0, 0
     - 0, 0 at both levels
     - layout flow
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean at both levels. With a diode counted per layer, no antenna item
       at either level (run ``antenna-strict-3``)
     - sign-off, and ``make antenna-strict``
   * - GDS, lane / top
     -
     - ``d2f39dead4fa88b3...`` / ``1c487e57ef3cfe5c...``
     - ``28dd18866769e7e9...`` / ``03fe059f83d2d13d...``
     - record

Closed for release 2.0:

* the specification of the store, map, descriptor, ports, sizes and risks
* the review of the plan before the RTL and the changes it asked for
  (*Design review*, section "Resolution of the review of the 64 KiB store")
* the patch with its RTL and bench
* both levels laid out and signed off
* the project's checks and the hand-off of 2.0
* CI with the 2.0 bench and function runs
* the release run at 45a0333

What stays open for release 2.0 is listed under `Open items and known
weaknesses`_.


Release 2.1
===========

Release 2.1 is release 2.0 laid out again at both levels as a base for
metal-only fixes (*Link jammer specification*, section "Release 2.1"). It
adds 16 islands of 20 spare cells to the lane and 26 to the top, the
``REVISION`` register at 0x13010 whose metal code is set by tie cells, a
hold floor of 0.07 ns in the lane and 0.1 ns in the top, repaired on the
final extraction, and tracks held back beside the top's islands. The top is
placed for wire length (``runs/pnr-spares-1.rst``). It is built from the
patches in ``eco/spares/``, which make applies after the store64 patch to a
copy in ``build/spares/src/``, and signed off with
``signoff/lane_spares.toml`` and ``signoff/jammer_spares.toml``, whose
``[frozen]`` tables keep the ports, pins, pin order and outline of the
routed 2.0 levels.

Release 2.1 is commit 972974c, signed off. Its release run
(`runs/release-2.1.rst <../runs/release-2.1.rst>`__) gave SIGNOFF PASS for all
ten configurations in ``make signoff`` from a clean checkout, with every check
and hand-off of the five releases and the GDS of 1.0 to 2.0 rebuilt byte for
byte, and ``signoff run --release`` passed for ``lane_spares`` and
``jammer_spares``. Commits after 972974c add documents and records and the
tools' notes, and change nothing that ``make signoff`` runs.

.. figure:: images/jammer_2.1_layout.png
   :width: 90%

   Routed 2.1 top of the working build, whose GDS equals that of the release
   run at 972974c (``make spares-jammer-picture``). The islands are too
   small to show at this scale.

Its own targets beside those of release 2.0:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make spares-final``
     - both 2.1 levels to GDS, with the lane's views
   * - ``make spares-checks``
     - the project's checks on 2.1, the spare check at both levels included
   * - ``make spares-room``
     - free tracks and the nearest ungated clock leaves beside every island
   * - ``make spares-paths``
     - the 2.1 top's store paths at the slow corner
   * - ``make spares-metal-fix``
     - the metal-fix trial on a copy of the routed top, with sign-off's
       frozen and layout checks
   * - ``make check-spares-case``
     - the spare check on three bad layouts, where it must fail

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 28 14

   * - Target
     - Specification
     - Release 2.0
     - Release 2.1
     - From
   * - Setup slack, slow corner (func)
     - met
     - lane +0.975, top +0.722 ns
     - lane +0.972, top +0.282 ns
     - sign-off, slack
   * - Hold slack, fast corner
     - at least +0.05 ns (2.1 goal)
     - lane +0.071, top +0.016 ns
     - lane +0.105, top +0.106 ns
     - sign-off, slack and goals
   * - Flat timing, func (setup slow, hold fast)
     - met, hold at least +0.05 ns
     - +0.721 / +0.016 ns
     - +0.280 / +0.107 ns
     - ``make spares-checks``
   * - Worst SRAM read path, slow corner
     - met (budget +0.49 ns)
     - +0.796 ns
     - +0.467 ns
     - ``make spares-paths``
   * - Longest return path (bank 7 to lane 0), worst return, slow corner
     - met
     - +0.898 ns, +0.898 ns
     - +1.118 ns, +0.805 ns (bank 3 to lane 1)
     - ``make spares-paths``
   * - Store read latency, all 32 lane and bank pairs
     - at most 7 cycles
     - 7
     - 7, on the RTL, synthesized and routed netlists
     - ``make spares-checks``
   * - Store and lane throughput, lost dwords
     - 4, 1, 0
     - 4, 1, 0
     - 4, 1, 0
     - sign-off, bench
   * - Spare cells, lane / top
     - an island within 172 / 300 um of every register
     - none
     - 16 islands, 320 cells, 4,615.8 um2 / 26 islands and 8 high ties,
       528 cells, 7,558.8 um2; worst register 167.4 / 256.0 um
     - ``check-spares-lane``, ``check-spares-jammer``
   * - Lane netlist and spares with scan flops, of the fixed core
     - at most 62.0%
     - 61.38%
     - 61.90% (61.38% netlist, 0.52 point spares)
     - floorplan stage
   * - Free tracks per gcell beside the islands, least
     - at least 4 on every fix layer
     - lane 10.1, 7.6, 6.0; top 10.1, 4.2, 10.0, 4.1 at the 2.1 places
       (Metal2 to Metal4 or Metal5)
     - lane 10.2, 7.8, 6.2; top 10.7, 4.8, 9.8, 5.5
     - ``make spares-room``
   * - Outlines, ports, pins, pin order
     - as release 2.0
     -
     - unchanged against the routed 2.0 levels
     - sign-off, frozen
   * - Power, typical corner, sustained window
     - lane 25.5, top 133.0 mW
     - lane 23.78, top 131.1 mW
     - lane 24.04, top 132.55 mW
     - sign-off, power
   * - Static IR drop, lane + top
     - 3% per rail
     - VDD 0.111%, VSS 0.209%
     - VDD 0.127%, VSS 0.277%
     - ``check-ir``
   * - Mutants (all, control)
     - 85%, 70%
     - lane 28/30, 18/20, top 28/30, 19/20
     - lane 28/30, 18/20, top 28/30, 19/20
     - sign-off, mutants
   * - Coverage, lines and branches
     - 90%
     - 100%, 100% at both levels
     - 100%, 100% at both levels
     - sign-off, coverage
   * - Global route overflow, detailed route violations
     - 0
     - 0, 0 at both levels
     - lane 0, 0; top 3 overflowing gcell edges, 0 violations
     - layout flow
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean at both levels
     - sign-off

The metal-fix trial (``make spares-metal-fix``) set bit 0 of the revision
code and put a spare buffer into a net of the routed top. Sign-off's frozen,
routing, antenna, slack and electrical checks passed on it, ``base_layers``
with no change (``runs/pnr-spares-1.rst``).

Closed for release 2.1:

* the specification of the spare islands, the revision code, the hold
  margin, the routing room and the lane's utilization limit
* the review of the plan (*Design review*, section "Review of the
  metal-fix base") and the changes it asked for in the documents
* the revision patch and the 2.1 bench, with mutants and coverage at both
  levels
* both levels laid out and signed off, with their islands found and checked
  by the spare check
* the project's checks, the hand-off and CI of 2.1
* the metal-fix trial on the routed top
* the release run at 972974c, and ``make antenna-strict`` on the 2.1 GDS
  (run ``antenna-strict-4``, no item)

What stays open for release 2.1 is listed under `Open items and known
weaknesses`_.


Release 2.2
===========

Release 2.2 corrects the lane's table of Fibre Channel delimiters as a
metal-only fix of the routed 2.1 databases (*Link jammer specification*,
section "Release 2.2"), with ``REVISION`` at 32'h00000101. It is built from
the patches in ``eco/delimiters/``, which make applies after the 2.1 patches
to a copy in ``build/delimiters/src/``, and from the fix
``eco/delimiters/lane_fix.txt`` that ``flow/delimiters/lane_eco.tcl`` lays
into a copy of the routed 2.1 lane.

Release 2.2 is commit 8037667. Its release run, at 67bc360 and 8037667,
which change no build input, is recorded in
`runs/release-2.2.rst <../runs/release-2.2.rst>`__, and the layouts of its
fix in ``runs/delimiters-eco-1.rst`` (the released one is run K).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``make delimiters-bench-on-2.1``: the new case on the 2.1 RTL
     - BENCH FAIL, as it must, with 40 mismatch lines printed, among them
       the 2.1 lane closing a frame at the old EOFni form and rewriting its
       symbol 1, and the line left at positive disparity after an EOFdt
   * - ``make delimiters-bench-sim``: the 2.2 bench on the 2.2 RTL
     - all twelve runs pass, the fc run ending with the delimiter case
   * - The delimiter case and the fc run on the fixed lane's netlist and on
       the routed 2.2 top
     - BENCH PASS on both, four-state with the kit's cell models
   * - Equivalence of the fixed lane with the 2.2 synthesis and RTL
     - EQUIVALENT, and sign-off's equivalence and RTL checks pass
   * - ``make signoff``, all twelve configurations
     - SIGNOFF PASS for each, every check of the six releases passing, every
       hand-off read back, GDS of 1.0 to 2.1 byte for byte
   * - Sign-off of ``lane_delimiters``, whole run and ``--release``
     - SIGNOFF PASS: setup +0.534 ns, hold +0.105 ns, 24.145 mW (goal
       25.5), IR 0.057% and 0.189%, base layers, ports, pins, pin order and
       outline unchanged against 2.1
   * - Sign-off of ``jammer_delimiters``, whole run and ``--release``
     - SIGNOFF PASS: setup +0.282 ns, hold +0.106 ns, 132.96 mW (goal
       133.0), frozen against 2.1
   * - The project's checks on 2.2
     - 25 of 25: flat timing (setup +0.280 ns, hold +0.107 ns), IR (0.127%
       and 0.277%), latency, scan, the spare checks and their bad inputs,
       the mask comparison and its bad input
   * - ``make antenna-strict`` on both 2.2 levels
     - no item (31 rules each)
   * - Masks made again
     - Metal1 to Metal4 and Via1 to Via3 at both levels, no other layer

The fix takes 63 spare gates, 7 high ties and 11 cells that its cuts free
by the decoders (*Link jammer specification*, section "Release 2.2").

Errata of releases 1.0 to 2.1
-----------------------------

Every release from 1.0 to 2.1 has the wrong delimiter table of section
"Delimiter table" of the specification's 2.2 section. In FC mode:

* A SOFf frame (class F) and a SOFi1 frame are not seen as frames. Rules
  never match them and the lane passes them unchanged.
* An ordered set K28.5 D21.5 D22.0 D22.0 opens a frame. The dwords after it
  are taken as frame dwords until the next recognized EOF.
* A frame closed with EOFni (K28.5 D10.4 or D10.5, D21.6, D21.6) stays open,
  the frame tracker counts a frame error at the next SOF, and the idles
  after it are taken as frame dwords, where an XOR, DROP or substitution of
  that frame can land.
* A frame closed with EOFdt or EOFdti stays open in the same way. An EOFdt
  passes with its symbol 1 as received, which can leave the line at
  positive disparity.
* An ordered set {8'h8A, 8'h8A, D21.4 or D21.5, K28.5} closes a frame, and
  its symbol 1 is rewritten.
* A primitive rule that matches the ordered sets with 8'h58 or 8'h57 in
  bytes 2 and 3 and 8'hB5 in byte 1 matches them there. In release 2.2
  these are SOFf and SOFi1, which no primitive rule matches.

SAS and SATA modes are not affected.

Release 2.3
===========

Release 2.3 mends four defects that the lane's RTL has in every earlier
release: the FC CRC bit order, the hit event of primitives that a rule
leaves unchanged, the FIFO high-water mark, and the CRC of a frame that
lost a held dword (*Link jammer specification*, section "Release 2.3"). A
metal-only fix could not carry the FC CRC, so both levels are laid out again
with the islands and flow of release 2.1. ``REVISION`` reads 32'h00000200.
It is built from the patches in ``eco/fixes/``, which make applies after
the 2.2 patches to a copy in ``build/fixes/src/``, and signed off with
``signoff/lane_fixes.toml`` and ``signoff/jammer_fixes.toml``, whose
``[frozen]`` tables keep the ports, pins, pin order and outline of the
routed 2.0 levels. Its layout takes four changes to the 2.1 flow
(*Link jammer specification*, section "Release 2.3", "Layout"). The runs
are recorded in `runs/release-2.3.rst <../runs/release-2.3.rst>`__,
`runs/fixes-1.rst <../runs/fixes-1.rst>`__ and
`runs/fixes-2.rst <../runs/fixes-2.rst>`__.

Release 2.3 was signed off in run V at cc1ee53 and b8848b1, whose build
inputs are the same.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``make fixes-bench-on-2.2``: the four new cases on the 2.2 RTL
     - each fails, as it must, with its own tagged lines; ``make
       fixes-bench-on-2.2-case`` shows the check failing on the 2.3 RTL
   * - ``make fixes-bench-sim``: the 2.3 bench on the 2.3 RTL
     - all twelve runs pass
   * - Sign-off of ``lane_fixes``, whole run (cc1ee53)
     - SIGNOFF PASS: setup +0.938 ns, hold +0.090 ns, 24.013 mW (goal
       25.5), IR 0.054% and 0.150%, mutants 28 of 30 and 18 of 20, coverage
       100%, ports, pins, pin order and outline unchanged against 2.0
   * - Sign-off of ``jammer_fixes``, whole run (b8848b1)
     - SIGNOFF PASS: setup +0.096 ns, hold +0.102 ns, 132.79 mW (goal
       133.0), IR 0.084% and 0.072%, frozen against 2.0
   * - ``signoff run --release`` of both levels (b8848b1)
     - SIGNOFF PASS at both levels, 30 and 32 checks passed
   * - The project's checks on 2.3 (cc1ee53 and b8848b1)
     - 19 of 19: flat timing (setup +0.093 ns, hold +0.103 ns), IR (0.138%
       and 0.222%), latency (7 cycles), scan, floorplan (placed lane 63.9%),
       spare cells (worst register 168.8 um from an island in the lane,
       283.4 um in the top) and the new cases
   * - ``make handoff``
     - views of both levels written and read back
   * - ``make antenna-strict`` on both 2.3 levels (cc1ee53)
     - no item (31 rules each)


Errata of releases 1.0 to 2.2
-----------------------------

Every release from 1.0 to 2.2 has the four defects that release 2.3 mends
(*Link jammer specification*, section "Release 2.3"):

* FC CRC. The lane feeds each FC dword to its CRC register bit 31 first and
  sends the complemented register unreversed, as for SAS, where FC-FS feeds
  each byte bit 0 first. Every good FC frame raises the frame-error event
  and sets the lane's error bit in ``IRQ_STATUS``, and every frame whose CRC
  the lane forms in FC mode (a substituted body, or XOR with the ``crc``
  bit) leaves with a CRC that the far end rejects. For the dwords of the
  example in section "CRC" the lane takes 32'h81511643 as the good CRC.
  With dword 1 corrupted by mask 32'h000000FF it sends 32'h9347C029, where
  FC-FS gives 32'h5857D692. SAS and SATA CRCs are right.
* Event 1 does not pulse for a primitive that a rule with action PASS,
  BODY or codes 5 to 7 matches. The primitive leaves unchanged, as it must.
* The high-water mark in lane ``STATUS`` follows the FIFO level one cycle
  late, so a read during a rise can show it one below the level (for
  example 32'h00000708), and in the cycle after ``CLEAR`` it reads 0 with
  the level above 0. The mark after the rise is right.
* A held SATA dword that is lost (outside the input limits of section
  "Recomputed CRC behind a run") leaves its frame with a CRC recomputed over
  the emitted dwords and the lost one, where the specification gives the
  received CRC, and event 7 does not pulse.

Release 2.4
===========

Release 2.4 mends the lane's SAS byte order, which every earlier release
has wrong: in SAS mode the descrambler and the rescrambler apply the byte
reverse of the scrambler value, both CRC registers take each dword
byte-reversed, and the CRC dword leaves as the byte reverse of the
complemented register (*Link jammer specification*, section "Release
2.4"). The spares cannot carry the 160 selects, so both levels are laid out
again with the 2.3 flow, two settings of their own and a wider search in
the top's register pull. ``REVISION`` reads
32'h00000300. It is built from the patches in ``eco/sasorder/``, which make
applies after the 2.3 patches to a copy in ``build/sasorder/src/``, and
signed off with ``signoff/lane_sasorder.toml`` and
``signoff/jammer_sasorder.toml``, whose ``[frozen]`` tables keep the ports,
pins, pin order and outline of the routed 2.0 levels. The runs are recorded
in `runs/release-2.4.rst <../runs/release-2.4.rst>`__ and
`runs/sasorder-1.rst <../runs/sasorder-1.rst>`__.

Release 2.4 was signed off in run W at 700cbc1 and 78294b6, whose build
inputs are the same.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``make sasorder-bench-on-2.3``: the new case on the 2.3 RTL
     - fails, as it must, with 69 tagged lines (the idle dword on the tap as
       32'h4FA4A44F, the header as 32'h4FA4A44E and on, no hit, the frame
       passed); ``make sasorder-bench-on-2.3-case`` shows the check failing
       on the 2.4 RTL
   * - ``make sasorder-bench-sim``: the 2.4 bench on the 2.4 RTL
     - all twelve runs pass
   * - Sign-off of ``lane_sasorder``, whole run (700cbc1)
     - SIGNOFF PASS: setup +0.959 ns, hold +0.114 ns, 23.875 mW (goal
       25.5), IR 0.052% and 0.234%, mutants 28 of 30 and 18 of 20, coverage
       100%, ports, pins, pin order and outline unchanged against 2.0
   * - Sign-off of ``jammer_sasorder``, whole run (700cbc1)
     - SIGNOFF PASS: setup +0.205 ns, hold +0.096 ns, 131.94 mW (goal
       133.0), IR 0.092% and 0.155%, frozen against 2.0
   * - ``signoff run --release`` of both levels (78294b6)
     - SIGNOFF PASS at both levels, 30 and 32 checks passed
   * - The project's checks on 2.4 (700cbc1)
     - 19 of 19: flat timing (setup +0.203 ns, hold +0.100 ns), IR (0.144%
       and 0.389%), latency (7 cycles), scan, floorplan (placed lane
       63.99%), spare cells (worst register 167.1 um from an island in the
       lane, 280.0 um in the top) and the new case
   * - ``make handoff``
     - views of both levels written and read back
   * - ``make antenna-strict`` on both 2.4 levels (700cbc1)
     - no item (31 rules each)

Errata of releases 1.0 to 2.3
-----------------------------

Every release from 1.0 to 2.3 takes SAS dwords in SATA's byte order
(*Link jammer specification*, section "Release 2.4"). In SAS mode the lane
XORs the received data with the scrambler value itself, where SAS applies
it to its own dword, the byte reverse of data. It feeds both CRC registers
with data[31] first and sends the complemented register unreversed. For the
SSP frame of section "Scrambling" the capture tap shows 32'h4FA4A44E,
32'h77959577, 32'hC94B4BC9, 32'h60818160, 32'h88C0C088 and 32'hA0A4A4A0
in place of 32'h00000001 and five zeros, and the first idle dword after
reset shows 32'h4FA4A44F in place of zero. A rule written with a real
frame's header values never matches, every good SAS frame raises the
frame-error event, and bodies and recomputed CRCs leave scrambled and
formed in an order that the far end cannot read. FC and SATA are right.

Open items and known weaknesses
===============================

``signoff/pending`` and ``tb/pending`` hold nothing. These points are open
or weak, and listed so that they are not lost:

* Release 2.4: the placed lane fills 63.99% of its rows, 0.01 point under
  the floorplan check's 64%, after its repair stage gives back 602 um2 on
  paths with 0.2 ns of setup slack to spare, so the lane is full. Its global
  route left 19 gcell edges one track each over their adjusted capacity, 9
  after repair, all with free tracks, and its tightest region at 115%;
  detailed routing finished clean.
* Release 2.4: before detailed routing the estimates time the top's clock
  tree later than the final extraction (3.085 against 2.734 ns at the slow
  corner for a register fourteen tree cells deep), so the clock tree and
  global route stages leave the output ports' hold to the ECO. The estimate
  itself was not corrected, and a stage that times ports against the tree
  before detailed routing meets the same (``runs/sasorder-1.rst``).
* Release 2.4: the top's hold slack at the fast corner is +0.096 ns, on an
  APB input, under the flow's 0.1 ns floor and above the 0.05 ns goal.
* Release 2.4: the sas_order case checks its scrambler against the six
  published example dwords and its CRC against the CRC-32 check value of
  "123456789", the residue and the model's own CRC; no published SAS CRC
  of the example frame was at hand. It runs on lane 0 alone, compares the
  fill dwords of the dropped frame with the model only, and leaves SAS
  dwords with some bytes of control characters to the random SAS traffic.
* The comment above the ending disparity in ``decode_8b10b`` names the last
  unbalanced sub-block, which leaves out 000111, 0011, 111000 and 1100; the
  logic follows IEEE 802.3, clause 36, as *Link jammer specification*,
  section "Decoding and encoding", gives it. The comment is left as it is,
  since the RTL of every release is built from that file.
* Release 2.3: the margins are thinner than in 2.1. The top keeps +0.096 ns
  of setup slack (2.1: +0.282 ns) and draws 132.79 mW, 0.21 mW under its
  goal; the lane keeps +0.090 ns of hold slack at the fast corner (2.1:
  +0.105 ns), its worst path a store response input. A later fix of the top
  that adds switching wire has little power to spend.
* Release 2.3: the top's global route read the descriptor table's long read
  wires at about half the capacitance of the final extraction, so that a
  path of +1.39 ns there missed by 0.305 ns after detailed routing; the ECO
  on the final extraction repaired it. The estimate itself was not
  corrected, and a later layout may meet the same (``runs/fixes-2.rst``).
* Release 2.3: the lane's global route left one gcell edge one track above
  its adjusted capacity, with free tracks on it, and its tightest region at
  118% of what detailed routing can fill (first 2.3 layout: 103%); detailed
  routing finished clean. The lane's netlist with islands fills 62.08%, for
  which the 2.3 floorplan stage stops at 62.2% instead of 62.0%, so the lane
  is full.
* Release 2.3: the top's placement moves a register that lies beyond 280 um
  from every island only at global placement; later stages moved the worst
  register to 283.4 um, under the 300 um of the specification. In two
  trials, placement blockages over the far points did not move the register
  that the placer put there, so none is used (``runs/fixes-2.rst``).
* Release 2.3: the fifo_mark case fails on the 2.2 RTL only in the reads
  that land just after a rise step (6 of about 40), the held_lost case
  counts event 7 rather than timing its pulse, and the prim_hit case sends
  primitives outside frames only.
* Release 2.2: each lane draws 0.103 mW more than in 2.1, all of it
  switching power on the wire from the data nets that the fix reads to its
  islands, and the top draws 132.96 mW against its goal of 133.0 mW, so a
  later fix has 0.04 mW of room at the top. Three freed cells that serve no
  gate still load the data nets that they read.
* Release 2.2: the two FIFO decoders' fixes reach islands 280 to 390 um
  away and leave +0.532 to +0.828 ns of setup slack, where 2.1 had +2.152 to
  +3.161 ns. The fix takes 63 of the lane's 192 logic spares and 11 freed
  cells, and islands r0c1 and r1c1 beside the classifier and the FIFO have
  two of their twelve usable gates left, so a later fix near the decoders
  has little room (review finding D18).
* Release 2.2: a store body that ends a frame early is closed with EOFn, so
  a frame received with EOFdt, EOFni or EOFdti leaves with a valid EOFn when
  its body is replaced by a shorter one (review finding D9). No bench case
  sends it.
* Release 2.2: class 4 frames are not opened, so their EOF does not count as
  the end of a frame, and the fill-word FIFO may delete the idles after one
  below the minimum of six (review finding D11), as in every release.
* Release 2.2: the bench case keeps the fill-word FIFO empty, so no fill
  word is inserted or deleted next to a new delimiter and the word class of
  the entry behind the FIFO's head is not simulated with the new codes
  (review finding D10, equivalence covers it). It has no lane reset in the
  middle of a SOFf frame and no primitive rule aimed at a new delimiter.
  Class 4 EOFs at random disparity are sent only inside frames.
* Release 2.2: the spare check tests a spare in use for a load, for
  floating inputs and for ties of its own island, not for whether each tie
  has the value that the fix meant (review finding D5), which equivalence
  covers. The revision bit's net is routed again whole in the top, not moved
  by a Via1 and a Metal2 jog alone.
* Release 2.2: the reference model restarts its count of six ordered sets
  after a recognized EOF outside a frame, where the lane counts only EOFs
  inside a frame. The bench does not reach the difference.
* Release 2.2: ``lane_fix.txt`` names nets of the routed 2.1 netlist, which
  synthesis named, so the fix holds for this base alone.

* Release 2.1: a revision bit changes with a Via1 moved and a 1.92 um
  Metal2 jog, not with Metal1 and vias alone, since the rail spacing leaves
  no Metal1 path from the high tie's output to the bit's Via1 (review finding
  S5). The trial rerouted the bit's whole net.
* Release 2.1: the trial of 2.1 fixed the top alone and used no spare flop.
  Release 2.2 gives the flow for a fix inside the lane (review finding S4),
  which uses no spare flop either.
* Release 2.1: ``apb_clk`` has ungated leaves only beside the APB slave, so a
  new ``apb_clk`` flop comes from island n4 (63 um) or n3 (324 um).
* Release 2.1: eight of the top's islands (n0, n1, n2, n5, n6, n7, x0, x7)
  have no register within 300 um, since the grid was laid out before
  placement.
* Release 2.1: the top's setup slack fell from +0.722 to +0.282 ns (the
  descriptor table's read port 0) and its SRAM read path from +0.796 to
  +0.467 ns, when the top was placed for wire length. A fix on those paths
  has little room. Timing-driven placement of the 2.1 netlist overflowed
  the route, and why synthesis against the 2.1 lane's view led it there is
  not understood beyond ``runs/pnr-spares-1.rst``.
* Release 2.1: the top's power is 132.55 mW against its 133.0 mW goal,
  with 1,538 hold buffers from its ECO.
* Release 2.1: the top's global route ends with 3 overflowing gcell edges
  beside islands x3, x4 and s6, which detailed routing clears, and its ECO
  reroutes 3,084 nets without the islands' held-back boxes.
* Release 2.1: the room measure counts wire along a layer's direction only,
  so its Metal2 figure overstates the room where pins are reached on
  Metal2.
* Release 2.1: a spare flop taken into use stays off the scan chains and is
  not tested by scan. The base's spare check and the 2.1 bench expect METAL
  at 0, so a fix that sets the code must change both.
* Release 2.1: not run for the release: metal density, the kit's extra DRC
  rules under the release bars, flat timing at the typical corner.
* Release 2.0: the top's hold slack at the fast corner is +0.016 ns, on a
  scan hop inside the descriptor table, against +0.064 ns in release 1.2.
  It passes, with little margin for a chip-level clock.
* Release 2.0: the reset runs cut store writes above and below word 4,095,
  but no cut register write (review finding M9), so a lost ``apb_paddr[16]``
  in a write cut by a reset is covered only by the decode cases of the
  ``apb`` run.
* Release 2.0: the 58% target belongs to the RTL freeze netlist
  (``check-utilization``, 57.90%). The 2.0 lane netlist fills 61.38% of the
  core and is held only by its floorplan stage's 62.0% limit (review
  finding M12).
* Release 2.0: its global route keeps no track in reserve on any layer
  (``flow/store64/jammer_groute.tcl``), where the 1.x top held 5% to 10% back
  on three layers. Detailed routing finished with no violation.
* Release 2.0: a 1.x driver does not work on it, since the register ranges
  moved, and ``ID`` cannot tell the two maps apart from software alone
  (*Link jammer specification*, section "Address map of release 2.0").
* Release 2.0: the hole checks of the bench compare a fixed list of words
  that a wrong decode of ``apb_paddr[16:15]`` could reach; a stray write
  elsewhere would show only later. No mutant of sign-off's draw landed on a
  line that 2.0 changed, so the new cases rest on faults put in by hand on
  a scratch copy (store row bits, descriptor bit 29, decode of 0x10100 and
  of the top registers, a performed hole write, a 12-bit body wrap), each of
  which failed the runs.
* Release 1.2: the locked testbench does not see the length of the lane's
  delay line. With rings of 19 and 21 entries in place of 20, all twelve runs
  pass. Only the delay ring proof (``make check-delay-ring``) covers it, and
  only with ``scan_en`` at 0.
* Release 1.2: mutants on the ring that change only idle data, or that the
  open gates mend in reset (a lost reset of a valid bit, the scan enable of
  a gate held at 0), cannot be caught by the locked testbench. None was drawn
  by sign-off's mutant check, whose four survivors are those of release 1.1
  (`runs/mutants-2.rst <../runs/mutants-2.rst>`__).
* Release 1.2: the lane's floorplan stage takes the released floorplan and
  so does not apply the 58.5% margin of the released stage. The 1.2 netlist
  fills 61.22% of the core. The routed top's own power rose from 29.0 to
  29.6 mW, mostly in its clock tree (3.19 to 3.70 mW), since it was routed
  again.
* Sign-off's bench figure ``read_latency_cycles`` is not a measurement: it is
  7 when no dword underran at the pins. Sign-off's design check refuses a
  bench that binds inside the design, so the measured latency comes from
  ``make bench-latency`` with a probe beside the bench, and not from
  sign-off's own run. The measured worst case is 7 cycles.
* Release 1.0's bench does not count a frame without an EOF as a frame
  error, and no case sends a primitive rule that replaces a primitive inside
  a frame. The release 1.1 bench in the patch models and sends both
  (`runs/bench-3.rst <../runs/bench-3.rst>`__); on the released RTL they
  pass, so no design defect was found.
* Mutants that no input of the bench separates, or that need a model that
  times the primitive loader, are listed with their reasons in
  `runs/mutants-2.rst <../runs/mutants-2.rst>`__. The APB ready mutant still
  survives. It changes an outcome only when a store access cut by an APB
  reset waits 5 cycles or more at its bank, and this RTL's primitive loader
  reads at least 10 cycles apart, so four substituting lanes hold a bank for
  4 cycles at most. The specification's own wait bound (16 cycles) does not
  rule the case out.
* In release 1.0 an XOR frame with the ``crc`` bit whose EOF leaves more than
  8 cycles after its CRC dword keeps the received CRC, and the lane reports
  it on event 7. Release 1.1 closes this for SATA. SAS keeps it, because its
  primitives inside a frame each count.
* Release 1.1: a held dword whose run ends before it can leave (outside the
  input limits that the specification states) is lost. From release 2.3 its
  frame keeps the received CRC dword and event 7 pulses at the EOF, and the
  2.3 bench sends one such frame. A frame aborted by SYNC leaves its held
  dword before the SYNC.
* Release 1.1: the lane's ECO classifies registers by random patterns and a
  list read from the patch, and only equivalence finds a register that both
  miss. Changed cones are copied whole. New loads on a buffer tree without a
  net that has room go on its root. Antennas on the new wires are checked
  and not repaired (none were found). Of the cone script's stops, only the
  two on the list of changed registers have bad-input cases (``make
  check-cases``); those on new ports, new clock gates and changed clocks
  have none.
* The top's own logic is about 20,400 cells against the plan's 11,000. The
  specification gives the corrected size and its cause.
* The flow's final report leaves ``scan_en`` free and so times it into the
  lanes at the functional period (+1.286 ns at the slow corner), a path that
  sign-off holds constant in ``func`` and times at 40 ns in ``shift``.
* At the fast corner the flow reads the capture outputs 79 ps worse than
  sign-off (+3.771 against +3.850 ns). The flow loads both corners in one
  session, and its port delays take the clock arrival that the constraints
  find when they are read, where sign-off times one corner at a time.
* Figures at the bank pins rest on the SRAM's abstract and on its fast view
  at -55 C (see *Integration notes*, section "Estimates").
* Sign-off checked no metal density at either level (its note: "density was
  not checked"), so density and fill are left to the chip. DRC and LVS take
  the SRAM as the kit's black box, and the top takes each lane as a black box
  that its own run passed. The release runs leave out the kit's extra DRC
  rules, as sign-off does for a release of over 10,000 cells; the whole runs
  of ``make signoff`` ran them and passed.
* The project's port-register skew check repeats what sign-off's clock check
  measures on the routed level; it is kept for the placed stage, where
  sign-off does not look.
