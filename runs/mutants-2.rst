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
top ``apb_bridge.sv:67`` ready stuck at 1  shows only when a core access outlives a     none yet
                                           short APB reset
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

Not covered
-----------

The loader's pass phase and its enable-to-load window need a model that
times the loader. The APB ready mutant needs an access that outlives a short
APB reset, which no case sends yet. A frame without EOF is still not counted
as a frame error by the model, which no case relies on.
