=============================
Lane fix of release 2.2, runs
=============================

The lane fix of release 2.2 was laid on 2026-12-25 into copies of the routed
2.1 lane (``build/spares/lane/layout/final.odb``, the database of the 2.1
release run's commit 972974c), with eight threads, in runs A to F, three
trials G to I for power, and runs J and K, which also use the cells that the
fix's cuts free. All laid the same logic: the gates and moved pins of
``eco/delimiters/lane_fix.txt``. They differ in how the stage chose cells
for the gates, in three small changes of the fix file, and in the routing
layers. Run K is the released layout (commit f5cb9fe).

Finding the fix
===============

The 2.2 RTL was synthesized with the 2.1 script (19,789 cells, 6,478 flops)
and simulated against the routed 2.1 netlist on the same 16,384 random
patterns, biased towards ordered sets in every dword register. 36 flops
differed: the classifier's frame state, SOF, EOF, unclosed and
within-frame flags and its 16 scrambler bits (reset at an FC SOF), the FIFO
flags of both word classes, and twelve encoder stage bits.
``scripts/eco_cut.py`` then listed, per unit, the nets that one new function
puts right::

    eco_cut: u_tx.u_fifo.offer_flags[0]$_DFF_P_ differs on 94 patterns
    eco_cut: candidate _10113_ from sg13g2_a21oi_1 _23252_, fan-out 1
    eco_cut: u_tx.u_fifo.stored_flags[1]$_DFFE_PP_ differs on 113 patterns
    eco_cut: candidate _11603_ from sg13g2_a22oi_1 _24742_, fan-out 1

Each decoder's old SOF-code and EOF-code nets were taken apart with the
decoder's own partial decodes (for example ``_10104_``, byte 2 in 8'h54 to
8'h57), tabled over all 256 byte values. Two first drafts were wrong and
were found the same way: the FIFO input word's high-nibble term used the
low-nibble net ``_10102_``, and the FIFO next word's invalid EOF lacked the
FC-mode term, so that D10 EOFs counted in SAS and SATA mode. With both
mended, 0 of 6,478 flops differed on two seeds, and the equivalence check
proved the fixed netlist equal to the 2.2 synthesis, in every run below.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 6 50 14 14 16

   * - Run
     - Choice of spares and routing
     - Lane setup, slow (ns)
     - Lane hold, fast (ns)
     - Worst unit
   * - 2.1
     - the base, before the fix
     - +0.960
     - +0.105
     -
   * - A
     - each gate on the nearest free spare of its own type, Metal2 to Metal5
     - -2.101
     - +0.105
     - FIFO next word
   * - B
     - each unit on the islands nearest to it, nearest first
     - -3.592
     - +0.104
     - classifier
   * - C
     - stand-ins from the island mix, units and islands paired by distance,
       moves and swaps scored by estimated slack (commit 7f08937)
     - +0.359
     - +0.105
     - FIFO next word
   * - E
     - as C, routed on Metal2 to Metal4, three nets kept within 8 inputs
     - -0.215
     - +0.105
     - FIFO input word
   * - F
     - as E, with the gates that drive moved pins placed first, the
       tightest pin first
     - +0.520
     - +0.105
     - FIFO next word

Setup is at the slow corner and hold at the fast corner, both at the final
extraction. Every run routed with 0 violations and 0 nets over an antenna
ratio, and changed no cell.

Run A chained gates across islands: the worst path of the FIFO next word
ran through ``spare_r2c2_05``, ``spare_r1c3_06``, ``spare_r2c2_01`` and
``spare_r1c3_09``, each stage driving 0.05 to 0.09 pF of wire with a
single-strength cell::

    3  0.093  1.276  1.136   7.734 v _24537_/Y (sg13g2_nand3b_1)
    1  0.067  1.081  1.052   8.786 ^ spare_r2c2_05_o21ai_1/Y (sg13g2_o21ai_1)
    1  0.088  0.980  1.236  10.022 v spare_r1c3_06_nand2_1/Y (sg13g2_nand2_1)
    1  0.078  0.424  0.798  10.820 v spare_r2c2_01_mux2_1/X (sg13g2_mux2_1)
    1  0.047  0.643  0.719  11.539 ^ spare_r1c3_09_nor2_1/Y (sg13g2_nor2_1)
                                   -2.101   slack (VIOLATED)

Run B kept units together, but the units placed last found their nearest
islands full and reached islands up to 800 um away. The fix needs 28
NOR-type and 28 NAND-type gates, and an island has three of each if only
its NAND2, NOR2, a21oi and o21ai cells serve. Run C let every cell of an
island serve (NAND2 from an a21oi with B1 low, NOR2 from an o21ai with B1
high, inverters from xor2, AND2 from an a21o or a mux), which makes 12
gates an island, paired units and islands by distance, and then moved and
swapped gates while an estimate of every moved pin's slack, from the base's
arrival and required times, improved. The FIFO input word's SOF fix was
rewritten in C so that its late term (``_10104_``, a NOR4 that drove one
load) passes one spare only.

Run C was reviewed (design review, seventh table). It routed 77 nets on
Metal5, where the lane routes signals on Metal1 to Metal4 (finding D1),
and three nets drove 9 inputs against the kit's limit of 8, since a
stand-in with two inputs joined loads its net twice (finding D4). Run E
routed on Metal2 to Metal4, refused such stand-ins where a net would pass 8
inputs, and relieved the three nets with a spare buf_4, an equal buffered
copy of one net and an inverted form of the encoder's second gate. Its
FIFO decoders missed by up to 0.215 ns, with the gate before the moved pin
of the FIFO input word on a distant island. Run F places the gates that
drive moved pins first, each on the free spare nearest to the cells that it
connects, the tightest pin first, and keeps them there.

Result of run F
===============

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Changed paths, run F
     - Setup on 2.1
     - Setup fixed
     - Hold on 2.1
     - Hold fixed
   * - Classifier, SOF / EOF
     - +4.366 / +4.242
     - +2.986 / +2.130
     - +0.569 / +0.450
     - +0.702 / +0.538
   * - FIFO input word, SOF / EOF
     - +2.862 / +3.161
     - +0.531 / +0.535
     - +0.698 / +0.579
     - +0.847 / +0.922
   * - FIFO next word, SOF / EOF
     - +2.519 / +2.152
     - +0.520 / +0.624
     - +0.764 / +0.600
     - +0.815 / +0.694
   * - Encoder
     - +4.909
     - +4.478
     - +0.333
     - +0.582

The fix takes 74 spares and 8 high ties, and adds 8,983 um of wire on Metal1
to Metal4. Its longest net (``new_in_sof_1``, 521 um) reaches a cumulative
antenna ratio of 41.4 of 200 on Metal3. The lane's GDS differs from 2.1 in
Metal1 to Metal4 and Via1 to Via3 alone.

Sign-off of run F at commit 06e75d7 passed the lane, and the top
on every check but its power goal: 133.07 mW against 133.0. The lane draws
24.17 mW against 24.04 in 2.1, all of the rise in switching power.

Power
=====

The fixed lane holds 24,186 um more routed wire than 2.1 (1,648,992 against
1,624,806 um). The new nets hold 8,983 um of it. The rest lies on the
existing nets that the fix reads or that lost a load, since the stage
removes the wires of every changed net and routes it again whole, so each
data net that gains a load is routed anew, not only given a branch.

Run G kept run F's fix and changed only the stage's score: an existing net
counted the branch from the nearest of its cells to each new gate, in
place of the growth of its bounding box, and the timing term counted only
estimated slack below -1.5 ns (about +0.35 ns routed, from run F's
estimate of -1.343 ns against +0.520 ns extracted), so that wire decided
the rest.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Lane setup, slow (ns)
     - Added routed wire (um)
     - Lane power (mW)
   * - F
     - +0.520
     - 24,186
     - 24.173
   * - G
     - +0.256
     - 23,832
     - 24.175

Run G shortened the wire by 1.5% and left the power where it was, and gave
up half of the setup margin, so the stage keeps run F's score.

Run H, a trial outside the committed stage, laid run F's choice again but
kept the wires of the 115 existing nets that the fix touches, so that the
router only added what each needed. It routed clean, and the lane's wire
came to 1,649,298 um, as much as in run F. The added wire is therefore the
branches from the data nets to islands far from them, not the new routes
of those nets: ``u_rx.u_decoder.dword_data[21]`` holds 52 um of wire in 2.1
and 573 um in run H, where it reaches gates 280 um away in islands r0c0 and
r0c2.

Run I, also a trial, weighted each net's wire by its toggle rate, estimated
as 2p(1-p) from the fix's random simulation (0.46 to 0.50 for the data
nets, under 0.02 for most decode nets), and counted estimated slack only
below -1.0 ns (about +0.85 ns routed). It moved wire from the data nets onto
the fix's quiet nets but added as much in all (1,649,567 um), drew more
(24.192 mW) and missed setup (-0.115 ns).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Lane setup, slow (ns)
     - Lane wire (um)
     - Lane power (mW)
   * - 2.1
     - +0.960
     - 1,624,806
     - 24.04
   * - F
     - +0.520
     - 1,648,992
     - 24.173
   * - G
     - +0.256
     - 1,648,638
     - 24.175
   * - H (wires kept)
     - not timed
     - 1,649,298
     - not run
   * - I
     - -0.115
     - 1,649,567
     - 24.192

