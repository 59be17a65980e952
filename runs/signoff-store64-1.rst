Release 2.0 layout and sign-off
===============================

Release 2.0 (``eco/store64/store64.patch``) was synthesized, laid out and
signed off on 2026-12-24 between commits 11211e0 and 0adc911, with
``THREADS=4``. The runs that decided something are below, failed ones
first.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Stage
     - Lane
     - Top
   * - synthesis
     - 19,745 cells, 6,478 flops (1.2: 19,692 and 6,466)
     - 20,654 cells, 5,047 flops (released netlist by the same script:
       20,383 and 4,979)
   * - floorplan
     - released floorplan, ``st_req_addr[12]`` at x = 382.08 um beside
       ``st_req_addr[11]``; 61.38% of the core (limit 62.0%)
     - strips from the 1024x64's height (lane side 249.50 um, crossbar
       234.60 um); 590 released pins placed from the 1.2 top,
       ``apb_paddr[16]`` beside ``apb_paddr[15]``
   * - placement
     - +1.011 ns
     - worst slack at placement, ideal clocks: see the trial
       (``runs/pnr-store64-1.rst``)
   * - clock tree
     - +0.880 / +0.211 ns slow, +1.552 / +0.050 ns fast
     -
   * - global route
     - +0.734 ns setup slow, +0.060 ns hold fast, no overflow
     - +0.685 ns setup slow, +0.100 ns hold fast, no overflow
   * - detailed route
     - 0 violations
     - 0 violations
   * - final, flow's timing
     - +0.975 ns setup slow, +0.071 ns hold fast
     - +0.721 ns setup slow, +0.016 ns hold fast

First top: a chain ended on a synchronizer
------------------------------------------

The first 2.0 top, stitched by the released script, failed the project's
floorplan check::

    check: FAIL chain from scan_in[9] ends on a synchronizer's first stage
    check: FAIL 2476 of 5047 scan flops are on no chain

Two first stages of the APB crossing came last in chain 9's order, and the
shared stitcher only swaps the last two flops. The 2.0 top's stitch stage
(``flow/store64/jammer_scan_stitch.tcl``) moves the last other flop to the
end. The same layout had read -0.002 ns of hold at the fast corner on a scan
hop inside the descriptor table in the flow's final timing; the top routed
after the fix reads +0.016 ns.

First sign-off runs
-------------------

The first whole run of ``lane_store64`` failed three checks:

* ``design``: "13 runs (at most 12)". The bench's new ``store`` run was a
  thirteenth. Its cases now run inside the ``apb`` run, and the
  configurations list the twelve runs of release 1.x.
* ``gatesim``: the ``apb`` and ``store`` runs failed on the synthesized and
  routed netlists from every start state, "000fc reads 74e6b17a, model
  00000000". The hole checks read store words and descriptors that nothing
  had written, which are zero only in the RTL's memory model. The bench now
  writes every word that it reads there first; gatesim then passed 24 of 24.
* ``record``: "runs/signoff.csv has no row for lane_store64". The runs below
  were made with ``--record``.

The first run of ``jammer_store64`` stopped at ``frozen``: the released 1.2
top names the 512x64 banks, which the 2.0 run does not load, and an outline
copy without any cell was refused ("holds no cell in jammer"). The start is
now the 1.2 top's DEF without its eight banks, nets and wires
(``scripts/outline_def.py``), and ``frozen`` passes. A second run of the top
started while the lane's run was still going failed ``lvs``, ``drc``,
``power`` and ``ir``, which read the lane's report; the lane runs first.

Whole runs with ``--record``
----------------------------

``signoff run --record signoff/lane_store64.toml`` at commit 0adc911::

    SIGNOFF PASS lane_store64: 29 passed; not applicable: macros, rebuilt, levels, faults, record

``signoff run --record signoff/jammer_store64.toml`` at commit 1af2b68,
which changes nothing that the lane's run read, after the lane's run and
with the 2.0 lane as its macro::

    SIGNOFF PASS jammer_store64: 31 passed; not applicable: rebuilt, faults, record

GDS: lane ``28dd18866769e7e9...``, top ``03fe059f83d2d13d...``. The project's
checks of release 2.0 (``make store64-checks``) then passed 16 of 16, and
``make store64-handoff`` wrote and read back the 2.0 views, its manifest
naming both runs as passed on these GDS files.

The top's SRAM read path and the longest return path were read with the
router's timer on the routed top and its slow-corner SPEF, with the func
constraints (5% derate, 0.3 ns uncertainty):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path, slow corner
     - 1.2
     - 2.0
   * - worst SRAM read, A_DOUT to the bank output register
     - +1.46 ns (u_bank0, data[3])
     - +0.799 ns (u_bank0, data[40]; clock-to-data 7.71 ns with derate)
   * - worst return, bank output register to a lane's st_rsp pin
     - +1.08 ns (lane 3)
     - +0.899 ns (bank 7 to lane 0, st_rsp_data[42])
   * - request, lane 0's st_req pins to bank 7's holding gate
     -
     - +1.758 ns

The SRAM clock reached ``u_bank0`` 0.24 ns after the register's clock, within
the 0.62 ns that the read budget allows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Lane 1.2
     - Lane 2.0
     - Top 2.0
   * - setup slack, slow corner, func
     - +0.717 ns
     - +0.975 ns
     - +0.722 ns
   * - hold slack, fast corner
     - +0.063 ns
     - +0.071 ns
     - +0.016 ns
   * - power, typical corner, sustained window
     - 23.90 mW
     - 23.78 mW (goal 25.5)
     - 131.1 mW (goal 133.0; 1.2: 125.2)
   * - static IR drop, VDD / VSS
     - 0.079% / 0.135%
     - 0.053% / 0.128%
     - 0.057% / 0.080%
   * - mutants, all / control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
   * - bench: read latency, store and lane dwords per cycle, lost dwords
     - 7, 4, 1, 0
     - 7, 4, 1, 0
     - 7, 4, 1, 0

The mutant survivors are those of release 1.x, with their reasons in
``runs/mutants-2.rst``: at the lane the primitive loader's refresh phase,
a rule's use before its load, a frame without EOF and the reader's clock
gate enable; at the top the APB ready term under a
minimum APB reset, the APB reset synchronizer's first stage and the decision
table's response check (``runs/mutants-3.rst``).

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` on a clean clone of commit 5eaea50 passed
14 of 14 steps in 931 s. The six sign-off function runs, release 2.0's
``lane_store64`` and ``jammer_store64`` among them, go side by side within
that time.
