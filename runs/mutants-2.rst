Mutants: second round on both levels
====================================

The mutant check was run on both levels (``signoff run signoff/NAME.toml
--only mutants``) at commit fada93d, whose RTL reports an XOR frame whose CRC
left as received. The draw was the same as before that RTL change. The bench
then got new cases in existing runs, and the check was run again at commit
163fa28.

CRC look-ahead
--------------

With XOR and the descriptor's ``crc`` bit, the output path recomputes the CRC
only when the frame's EOF leaves at most 8 cycles after the CRC dword, with
primitives and filler between. Cycles without an input word count, because
the output has one slot per valid input cycle. At 9 cycles or more the
received CRC leaves and event 7 pulses at the EOF. The reference model now
plays the coming slots on a copy of its FIFO to find the EOF, so that
inserted ALIGN pairs and input gaps move it as in the lane. Filler is deleted
only between frames, so it never changes this distance.

The sata run sends these cases on every lane:

=====================================================  ==========  ==========
Case                                                   Distance    CRC
=====================================================  ==========  ==========
HOLD, HOLD, CONT, three filler dwords, HOLD            8           recomputed
the same with four filler dwords                       9           kept
the same with twenty filler dwords                     25          kept
three filler dwords, ALIGN pair inserted before HOLD   10          kept
three filler dwords, ALIGN pair inserted before CRC    8           recomputed
HOLD, HOLD, CONT, two filler dwords, HOLD, with gaps   10          kept
=====================================================  ==========  ==========

A model limit of 7 or 9 cycles makes the run fail with output mismatches, so
the bound in the RTL is 8 cycles. Section "Actions" of the Link jammer
specification said at this commit that a CRC whose EOF comes more than 7
cycles later is sent as received, one cycle short of what the RTL does; it
was corrected to 8 cycles at commit 1cecb35. The run
also checks the event counters and IRQ_STATUS against the model, and that
each case met the timing it was built for.

Survivors and tests
-------------------

Before the new cases the top caught 27 of 30 drawn mutants (two of them by a
hang) and 17 of 20 control mutants. The lane caught 26 of 30 and 16 of 20.

::

    note: survivor 11 (all): rtl/lane/lane_reader.sv:37: u_lane2.u_tx.u_reader.loader_addr[1]
          stuck at 1 in 'recent_residue[1] == loader_addr[1:0]'
    note: survivor 4 (all): rtl/lane/decode_8b10b.sv:127: '~primary_seven' stuck at 0,
          in the logic of u_rx.u_decoder.g_symbol[2].u_decode.seven_ok_negative

=========================================  ===========================================  ==========================================
Mutant                                     Why it lived                                 Test now
=========================================  ===========================================  ==========================================
top ``lane_reader.sv:37`` loader address   loader and body reads met only at residue    prim: loads beside body reads at
bit 1 stuck at 1                           3, where the bit is 1 anyway                 residues 3, 0 and 1 (caught)
top ``apb_bridge.sv:67`` ready stuck at 1  shows only when a core access outlives a     reset_apb: minimum APB reset in each
                                           short APB reset                              cycle of a store access at a busy bank
                                                                                        (survives, no input reaches it)
top ``reset_sync.sv:13`` APB stage 1       moves the first access after an APB reset    none, the specification allows either
stuck at 1                                 one edge earlier                             edge
top ``lane_decision.sv:81`` response       every frame fetch is answered after the      none, no input separates them
check stuck at 1                           fixed latency, so the owner bit alone gives
                                           the same write
top ``apb_bridge.sv:141`` run stuck at 1   the acknowledge toggles only while the       none, no input separates them
                                           handshake runs
top ``lane_planner.sv:257`` index never    the index is cleared at every SOF before     none, no input separates them
reset                                      it is read
lane ``decode_8b10b.sv:127`` K28 at        no K28 code stood outside byte 0             errors: K28.0 to K28.7 in bytes 1 to 3
negative disparity, symbol 2                                                            (caught)
lane ``lane_prim_loader.sv:73`` pass at    moves every refresh pass one cycle           none, the model does not time the loader
interval 62                                earlier, which only the pass phase shows     and the specification gives no phase
lane ``lane_tx.sv:67`` rule 1 active       differs only between a rule's enable and     none, the model takes a rule as loaded
before it is loaded                        its load                                     once it is enabled
lane ``lane_planner.sv:113`` body end      no ALIGN pair fell due at level 29 outside   sata: body cut at 28, then a 300-dword
stuck at 1                                 a body                                       frame without ALIGN pairs (caught)
lane ``lane_planner.sv:109`` SOF taken in  a SOF reaches the head in a body only for    none, such an action lies outside the
any state                                  a frame without EOF                          specification's limits
lane ``lane_planner.sv:114`` level 29      as for ``lane_planner.sv:113``               the same case (caught)
stuck at 0
lane ``lane_reader.sv:104`` entry 7 gate   the top drives tag 0 while no response is    none at the top
without the valid bit                      valid
lane ``lane_decoder.sv:86`` valid never    the lane reset always spans clock edges,     none at the top
reset                                      which clear it from the reset decoder stage
=========================================  ===========================================  ==========================================

