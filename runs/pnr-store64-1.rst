Release 2.0 top, floorplan trial
================================

Before any 2.0 RTL, the 2.0 top floorplan (``flow/store64/jammer_floorplan.tcl``)
was tried on 2026-12-24 with the release 1.0 top netlist, whose eight bank
instances were given the 1024x64 master with the tenth address bit tied low,
and with the 1.2 lane's views. Every later stage ran the released top's
script, with ``THREADS=4``. Five runs decided the floorplan, placement and
global route settings of the 2.0 top. Two of them were rejected.

Floorplan
---------

The floorplan script finds the banks by query, as the one block master other
than the lane, and derives the strips from its height with the released
arithmetic::

    jammer banks: 8 of RM_IHPSG13_1P_1024x64_c2_bm_bist, 784.48 x 336.46 um
    jammer strips: port 26.46, lanes 34.02-1107.54, lane side 249.50, lower banks at 1357.04, crossbar 234.60, upper banks at 1928.10, north 41.24 um
    jammer rows: 1990625 um2, cell area 471773 um2 with scan flops, 23.7% of the rows
    jammer pins: 590 released pins placed as in build/power/jammer/final.def

The floorplan check (``scripts/check_floorplan.tcl`` with ``RELEASED_DEF``)
passed on the placed trial: all 590 released pins keep their layer, shape
and place, and the south pins their order.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - Run
     - Change
     - Result
     - Decision
   * - t1
     - released placement (density 0.6) and global-route adjustments
       (0.05, 0.1, 0.0, 0.1 on Metal2 to Metal5)
     - placed -1.787 ns (a chain of repair buffers from
       ``u_store_port.g_bank[4].hit[2]`` to lane 2's ``st_rsp_data``; the
       same path class read -0.729 ns at placement in 1.2 and met after the
       tree), SRAM read path +0.66 ns with ideal clocks; after the tree
       +0.597 / +0.100 ns; after global route +0.647 ns setup, +0.098 ns
       hold, 534 tracks of overflow
     - the overflow is east-west, in the lane-side strip over lane 2's
       north pins (x 2,200 to 2,600 um, y 1,100 to 1,330 um), where the
       strip is 40% to 45% full across its whole width
   * - t2
     - density 0.45 and routability-driven placement
     - placed -2.790 ns; cells spread into the west and east margins and
       the port strip; 16,085 tracks of overflow, 187% of capacity in the
       port strip
     - rejected
   * - t3
     - t1's placement, adjustments 0.0 on Metal3 and Metal5
     - 6 tracks of overflow on Metal2, at the corners of banks 0 and 1
       where the channels open
     - east-west overflow gone
   * - t4
     - crossbar strip held to 48 rows (169.80 um), lane-side strip
       314.30 um
     - placed -2.496 ns; 4,633 tracks of overflow, Metal2 and Metal4 at the
       channels' mouths (232% near 1,670, 1,656 um); 1,212 nets across the
       line y = 1,749.6 um against 1,231 tracks
     - rejected, the crossbar strip needs its height
   * - t5
     - t1's placement, every adjustment 0.0
     - overflow 0; +0.682 ns setup at the slow corner, +0.101 ns hold at
       the fast corner after global route; detailed routing with 0
       violations in 26 s
     - taken (``flow/store64/jammer_groute.tcl``)

The trial netlist is not the 2.0 netlist, since its store port still
addresses 512 rows, and its lanes are the 1.2 lanes. The 2.0 runs on the 2.0
netlists are recorded with the release.
