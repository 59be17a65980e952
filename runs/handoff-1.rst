Hand-off views, first run
=========================

``make handoff THREADS=4`` was run at commit 16927b9 on a copy of the routed
build of both levels, the top after its ECO stage. That build predates the
RTL of commit 3083284 (``lane_output.sv`` and ``lane_tx.sv`` differ from its
synthesis stamp), so make was given ``-o build/lane/synth.v -o
build/jammer/synth.v`` to keep it from synthesizing and laying out both
levels again. The per-corner parasitics were not yet written by the flow. The
nominal ``final.spef`` of each level stood in under the three corner names,
so the slow and fast views and slacks below carry nominal RC, not sign-off's
scaled RC. The whole target took 66 s.

What the target wrote
---------------------

``build/handoff/`` holds 33 files: for each level the GDS, LEF, netlist, pin
order, three Liberty views, three SPEF files and six SDC files, then
``partition_slack.txt`` and ``manifest.txt``. The lane's Liberty views were
written again from the routed lane and came out identical to those under
``build/lane/views``. The lane's LEF is that abstract itself.

The manifest says plainly that no sign-off report lies under
``build/signoff`` for either level, so no sign-off run has passed on these
files. Pointed at the reports of the build's own sign-off runs, it says
that they passed on the same routed DEF but on another merge of the GDS.
Make merged both GDS files again, because ``scripts/gds_merge.py`` is newer
in the checkout than the copied GDS, and a merge writes its time into the
GDS header.

Read-back
---------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - View
     - ``lane``
     - ``jammer``
   * - LEF
     - 830.40 x 1,073.52 um, 119 south and 245 north pins on Metal2, supply
       pins on Metal5 (and Metal1), obstructions on Metal1 to Metal4
     - 3,461.28 x 2,305.80 um, 476 south and 114 north pins on Metal2,
       183 shapes each of ``VDD`` and ``VSS`` on TopMetal2 only,
       obstructions on Metal1 to TopMetal2, none over a supply pin
   * - GDS
     - 63 cells, top cell ``lane``, extent within 0.24 um of the outline
     - 230 cells, top cell ``jammer``, 8 SRAM cells empty as in the kit's
       own GDS, extent within 0.63 um of the outline
   * - netlist
     - 22,848 instances, 6,301 scan flops, none without a view
     - 32,452 instances, 4,979 scan flops, none without a view
   * - SPEF, each corner
     - 0 drivers without parasitics
     - 0 drivers without parasitics
   * - SDC against sign-off's constraints, largest port slack difference
     - -0.046 ns (slow), -0.030 ns (typical), -0.032 ns (fast)
     - -0.090 ns (slow), -0.069 ns (typical), -0.052 ns (fast)

The router has no GDS reader, so the GDS was read back in KLayout.

Liberty arcs against the layout
-------------------------------

The first comparison of the top's slow view failed at its two reset pins.

::

    handoff: jammer_slow.lib against the layout: apb_rst_n setup differs by 0.413 ns (9.057 against 8.644), limit 0.400 ns
    handoff: jammer_slow.lib against the layout: core_rst_n setup differs by 1.655 ns (10.303 against 8.648), limit 0.188 ns

The constraints bound each reset at 9.0 ns from its pin without clock
latency. The view cannot carry that exception, so its recovery arc held the
clock tree's latency and was optimistic by about the latency itself. The
view's constraints now leave out the exceptions that start at ports alone,
so that the view and the layout both time the resets as recovery and removal
against their clocks. The view gained removal arcs at the reset pins.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``lane``
     - ``jammer`` before
     - ``jammer`` after
   * - slow
     - -0.002 ns
     - +1.655 ns (failed)
     - -0.005 ns
   * - typical
     - -0.001 ns
     - not run
     - -0.003 ns
   * - fast
     - -0.001 ns
     - not run
     - -0.003 ns

The limit is 2% of the port's clock period, 0.188 ns on ``core_clk`` and
0.400 ns on ``apb_clk``.

Other findings
--------------

The top's routed database marks 1,222 Metal1 rail ends at the block's edges
as supply pins. The abstract leaves them out, so that the chip connects only
to the TopMetal2 straps. The lane's abstract keeps its Metal1 supply shapes
beside the Metal5 pins.

The lane's constraints budget ``rst_n`` at 4.0 ns and the scan ports at
7.0 ns, where the specification's table of lane port budgets gives 7.0 ns and
20 ns. The flat slack holds with the constraints' figures.

``make handoff-cases`` built eight bad inputs and every check failed on its
own: a missing pin and a covered supply strap in the LEF, an empty lane in
the GDS, an arc 0.5 ns slower in the Liberty (0.525 ns over at
``apb_pready``), an unknown cell in the netlist, a net without parasitics,
a missing output delay and constraints that source the sign-off helper.

Not run
-------

``make signoff`` and the project's checks were not run, apart from
``make check-crossings`` (0 crossings). No chip-level router or timer has
read the views, and the flat figures in *Integration notes*, section
"Partition budgets", come from this build with nominal RC at every corner.
They will be refreshed from the release run, with the flow's per-corner
parasitics.