=====================================  ==============  ==============
Figure                                 before          after
=====================================  ==============  ==============
top, all drawn caught (bar 26)         27 of 30        28 of 30
top, control caught (bar 14)           17 of 20        17 of 20
lane, all drawn caught (bar 26)        26 of 30        28 of 30
lane, control caught (bar 14)          16 of 20        17 of 20
=====================================  ==============  ==============

The top's figure after counts two mutants caught by a hang, as before. The
twelve runs take 8.8 s together in Verilator, and coverage of the top's RTL
is 100% of lines (1287) and of branches (652). ``make bench-sim`` passes all
twelve runs in the four-state simulator.

APB ready flag at the minimum APB reset
---------------------------------------

The survivor at ``apb_bridge.sv:67`` holds the core side's ready flag at 1,
so the bridge runs again from the edge at which its synchronized copy of
``apb_rst_n`` rises, even while an access abandoned by the APB reset is
still on the register bus. In the design the flag stays low until that
access is answered, and its answer is discarded. The ``reset_apb`` run now
asserts an APB reset of the minimum length in each ``core_clk`` cycle of a
store access while four lanes read the same bank (record *Bench: frames
without EOF, primitive rules inside frames, APB reset at a busy bank*). The
mutant still survives, because no input reaches it at that length. The
cycle counts are as follows.

Count ``core_clk`` edges from the one at which the bridge issues the access
(edge 0). The store port takes it at edge 2 and the bank serves it after
waiting W cycles. The bank output register is loaded at edge 4+W, the answer
is registered at 5+W, and the bridge sees it in the cycle that ends at edge
6+W. Let F be the edge at which the synchronized APB reset falls and R the
one at which it rises. An access can only be issued while the bridge runs,
so it is issued at F or before. The mutant differs only if the answer comes
in a cycle that starts at R or later, which needs 5+W >= R - F.

=====================================================  ================
Quantity                                               Cycles
=====================================================  ================
minimum APB reset, 100 ns over 9.411 ns                10.6
R - F, both ends passed through two flops              10 or 11
bank wait needed, W >= R - F - 5                       5 or more
bank wait that the lanes can cause                     at most 4
=====================================================  ================

A bank waits for an APB access only in cycles whose owner lane has a request
there, and each lane owns one cycle in four. Five blocked cycles in a row
therefore need one lane to be served twice at the bank 4 cycles apart. Body
reads of one lane reach a bank once in 16 cycles. The primitive loader works
one rule at a time and sends its store read after the descriptor fetch, so
one lane's loader reads lie at least 10 cycles apart, and the loader does not
read while that lane substitutes. With all four lanes reading one bank the
access waits at most 4 cycles, one short of the 5 needed. The ``slots`` run
agrees at the pins: a store access while four lanes substitute takes at most
239.0 ns against 199.0 ns with idle lanes, two ``apb_clk`` cycles or about 4
core cycles more.

The minimum reset length alone does not rule the case out. The APB wait bound
in the Link jammer specification, section "APB wait bound", allows 16 cycles
at a bank, on the assumption that one lane's loader reads come 4 cycles
apart. The loader of this RTL never reads that often, and that is what keeps
the case out of reach.

Even where the answer came after R, the mutant would show at the pins in
only two ways. The first access that succeeds after the reset can move one
``apb_clk`` edge earlier, which section "First transfer after a reset" allows
(A5 or later). A wrong read needs the stale acknowledge to reach the APB
half after that half sees the ready flag, at A4 or later, because an
acknowledge that arrives earlier is dropped. Half of the sweep's trials
therefore read ID with its setup phase sampled at A5, in place of the access
in the first cycle after the reset. The sweep was also run outside the bench
with the APB reset shortened to 40, 60, 70 and 80 ns, and at 40 and 100 ns
with the read at each of edges 3 to 7. The mutant survived every variant.
Only the first effect was seen (trial 302 at every length tried, an ID read
at A5 that succeeded with the mutant and ended with PSLVERR in the design).

Not covered
-----------

The loader's pass phase and its enable-to-load window need a model that
times the loader. The APB ready mutant needs a store access that waits 5
cycles or more at its bank, which no input reaches on this RTL (see above).
