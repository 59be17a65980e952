Closure run of release 1.1
==========================

Release 1.1 is the CRC hold ECO on the routed 1.0 lane (record *ECO lane:
the CRC hold on the routed 1.0 lane*). Its sign-off configurations
``lane_crc`` and ``jammer_crc`` were run whole, with ``--record``, at commit
28b9ca5, from clean clones with empty build folders:

* Clone A: ``make signoff SIGNOFF_FLAGS=--record`` (both levels of both
  releases, the checks and the hand-off, one part after another).
* Clone B: ``make lane-final jammer-final eco-final``, then ``signoff run
  --record`` for ``lane_crc`` and then ``jammer_crc``, so that the ECO
  configurations were judged before clone A reached them.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Run
     - Verdict
     - Notes
   * - ``lane`` (clone A)
     - SIGNOFF PASS
     - 28 passed, 1,045 s with the other runs beside it. The 1.0 lane is
       rebuilt from the same RTL and flow, and its figures match release
       1.0.
   * - ``jammer`` (clone A)
     - SIGNOFF PASS
     - 30 passed, 3,333 s with the other runs beside it.
   * - ``lane_crc`` (clone B)
     - SIGNOFF PASS
     - 29 passed. frozen (ports, pins, pin order, outline, placement, clock
       tree, 296 exceptions), equiv against the patched synthesis, rtl
       against the patched RTL, goals 8 of 8.
   * - ``jammer_crc`` (clone B)
     - SIGNOFF PASS
     - 31 passed. levels judged the ECO lane's own run on its GDS; frozen
       (ports, logic, placement, clock tree, pins, pin order, outline)
       against the 1.0 top before fill, 0 cells added, moved or rerouted.

Figures
-------

.. list-table:: ECO lane (``lane_crc``), sign-off's figures
   :header-rows: 1

   * - Figure
     - Release 1.0 lane
     - ECO lane
   * - Setup slack, slow corner (func)
     - +1.044 ns
     - +0.886 ns
   * - Hold slack, fast corner
     - +0.065 ns
     - +0.069 ns
   * - Cells placed (fill aside) / synthesized
     - 23,034 / 17,535
     - 24,800 / 18,963
   * - Registers
     - 6,305
     - 6,446
   * - Cell area
     - 567,930 um2
     - 591,338 um2
   * - Power over the sustained window (typical)
     - 27.22 mW
     - 28.36 mW
   * - Static IR drop, worst rail
     - 0.226%
     - 0.226%
   * - Mutants (all, control)
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20 (18 of 20 from commit 5603a1f)
   * - Coverage (lines, branches)
     - 100%, 100%
     - 100%, 100%
   * - cells added / removed / resized / moved
     - 
     - 1,892 / 126 / 0 / 0
   * - nets rerouted
     - 
     - 3,032

The top with four ECO lanes (``jammer_crc``): setup +1.526 ns at the slow
corner, hold +0.090 ns at the fast corner, static IR drop 0.069%, power
142.4 mW with its four lanes.

Commits after 28b9ca5
---------------------

The later commits change no RTL, layout script or constraint of either
release. They add a bench case to the patch (the held CRC whose only
primitive in sight stands 1 to 8 cycles ahead, which kills the one survivor
in the new logic), judge the RTL freeze netlist in the utilization check of
``make eco-checks`` (at 28b9ca5 that check judged the patched netlist against
the freeze target and failed at 60.19%), give the ECO abstract comparison its
bad-input cases, and add documents and records.

Not run
-------

* Clone A had not reached ``lane_crc``, ``jammer_crc``, the checks of
  release 1.1 and the hand-off when this record was written, so no result
  of ``make signoff`` at one commit covers all four configurations yet.
  ``make checks`` on clone A's build passed 14 of 14. ``make eco-checks``
  ran on a working build of the same layout and passed but for
  ``check-utilization`` (fixed after 28b9ca5) and ``check-ir``, which then
  had no ECO sign-off reports.
* ``signoff run --release`` was not run for either ECO configuration.
  Release 1.1 is therefore not released.
