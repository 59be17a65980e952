Bench: frames without EOF, primitive rules inside frames, APB reset at a busy bank
===================================================================================

Release 1.0 left three holes in the bench: the reference model did not count
a frame without an EOF as a frame error, no case sent a primitive that a
primitive rule changes inside a frame, and the APB ready mutant survived
because no case reset the APB side at its minimum length while a slow
core-side access was in flight. The cases below were added to existing runs
and run on the released RTL of commit be53270, which is unchanged. The
bench still has its twelve runs.

Cases added
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - Sent
     - Checked
   * - errors
     - On FC, SAS, SATA and FC lanes: an 8-dword frame left open and
       followed at once by the SOF of a matched frame, and a 10-dword frame
       left open with a gap of 6 words before the next matched frame. Then a
       40-dword frame cut 24 cycles after its SOF by a core reset of the
       minimum length, and after the reset the rest of that frame (20 data
       dwords and its EOF) and a matched frame.
     - every output dword, capture tap, counter and IRQ_STATUS against the
       model, two frame errors per lane for the open frames, none after the
       reset
   * - fc, sas, sata
     - A matched and an unmatched primitive before frame dwords 2 and 9 of
       14-dword frames, and the matched one between frames. The frames pass
       unmatched, carry XOR with a new CRC (index 3) and without (index 4),
       are dropped, carry the PRIM frame action, or are substituted by a body
       of 4 dwords (shorter) and of 12 (longer). Lanes 0 to 3 apply PRIM,
       XOR, DROP and PRIM from the high half of the store word. The
       primitives are R_RDY and NOS on FC and SAS, R_IP and HOLDA on SATA.
     - outputs, counters and IRQ_STATUS against the model, and that each
       lane changed primitives inside passing, XOR and substituted frames and
       left some unchanged in dropped frames and discarded bodies
   * - reset_apb
     - Four lanes substitute 64-dword bodies from the bank of the target
       word, and an APB store access to that bank is cut by an APB reset of
       the minimum length (5 ``apb_clk`` cycles, 100 ns), asserted 0 to 25
       ``core_clk`` periods after the access's setup edge, which covers the
       whole access (26 trials).
     - the access in the first cycle after the reset ends with PSLVERR, or
       in half the trials an ID read whose setup phase is sampled at edge 5
       returns the ID, the target word is whole old or whole new, a cut write
       that completed without PSLVERR was performed, outputs and counters

The model now pulses event 4 (frame error) when a SOF arrives inside an open
frame, as the specification asks in section "Protocols and what the lane
recognizes". A frame cut by a core reset has no event of its own, because
the counters are reset with the lane, and its rest arrives outside a frame,
where the EOF passes as an ordinary primitive.

Results on 1.0
--------------

All twelve runs pass on the released RTL, in Verilator (sign-off's bench
check) and in the four-state simulator (``make bench-sim``). No design defect
was found::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 37 s

    errors: frames without an EOF, closed by the next SOF
    errors: counters checked, frames out 75 72 71 74
    errors: frames cut by a core reset of the minimum length, and their rest after it
    errors: counters checked, frames out 76 73 71 75
    sas: lane 2: primitives changed inside frames, pass 4, XOR 4, body 2, not applied 6
    sas: lane 2: primitives changed inside frames, pass 8, XOR 4, body 2, not applied 2

The first run of the new cases failed twice, both times through mistakes of
the bench:

* ``sas``, lane 2 (DROP on the matched primitive), output 524 at 111,039 ns:
  the recomputed CRC of an XOR frame was ``e75e4eff`` on the link, the model
  expected ``41e5b4a4``. The SAS fill word that replaces a primitive inside
  a frame is a data dword, so it is a frame dword of the emitted frame. The
  lane's CRC covers the two fill dwords (descrambled CRC ``b4db75e8``), and
  the model had left them out (``12608fb3``). The specification recomputes
  the CRC over the emitted data, so the model was corrected.
