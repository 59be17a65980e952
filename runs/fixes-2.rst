===================================================
Release 2.3, second layout: power, placement, reach
===================================================

The first 2.3 layout (runs at bf8f60f, ae5ee38 and 502f3b3, in
``fixes-1.rst`` and ``release-2.3.rst``) left three misses: the top drew
133.13 mW against its goal of 133.0 mW, the placed lane filled 64.1% of its
rows against the floorplan check's 64%, and one register of the top stood
303.6 um from the nearest island against 300 um. On 2026-12-26 the RTL and
the constraints were kept, and the layout flow of release 2.3 was changed at
cc1ee53. This record gives the trials behind that change, each in a working
copy with four or eight threads. The lane's chain to its views takes about
90 s and the top's about 3 minutes, so each trial ran to the routed level
and, for power, to sign-off's power check alone (``signoff run --only
power``, 3 to 4 minutes). The figures of the release run are in
``release-2.3.rst``.

Lane
====

Where the lane's area and power came from
-----------------------------------------

The lane's placement stage places for timing. Its log shows that the placer
kept the buffers and sizes that it tried on the way::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 48593.262 um^2 (+8.02%)
    [INFO GPL-1013] Total timing-driven delta area: 46544.80 (+7.68%)

The placed netlist had 4,609 cells named ``rebuffer*`` and 572,597 um2 of
cells, against 459,346 um2 at the floorplan with islands and about 94,000
um2 more for the scan flops that replace its flops before placement (the
placer also drops buffers of the netlist, so its own figure is the larger).
The repair stage then found no setup miss (worst slack +0.545 ns before,
+1.017 ns after) and still removed 954 buffers,
inserted 494 and resized 926 cells, 683 of them up. The placed lane filled
64.1% of its rows by the floorplan check. In sign-off's power run of the
first 2.3 lane, ``sg13g2_buf_1`` cells drew 0.936 mW and 48
``sg13g2_sdfrbpq_2`` 0.426 mW (2.1: 16, 0.118 mW).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Lane flow
     - Placed utilization
     - Final setup / hold (ns)
     - Lane power
     - Kept
   * - As at 502f3b3
     - 64.1%
     - +0.814 / +0.110
     - 24.153 mW
     - no
   * - ``repair_timing -recover_power 100`` after the placement repair
     - 574,650 um2 of cells (575,782 before)
     - +0.949 / +0.113
     - 24.196 mW
     - no: power rose, 291 ECO cells against 241
   * - ``repair_timing -setup -few_cells`` in the placement repair
     - 64.4%
     - +0.929 / +0.112
     - not measured
     - no: more area
   * - The placer keeps none of its trial buffers and sizes
       (``-keep_resize_below_overflow 0``, ``PLACE_REPAIR=0``)
     - 63.9%
     - +0.852 / +0.090
     - 24.013 mW
     - yes

With none kept, the repair stage buffers the placed netlist itself: its
``repair_design`` found 15 slew, 250 fanout and 44 capacitance misses and
inserted 2,827 buffers in 902 nets, and its setup repair removed 1,891,
inserted 1,351 and sized 3,296 cells, 3,153 of them down. The placed cells
take 569,722 um2, 63.9% of the rows. The clock tree stage then read +0.846 ns
and +0.050 ns of hold at fast; the ECO added 173 cells and resized 27, and the
final timing read +0.852 ns of setup and +0.090 ns of hold at fast, above the
specification's +0.05 ns.

The kept lane's global route used 44.73% of the routing resources (first
layout: 43.95%). One gcell edge ended one track above its adjusted capacity,
with free tracks on it, and the tightest region held 118% of what detailed
routing can fill, with 3.5% of the die above 100% (first layout: 103% and
0.1%). Detailed routing finished with no violation.

The lane's views moved with it. At the fast corner the hold arcs of the
store response inputs rose by up to 0.102 ns (``desc_rsp_data[19]``, 0.303
to 0.405 ns) and those of the PHY inputs fell by up to 0.122 ns
(``phy_rx_data[10]``, 0.416 to 0.294 ns); the outputs' clock to output moved
by at most 0.013 ns. The top's netlist is synthesized against the lane's slow
view, so the top changed with it.