After these three layouts the top's power goal stood in
``signoff/pending``: the wire that costs the power is set by where the
islands are, 77 to 520 um from the decoders, and by how many gates each
decoder's fix takes.

Freed cells, runs J and K
=========================

The cuts leave cells of the old delimiter decodes that drive nothing: once
the moved pins are off their nets, 14 cells reach no input, no port and no
net that the fix reads. They stand where the old codes were formed, beside
the nets that the fix reads: three by the classifier, eight by the FIFO's
input word and three by its next word. Run F left them in place, each still
loading the data nets that it read.

Run J lets the stage take them as spares (commit f5cb9fe without its last
change). The stage finds them by query from the base and the cuts, and
maps a gate onto a freed cell only where every input of the cell joins an
input of the gate, since a freed cell has no tie of its own: a NAND4 with
its inputs in pairs serves as a NAND2, a NOR4, an a22oi or an a221oi as a
NOR2, and any of them with all inputs joined as an inverter. 13 of the 14
are of such a type (the nor2b is not). A freed cell that no gate takes keeps
every input on a driven net, and the nets left without a pin are removed.
The fanout check now counts the joined inputs of every gate already placed.
Run K, the released stage, also lets the moves and swaps trade the gates
that drive moved pins, which run F held where they were first placed, so
that a freed cell beside a moved pin can go to a gate that reads the
decoder's data.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Run
     - Cells in use
     - Lane setup, slow (ns)
     - Lane wire (um)
     - Lane power (mW)
   * - F
     - 74 spares, 8 high ties
     - +0.520
     - 1,648,992
     - 24.173
   * - J
     - 63 spares and 11 freed cells, 7 high ties
     - +0.636
     - not measured
     - 24.150 (estimate)
   * - K
     - 63 spares and 11 freed cells, 7 high ties
     - +0.532
     - 1,643,553
     - 24.145 (estimate 24.146)