* ``reset_apb``, lanes 1 and 2 at 173,074 ns: ``ordered set b5b595bc starts
  at positive disparity``. The new case had switched the SAS and SATA lanes
  to FC while their outputs still carried the old protocol's words, which
  the specification allows only while the link is idle or the lane is in
  reset. The case now keeps each lane's protocol.

The check that a cut write which completed without PSLVERR was performed
had never fired before, in ``reset_core`` and ``reset_apb`` alike. It read
the status of the access in the first cycle after the reset, which always
ends with PSLVERR, in place of the cut transfer's own. The cut transfer now
keeps its status, and both runs pass with the check in force.

The lane agrees with the model on every other point that the new cases
reach: a frame without EOF counts one frame error, a primitive rule changes
primitives inside passing, XOR and PRIM frames and in the header of a
substituted frame, and it neither changes nor counts primitives inside a
dropped frame or those that a body discards.

Bench time
----------

The twelve runs were timed one after another from sign-off's own Verilator
build, each run the best of three, on the bench of commit 7034e12 and on
this one.

================================================  ==========  ==========
Figure                                            before      after
================================================  ==========  ==========
twelve runs in Verilator, one after another       7.6 s       8.9 s
``errors``                                        0.48 s      0.66 s
``fc``, ``sas``, ``sata``                         1.78 s      2.40 s
``reset_apb``                                     0.63 s      1.27 s
sign-off's bench check with its build             35 s        37 s
``make bench-sim``, twelve runs                   not timed   17.9 s
================================================  ==========  ==========

Mutants
-------

Both levels were run with ``signoff run signoff/NAME.toml --only mutants -j
4`` on the released RTL, with the bench of commit 7034e12 (top only) and
with this one. The draw is unchanged and no score moved::

    note: survivor 19 (all): rtl/top/apb_bridge.sv:67: 'apb_alive & (ready | ~busy)' stuck at 1, in the logic of u_apb_bridge.ready
    note: survivor 90 (control): rtl/lane/lane_planner.sv:109: 'state == DISCARD' stuck at 1, in the logic of u_tx.u_planner.frame_start

=====================================  ==============  ==============
Figure                                 before          after
=====================================  ==============  ==============
top, all drawn caught (bar 26)         28 of 30        28 of 30
top, control caught (bar 14)           17 of 20        17 of 20
lane, all drawn caught (bar 26)        28 of 30        28 of 30
lane, control caught (bar 14)          17 of 20        17 of 20
=====================================  ==============  ==============

The top's figures count two mutants caught by a hang, as before. The lane's
figure before is the one of release 1.0, since its mutants were not run
again on the old bench. The survivors are those of the record *Mutants:
second round on both levels*. The APB ready mutant at ``apb_bridge.sv:67``
survives the new sweep, and that record now gives the cycle counts: at the
minimum APB reset the cut store access would have to wait 5 cycles or more
at its bank, and four substituting lanes hold a bank for at most 4. The
lane's survivor at ``lane_planner.sv:109`` shows only for a SOF that reaches
the action unit inside a substituted body, which needs a matched frame
without EOF, whose action lies outside the specification's limits, so the
open frames of ``errors`` are sent unmatched and do not reach it.

Not covered
-----------

A frame without EOF is sent only unmatched, with at least six frame dwords,
so that its decision is made at dword 5. The specification puts the action on
such a frame outside its limits, and a shorter open frame has no deciding
dword, so neither case is sent. The bench compares the outputs of the open
frames with the model's pass-through, which the lane meets, although the
specification does not require it. A primitive rule whose PRIM operand is
not a valid primitive, inside a frame, is not sent. The SATA cases put
R_IP and HOLDA inside frames and do not combine a primitive rule with a HOLD
and CONT run.

Where the cases live
--------------------

The released bench stays as it is, so that release 1.0 still builds and signs
off. These cases are part of the release 1.1 bench in the ECO patch
(``eco/crc_hold/crc_hold.patch``), together with the cases of the CRC hold
(record *Bench: the CRC hold of release 1.1*). There the link checker's fill
rule is left out while the rest of the cut frame arrives without its SOF,
since those data dwords stand outside any frame on purpose.