Top
===

Registers beyond the islands' reach
-----------------------------------

The first 2.3 top placed ``u_apb_slave.apb_prdata[1]`` at (1718.40, 2061.99)
um, in the channel between banks 5 and 6, whose middle lies about 322 um from
every island. Two trials put placement blockages over the points farther than
280 um from every island's middle before global placement (449 boxes in
columns of 10 um, 266,799 um2, most over the banks), once soft and once
hard, and took them away after it. In both the register was placed where it
was without them, at (1706.04, 2064.38) um, so the placer's handling of such
blockages was not examined further. The placement stage now moves every
register that global placement leaves farther than 280 um from every
island's middle to the nearest point within it, on a 2 um grid within 100 um
and off the blocks and hard blockages (the soft blockages over the channels
count as free), and the next legalization puts it on a site. On the first
2.3 lane's views it moved that register 20.9 um. On the kept lane's views no
register was beyond 280 um after global placement, and the worst register of
the routed top stands 283.4 um from island n3 (``checks/spares.tcl`` in the
working build).

Output ports' hold
------------------

The first 2.3 top's output ports to the PHY and the trace taps were timed
for hold at its global route stage 0.017 ns short before any margin, where
the final extraction read them about 0.09 ns above zero before their delay
cells; the stage resized 504 cells, and 303 port buffers ended as
``sg13g2_dlygate4sd3_1``. With hold on the outputs left to the ECO (a
``-hold`` false path to the outputs in the clock tree and global route
stages only), the top drew 133.05 mW, and its final setup fell to +0.145 ns.
It was not kept, since the lane's change covers the power goal alone.

The top behind the kept lane
----------------------------

Behind the kept lane the top's global route read +0.637 ns of setup, and the
final extraction of its detailed route -0.305 ns, on the descriptor table's
read paths. On one of them (``g_port[0].index[1]`` to
``desc_rdata[16]``) the estimate of the global routes gave +1.39 ns: its
four long nets read 0.06, 0.09, 0.04 and 0.18 pF there and 0.10, 0.17, 0.08
and 0.26 pF on the final extraction. The 2.1 flow's ECO repairs setup only
where limits or hold already call for a repair, then to zero by the router's
own extraction:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Top ECO
     - Cells added
     - Final setup / hold (ns)
     - Top's own power
   * - As in 2.1 (``repair_timing -setup -hold``, then hold to the 0.1 ns
       floor)
     - 1,322
     - -0.059 / +0.118
     - 36.911 mW
   * - As in 2.1, with the global route's setup repair aiming at +0.3 ns
     - 1,316
     - -0.006 / +0.108
     - not measured
   * - Setup repaired to +0.1 ns, clock tree kept (``-skip_last_gasp``)
     - 1,319
     - +0.117 / +0.118
     - not measured
   * - As above, and hold cells only at ends under the floor
       (``-hold_missed_only``)
     - 15, and 36 resized
     - +0.093 / +0.103
     - 36.737 mW

The global route's own repair did not act on a margin that its estimate
already met (+0.588 ns with the margin), and the detailed route then read
-0.575 ns. In the first two rows the hold repair found 10 ends under the
floor and padded 1,313 ends that met it narrowly. The last row is kept
(``ECO_SETUP_MARGIN=0.1``, ``ECO_HOLD_MISSED_ONLY=1``), with a second ECO
round on the final extraction of the first round's routes, which on this top
found nothing to repair and kept the database. By sign-off's power run of
this top, its own cells and banks draw 36.737 mW, which with four lanes of
24.013 mW gives 132.79 mW (goal 133.0 mW); the top's run there stopped for
want of the lane's report, so the sum is taken by hand here.

What was left as it was
=======================

* The flows of releases 1.0 to 2.2 run as before: each change is taken only
  where release 2.3's flow sets ``PLACE_REPAIR``, ``ISLAND_REACH``,
  ``ECO_SETUP_MARGIN`` or ``ECO_HOLD_MISSED_ONLY``.
* The lane's ECO keeps its 2.1 form, and the top's clock tree and global
  route stages keep theirs.