Both routed with 0 violations and 0 nets over an antenna ratio, and changed
no cell. The power of J and K was estimated outside the flow, before their
sign-off: the activity of every net in run F's sign-off workload run was
applied to the same net of the new layout (the fix's logic is the same, so
each net carries the same values), with the typical extraction and the
same Liberty and loads. The same estimate gives 24.042 mW for 2.1 and
24.173 mW for run F, as sign-off did, and sign-off of run K in the release
run gave 24.145 mW. The top's own power did not change
between 2.1 and run F (133.07 mW less four lanes of 24.173 mW), so a lane at
24.146 mW puts the top near 132.96 mW.

Run K takes 11 freed cells (five in the FIFO's input word, four in its next
word, two in the classifier) and no spare from island r0c3, 526 um from the
FIFO's input word, where run F took three. Its new nets hold 8,354 um of
wire (run F: 8,983), and the lane 18,747 um more than 2.1 (run F: 24,186).
Its longest new net is ``new_rx_b7`` (446 um), the classifier's buffered
copy of ``dword_data[23]``, with a cumulative antenna ratio of 12.7 of 200
on Metal3. Three freed cells serve no gate (an xor2, an inverter and the
nor2b); they keep loading the data nets that they read, as in run F.

Result of run K
===============

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Changed paths, run K
     - Setup on 2.1
     - Setup fixed
     - Hold on 2.1
     - Hold fixed
   * - Classifier, SOF / EOF
     - +4.366 / +4.242
     - +2.961 / +2.016
     - +0.569 / +0.450
     - +0.707 / +0.632
   * - FIFO input word, SOF / EOF
     - +2.862 / +3.161
     - +0.618 / +0.828
     - +0.698 / +0.579
     - +0.699 / +0.898
   * - FIFO next word, SOF / EOF
     - +2.519 / +2.152
     - +0.532 / +0.685
     - +0.764 / +0.600
     - +0.857 / +0.700
   * - Encoder
     - +4.909
     - +4.421
     - +0.333
     - +0.434

.. image:: ../doc/images/lane_delimiters_fix.png
   :width: 480

*The fixed lane of run K (release run at 67bc360, ``make
delimiters-picture``): the new nets in red, the 63 spares, 7 high ties and
11 freed cells in use in yellow, every other cell grey. The classifier's
islands are at the bottom, the FIFO's in the middle row, where the freed
cells lie by the decoders.*

The fixed lane meets setup by +0.532 ns at the slow corner and hold by
+0.105 ns at the fast corner. Its GDS differs from 2.1 in Metal1 to Metal4
and Via1 to Via3 alone. Its sign-off is in ``runs/release-2.2.rst``.
