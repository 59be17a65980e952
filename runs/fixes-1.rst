===============================
Lane fixes of release 2.3, runs
===============================

The four lane defects of release 2.3 were mended on 2026-12-26 in
``eco/fixes/fixes.patch``, and the bench patch ``eco/fixes/bench.patch``
adds a case for each. Both levels were then laid out again with the 2.1
flow, with four threads. This record gives the bench runs on the 2.2 RTL,
the forms of the RTL that were synthesized, the layouts, and two trials on
the top's power.

Bench
=====

The bench patch corrects the reference model, the link checker and every
stimulus generator to the FC-FS CRC, and checks every lane ``STATUS`` read
for a high-water mark at or above the level. Each case runs at the end of
an existing run and tags its lines. On the 2.3 RTL all twelve runs pass, in
0.8 to 4.0 s each. ``make fixes-bench-on-2.2`` runs the 2.3 bench on the
2.2 RTL (bench patch alone, at e212aad), where every case fails::

    bench on 2.2: case fc_crc in run fc: BENCH FAIL, 9 mismatch lines
        MISMATCH case fc_crc: lane 0 output 9: got 9347c029 k 0000 cv 0000, model 5857d692 k 0000 cv 0000
        MISMATCH case fc_crc: lane 0 output 10: got 7575b5bc k 0001 cv 0000, model 757595bc k 0001 cv 0000
        MISMATCH case fc_crc: lane 0 output 10: starts at disparity 1, model 0
    bench on 2.2: case prim_hit in run prim: BENCH FAIL, 20 mismatch lines
        MISMATCH case prim_hit: lane 0: 20 R_RDY matched by a rule with action 0 gave 0 hit events
        MISMATCH case prim_hit: lane 1: 20 R_RDY matched by a rule with action 3 gave 0 hit events
        MISMATCH case prim_hit: lane 2: 20 R_RDY matched by a rule with action 5 gave 0 hit events
    bench on 2.2: case fifo_mark in run fifo: BENCH FAIL, 6 mismatch lines
        MISMATCH case fifo_mark: lane 0 STATUS 00000e0f: high-water mark 14 below the FIFO level 15
        MISMATCH case fifo_mark: lane 0 STATUS 00001617: high-water mark 22 below the FIFO level 23
        MISMATCH case fifo_mark: lane 0 STATUS 00001112: high-water mark 17 below the FIFO level 18
    bench on 2.2: case held_lost in run sata: BENCH FAIL, 6 mismatch lines
        MISMATCH case held_lost: lane 0 output 14: got 4386bb2c k 0000 cv 0000, model 469c3a15 k 0000 cv 0000
        MISMATCH case held_lost: CRC dword left as 37f97866, the received 32e3f95f expected
        MISMATCH case held_lost: event 7 counted 0 times, once expected at the EOF
    bench on 2.2: PASS, every new case fails on the 2.2 RTL

The fc run on 2.2 fails in 685 lines in all, since every FC frame of the
stimulus now carries the FC-FS CRC, the apb run fails on ``REVISION``, and
only the sas run passes. ``make fixes-bench-on-2.2-case`` runs the check
with the cases on the 2.3 RTL, where it fails on all four, as it must::

    bench on 2.2: FAIL case fc_crc does not fail on the 2.2 RTL
    bench on 2.2: FAIL case prim_hit does not fail on the 2.2 RTL
    bench on 2.2: FAIL case fifo_mark does not fail on the 2.2 RTL
    bench on 2.2: FAIL case held_lost does not fail on the 2.2 RTL
    cases: PASS, the check failed on each case run on the 2.3 RTL

The constants of the FC case were checked outside the bench against the
reflected CRC-32 of the frame's bytes (zlib): 32'h519A53C3 for the received
frame, 32'h5857D692 with dword 1 corrupted, residue 32'hC704DD7B.

The cases are weak where the run gives few chances: the fifo_mark case
fails on 2.2 only in the reads that land just after a rise step (6 of about
40), its ``CLEAR`` is timed from the model's level, which leads the chip's
by about 27 cycles, and the cycle after a ``CLEAR`` in which 2.2 reads a
mark of 0 cannot be reached over APB. The held_lost case sees event 7
through its counter, not at the EOF's cycle. The prim_hit case sends its
primitives outside frames only.

Sign-off's function checks of both levels (``make lane-fixes-function``,
``make jammer-fixes-function``) passed bench, coverage and mutants. The four
lane mutants that survive are those of every release since 1.1, with the
reasons of ``runs/mutants-3.rst``.

Forms of the RTL
================

The floorplan stage of release 2.1 stops above 62.0% of the fixed core
with the islands. The synthesized area of the lane moves by up to 0.2 point
for a change of a gate or two, and four forms of the fix were synthesized
with the 2.1 script:

.. list-table::
   :header-rows: 1
   :widths: 44 12 16 14 14

   * - Form
     - Cells
     - Area (um2)
     - With islands
     - Floorplan
   * - 2.2 RTL, for reference
     - 19,789
     - 453,312
     -
     -
   * - A: FC form also for a held CRC dword
     - 20,016
     - 455,254
     - 62.15%
     - stopped
   * - B: held CRC dword as the register itself
     - 19,795
     - 453,444
     - 61.95%
     - laid out
   * - C: B, and no dword held after a lost one (released)
     - 19,949
     - 454,574
     - 62.08%
     - stopped at 62.0%
   * - D: B, and the release of a later held dword kept off the CRC
     - 19,811
     - 453,951
     - about 62.01%
     - not run

Form B lets a frame hold a second dword after losing one, and if that dword
is the CRC dword it leaves recomputed, which the specification forbids. C
and D both close that, and C matches the model, which holds nothing after a
loss. A dword is held in SATA alone, so A's FC form of the held CRC field
never acts.

Layouts
=======

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Run
     - Lane setup, slow (ns)
     - Lane hold, fast (ns)
     - Top setup, slow (ns)
     - Top hold, fast (ns)
     - Route
   * - B, stop 62.0%
     - +0.852
     - +0.110
     - +0.109
     - +0.117
     - no violation
   * - U: C, stop 62.3% in a scratch copy
     - +0.815
     - +0.110
     - +0.266
     - +0.121
     - no violation
   * - C, stop 62.2% (released)
     - +0.815
     - +0.110
     - +0.266
     - +0.121
     - no violation

Figures are the flow's final timing after extraction. Run U laid form C out
to see whether the stop could move. Its lane's global route::

    Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.  (last of the extra iterations)
    Total           491535        216023           43.95%             0 /  0 /  0
    Tightest area (331.2, 144.0) (360.0, 172.8) um: 103% of what detailed routing can fill; 0.1% of the die is above 100%.

The routed 2.1 lane at 61.90% had its tightest area at 111%, with 0.8% of
the die above 100%, so the 2.3 lane at 62.08% routes with more room than the
base that set the stop. The 2.3 floorplan stage stops at 62.2%
(``UTILIZATION_LIMIT`` in ``flow/fixes.mk``). The released run C repeats
run U's figures. The top's setup slack of run B, +0.109 ns, was on a
path that run C, placed from another top netlist timed against another
lane view, does not repeat. A sign-off of run B's lane without bench,
power and IR passed the 19 checks that had finished (LVS, equivalence,
slack and frozen among them) when it was stopped for form C; routing, RTL
and DRC had not finished.

The first release run (commit bf8f60f, ``runs/release-2.3.rst``) found the
revision code's tie cells under the names of the 2.2 generate block
(``g_bit[i].g_low.u_low``), which the top's spare check does not take. The
2.3 patch therefore keeps the 2.1 module, one low tie per bit named
``g_bit[i].u_low`` (commit ae5ee38). Only instance names change: the top
was placed and routed to the same figures.

Power of the top
================

The top's sign-off gave 133.13 mW against its goal of 133.0 mW: the top's
own cells and banks draw 36.51 mW (2.1 and 2.2: about 36.39) and each lane
24.153 mW (2.1: 24.042, 2.2: 24.145). Sign-off's per-instance power of the
2.1 lane (a power run of ``lane_spares`` in a working build, same bench
window) against the 2.3 lane spreads the lane's 0.111 mW over inverters
(+0.107), clock buffers (+0.081), flops (+0.072) and XOR gates (+0.067),
less buffers (-0.063), hold buffers (-0.062) and XNOR gates (-0.058). No
one group holds the rise.

In the top, the output ports to the PHY and the trace taps stand out. Their
hold is timed against the mean clock arrival of the top's registers, which
comes about 0.9 ns after the lanes' clock pins, so every lane output needs
some delay. The 2.3 top's global route stage found the outputs 0.027 ns short
of hold before any margin (2.1: none short) and resized their port buffers:
303 of them end as ``sg13g2_dlygate4sd3_1``, 0.52 mW in all, where the 2.1
top has 83 such cells and 251 ``sg13g2_buf_1``.

Two trials in working copies did not recover the 0.13 mW:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Trial
     - Top power
     - Hold, fast
   * - As released, the top's final hold floor 0.1 ns
     - 133.13 mW
     - +0.121 ns
   * - The top's final ECO floor 0.07 ns, as the lane's (284 cells added,
       549 before)
     - 133.11 mW (sign-off's power check alone)
     - +0.110 ns (flow)
   * - The output ports held to 0.07 ns in the clock tree, global route and
       ECO stages, the rest to 0.1 ns
     - not measured: 252 outputs still end as ``dlygate4sd3``, since they
       are short of hold before any margin
     - +0.109 ns (flow)

Neither was kept. The power goal is listed in ``signoff/pending``.
