==============================================
Release 2.4: the byte-order fix and its layout
==============================================

Release 2.4 mends the lane's SAS byte order in the RTL
(``eco/sasorder/sasorder.patch``, 12c1046) and checks it with a new case of
the bench (``eco/sasorder/bench.patch``, 744b7dd). On 2026-12-26 both levels
were laid out with the 2.3 flow in a working copy with four threads, each
trial to the routed level and, for power, to sign-off's power check alone
(``signoff run --only power``). Two misses of that first layout led to the
flow of 700cbc1. The figures of the release run are in
``release-2.4.rst``.

ECO or new layout
=================

In SAS mode every bit of both scrambler values, of both CRC registers' inputs
and of the CRC field takes a new source, so the change needs at least 160
selects. The lane's 16 islands hold 16 ``sg13g2_mux2_1`` and 192 logic
spares in all, and a select made of NAND gates takes three of them and an
inverter. No ECO on the routed 2.3 lane was tried, and no ECO script was
written.

The case on the 2.3 RTL
=======================

``make sasorder-bench-on-2.3`` runs the 2.4 bench's ``sas`` run on the 2.3
RTL. It failed as it must, with 69 tagged lines::

    bench on 2.3: case sas_order in run sas: BENCH FAIL, 69 mismatch lines
        [222317000] MISMATCH case sas_order: lane 0 capture 2182: got 04fa4a44f, model 000000000
        [222336000] MISMATCH case sas_order: lane 0 capture 2184: got 04fa4a44e, model 000000001
        [222346000] MISMATCH case sas_order: lane 0 capture 2185: got 077959577, model 000000000
    bench on 2.3: PASS, every new case fails on the 2.3 RTL

The case's own checks show the header on the tap as 4fa4a44e, 77959577,
c94b4bc9, 60818160, 88c0c088 and a0a4a4a0, the rule with 0 hits, the frame
passed instead of dropped, an XOR frame's dword 10 sent as 9c811a59 where
bee8a020 was expected, and a BODY frame with 15 dwords where 12 were
expected. On the 2.4 RTL all twelve runs pass, and ``make
sasorder-bench-on-2.3-case`` shows the check failing there.

First layout
============

The 2.4 lane synthesized to 19,999 cells (2.3: 19,949) and 455,931 um2
(2.3: 454,574 um2), 61.71% of the core with scan flops and 62.23% with the
islands, above the 2.3 floorplan stop of 62.2%, so 2.4 stops at 62.3%. The
new selects appear mostly as ``sg13g2_o21ai_1`` (+106), ``sg13g2_a22oi_1``
(+43) and ``sg13g2_a221oi_1`` (+31), and the placed lane carries 95 more
fanout buffers than 2.3 (637 against 542) for the protocol selects.

The lane routed clean and passed every check of a whole sign-off run but the
record, which had no row yet: setup +0.591 ns, hold +0.084 ns, 24.02 mW.
Its global route used 45.77% of the resources, with 6 gcell edges 1 track
each over their adjusted capacity (free tracks on all) and a tightest region
of 116%. Two misses remained:

* The placed lane held 571,003 um2 of cells, 64.05% of its rows, where the
  project's floorplan check allows 64%::

      check: FAIL placed utilization 64.1% is not within 56% to 64%

* The top drew 133.06 mW against its goal of 133.0 mW.

The top's placement also stopped at first: global placement had left
``u_desc_table.g_entry[23].high[18]`` over bank 3, 285.2 um from the nearest
island's middle, where every point within 100 um lies in the bank. f025b9d
widens the search where the nearer window has no free point, and the
register moved 112.0 um to below the bank.

Top power
=========

The breakdown (``scripts/power_breakdown.py``) against the 2.3 release run:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - 2.3 (mW)
     - 2.4 first (mW)
     - Difference
   * - Four lanes, each from its own run
     - 96.052
     - 96.080
     - +0.028
   * - Clock tree of the top
     - 3.377
     - 3.451
     - +0.074
   * - Combinational cells, repair and port buffers
     - 9.089
     - 9.246
     - +0.157
   * - Total
     - 132.789
     - 133.062
     - +0.273

By cell, ``sg13g2_dlygate4sd3_1`` rose from 250 to 540 cells and from 0.224
to 0.590 mW. Of these, 274 were output port buffers resized for hold
(2.3: 109), which drew 0.472 mW (0.169 mW). The global route stage had
resized them, and at the final extraction those ports held +0.25 to
+0.35 ns of hold slack at the fast corner, for the 0.1 ns that the stage
aims at. Timed at that stage, on the clock tree's database with the global
route's estimate, they held -0.080 ns at worst. The output budgets refer
to the register at the tree's mean arrival, and the estimate puts that
register late:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Clock arrival at ``u_desc_table.response_valid[2]``
     - slow (ns)
     - fast (ns)
   * - global route estimate
     - 3.085
     - 1.418
   * - final extraction
     - 2.734
     - 1.225

A lane's clock pin sits five tree cells from the root, where that register
sits fourteen away, so the error does not cancel on the ports. With the lanes' own trees 0.15 ns shorter than in 2.3 (1,380 to
1,509 ps at the slow corner, 2.3: 1,533 to 1,648 ps), more ports fell under
the margin.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Change
     - Placed lane
     - Top power
     - Kept
   * - None (first layout)
     - 64.05%
     - 133.06 mW
     - no
   * - Output ports' hold left to the top's ECO (``PORT_HOLD_AT_ECO``), first
       lane
     - 64.05%
     - 132.80 mW
     - yes
   * - The lane's repair gives back area where 0.2 ns of setup slack stays
       (``RECOVER_MARGIN``), with the above
     - 63.99%
     - 131.93 mW
     - yes

With ``PORT_HOLD_AT_ECO`` the top's ECO found the outputs at -0.129 ns of
hold and a setup miss of -0.141 ns, added 52 cells and resized 284, and the
top's final setup on the router's extraction was +0.208 ns.

The lane's repair stage was tried alone on the placed lane (cells with
islands, 575,618 um2 as placed): ``-skip_remap`` and ``-skip_pin_swap`` gave
575,813 um2, ``-skip_gate_cloning`` and ``-skip_cell_moves`` no change,
``repair_design -pre_placement`` 575,820 um2. ``repair_timing
-recover_power 100`` after the setup repair gave 574,900 um2 but left
+0.093 ns of setup slack at placement; with ``-setup_margin`` 0.6, 0.3, 0.2
and 0.1 it gave 575,292, 575,112, 575,016 and 574,894 um2 and +0.749,
+0.656, +0.342 and +0.250 ns. At 0.2 ns the placed lane fills 63.99%
(570,400 um2 of cells), its global route left hold at +0.067 ns at the fast
corner, under the lane ECO's floor of 0.070 ns, and the ECO added 355 hold
cells. The router's final timing read +0.871 / +0.114 ns, and the lane drew
23.875 mW, 0.145 mW less than the first lane.

The top behind that lane drew 36.434 mW of its own, 131.93 mW with four
lanes. Its router's final timing read +0.205 ns of setup and +0.100 ns of
hold, its flat timing +0.203 / +0.100 ns, and the worst registers stood
167.1 um (lane) and 280.0 um (top) from an island, with at least 4.8 free
tracks per gcell beside a lane island and 5.0 beside a top island.

Not checked
===========

The estimate of the clock tree before detailed routing was not corrected;
the ECO times the output ports instead. The lane's placed utilization keeps
0.01 point under the check's bound.
