=====================================
Layout of release 2.1, first runs
=====================================

The first layouts of release 2.1 were run on 2026-12-25 with four threads,
on the flow that commit 66c55f5 holds (the last of these runs used exactly
its files). They decided three things: how the lane keeps its hold margin,
how the top is placed, and how much room is held back beside the islands.

Lane
====

Both floorplan runs placed the 16 islands on their grid and stopped at
nothing::

    spares: 16 islands, 320 cells, 4615.8 um2
    spares: farthest core point from an island's middle 169.7 um
    lane outline: cell area 551832 um2 with scan flops and 4616 um2 of spares, 61.90% of the core (limit 62.0%)

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Lane run
     - Global route overflow
     - Final setup, slow (ns)
     - Final hold, fast (ns)
     - Decision
   * - released hold margin 0.05 ns, 0.8 / 0.4 / 0.4 of Metal2 to Metal4
       held back beside the islands
     - 237
     - +0.972
     - +0.047
     - hold under the 2.1 margin, route overflowed
   * - hold margin 0.1 ns, 0.3 of Metal3 and Metal4 held back
     - 163
     - +0.908
     - +0.079
     - route overflowed
   * - hold margin 0.1 ns, nothing held back
     - 0
     - +0.905
     - +0.076
     - the top synthesized against this view placed badly (below)
   * - released margins, ECO on the final extraction with a floor of
       0.07 ns
     - 0
     - +0.960
     - +0.105
     - kept

The worst hold paths of the lane are port paths, the PHY inputs into
``u_rx.input_word`` at +0.047 ns. The released flow repairs hold to 0.05 ns
on the router's estimate, which the final extraction cut by up to 0.05 ns.
The kept run times the routed lane with the final extraction's SPEF in a new
ECO stage and repairs hold to 0.07 ns::

    lane eco before: setup 0.960 hold 0.199 ns at slow, setup 1.674 hold 0.048 ns at fast
    lane eco: 514 cells added, 36 resized, 0 removed, 0 unchanged cells moved
    lane eco detailed route: 0 violations
    lane final: setup 0.960 hold 0.352 ns at slow, setup 1.673 hold 0.105 ns at fast, setup TNS 0.000 ns

Sign-off's whole run of ``lane_spares`` on that layout passed every check
but ``record``, since ``runs/signoff.csv`` had no row for it yet: setup
+0.972 ns, hold +0.1047 ns, power 24.04 mW.

Top
===

The first top run placed for timing, as releases 1.0 to 2.0 did. Its placed
worst slack was -0.964 ns (2.0: -0.062 ns), on the store return path into
lane 1's ``st_rsp_data`` pins, its wire length was 5.81 m against 4.71 m in
2.0, and the global route overflowed and failed::

    [WARNING GRT-1285] 1588 nets must cross the edge of the area from (0.0, 0.0) to (3461.3, 1684.8) um, but at these settings the router counts 1278 tracks across it
    Total          4158058       1122564           27.00%             3 /  5 / 14641

A quarter of the event counters and their read logic had moved from the
lane-side strip into the crossbar strip, so their nets crossed the lower
bank row. Placement alone was then run on the same floorplan to find the
cause:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Placement run
     - HPWL (m)
     - Verdict
   * - 2.0 netlist, 2.0 lane views (the 2.0 top)
     - 4.71
     - reference
   * - 2.0 netlist, 2.1 lane views, no islands
     - 4.71
     - lane views and islands are not the cause
   * - 2.1 netlist, 2.1 lane views, no islands
     - 5.49
     - the netlist is
   * - 2.1 RTL synthesized against the 2.0 lane view, no islands
     - 4.47
     - synthesis against the 2.1 view gives the bad netlist
   * - 2.1 netlist against the kept lane's views
     - 5.32
     - the kept lane does not mend it
   * - the same, counters fenced to the lane-side strip
     - 8.78
     - worse
   * - the same, routability-driven as well
     - 5.32
     - no change
   * - the same, placed for wire length alone
     - 4.36
     - kept

The 2.1 lane's slow view asks 0.1 to 0.2 ns more setup at every input than
the 2.0 view (0.22 ns on average at ``st_rsp_data``), since its layout is new.
Synthesized against it, the top's netlist leaves the return path short on
the placement estimate, and the timing-driven placer's net weights pulled
the counters' read logic toward the crossbar. The top is now placed for wire
length alone (``flow/spares/jammer_place.tcl``), and the clock tree and
global route stages repair timing as before::

    jammer placed: worst slack 0.251 ns, TNS 0.000 ns at the slow corner
    jammer clock tree: setup 0.218 hold 0.282 ns at slow, setup 3.778 hold 0.100 ns at fast
    jammer global route: setup 0.513 hold 0.262 ns at slow, setup 3.713 hold 0.100 ns at fast
    Total          4071500        774237           19.02%             1 /  2 /  3
    jammer detailed route: 0 violations
    jammer eco before: setup 0.291 hold 0.240 ns at slow, setup 3.723 hold 0.062 ns at fast
    jammer eco: 1538 cells added, 142 resized, 0 removed, 0 unchanged cells moved
    jammer final: setup 0.280 hold 0.370 ns at slow, setup 3.723 hold 0.107 ns at fast, setup TNS 0.000 ns

The ECO stage timed the routed top at +0.062 ns of hold where the router's
own extraction would have given more, and repaired it to the 0.1 ns floor
with 1,538 hold buffers. The setup slack of the top falls from +0.722 ns
(2.0) to +0.280 ns, on the store return path.

Room beside the top's islands
=============================

The kept run holds back 0.4 of Metal2 to Metal4 within 20 um of every island
and ends its global route with 3 overflowing gcell edges, one each on
Metal2, Metal3 and Metal4, at the east edges of the held-back boxes of
crossbar islands x3 and x4, where the store buses cross the strip. Detailed
routing cleared them. The same global route from the kept clock tree
database with other shares gave 40 (0.2), 19 (0.3) and 1 (0.5) overflows,
and 13 with the boxes widened to whole gcells, so the overflow follows no
trend that a share can remove, and 0.4 was kept. The 3 overflows are listed
as open.

Measured on the routed layouts (``scripts/island_room.py``), the least free
tracks per gcell beside an island are 10.7, 4.8, 9.8 and 5.5 on Metal2 to
Metal5 in the top and 10.2, 7.8 and 6.2 on Metal2 to Metal4 in the lane,
against the specification's 4.

Metal-fix trial
===============

``make spares-metal-fix`` on this top set bit 0 of the revision code and
put ``spare_s4_11_buf_4`` into ``u_irq_ctrl.control_rdata[0]``, 159.5 um
from the buffer's load::

    metal fix: revision bit 0, net _11792_ from u_irq_ctrl.u_revision.g_bit\[0\].u_low to spare_rev_00_tiehi
    metal fix: detailed route, 0 violations
    metal fix: 0 cells added, removed, resized or moved

Sign-off's ``--only frozen,routing,antenna,slack,electrical`` on the result
passed all five, ``base_layers`` with 0 changes, setup +0.282 ns and hold
+0.106 ns. Its frozen figures count one cell added, one removed and 6 nets
routed again, although both DEFs list the same cells, masters and places,
so the two cells are counted from their connections (the low tie left open
and the high tie taken into use). Equivalence was not run, because the fix changes what
``REVISION`` reads.
