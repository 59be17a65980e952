Bench: the CRC hold of release 1.1
==================================

Release 1.1 holds a SATA frame dword of an XOR frame with the ``crc`` bit
back across a run of primitives and filler (*Link jammer specification*,
section "Recomputed CRC behind a run"). The reference model now models that
output path: it looks 8 cycles ahead of each frame dword, holds the dword,
repeats the run's primitive in its slot and in place of CONT and filler, and
releases the dword as the recomputed CRC or unchanged. SAS keeps the rule of
release 1.0, a CRC beyond the look-ahead leaves as received and event 7
pulses at its EOF. The 1.0 model of a kept SATA CRC is gone.

Cases added
-----------

All cases run on the four lanes at once, inside existing runs. The bench
still has its twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Sent
   * - sata, full rate
     - EOF 8 slots after the CRC dword (not held), 9, 25 (the run starts with
       an ALIGN pair), 200 (CONT filler with ALIGN pairs inside) and 12
       (plain repeated R_IP). Runs between data dwords of 30 (the held dword
       leaves unchanged), of 200 right before a CRC dword that is itself the
       XOR index, and of 6 (in sight). Three back-to-back frames. A run in
       which the lane inserts its own ALIGN pair.
   * - sata, 12 valid cycles in 17
     - Distances 8, 9, 25 and 200, and a run between data dwords.
   * - sata, no EOF
     - A run that ends in two SYNCs (lanes 0 and 1) or four (lanes 2 and 3),
       then a new SOF.
   * - sata, SYNC before the EOF
     - A CRC dword with a SYNC and then the EOF in sight (recomputed), and a
       held CRC whose release an ALIGN pair delays until both the SYNC and the
       EOF are in sight (leaves unchanged, event 7 pulses).
   * - sas
     - XOR frames with the ``crc`` bit and 6, 7, 8, 9 and 40 primitives after
       the CRC dword. Event 7 must rise by exactly 3.

In these sections the model must see all twelve kinds of run on every lane,
and no held dword may be lost. The event 7 counter must not move for the SATA
frames, and every frame's CRC must check at the receiver.

Link checker
------------

A checker on each lane's ``phy_tx`` port decodes the words as a receiver
does (8b/10b with running disparity, then the SATA CONT state and the SAS
and SATA descrambler) and checks the stream on its own, not against the
model: every frame's CRC where all frames must leave good (the new sections,
``fifo`` and ``workload``), ALIGN in whole pairs with at most 254 other
dwords between pairs, no data dword outside a frame or CONT filler, and the
FIFO's high-water mark in the lane's STATUS register at 31 or less at the end
of each section.

Each check was seen to fail once: the plusarg ``+link_fault`` corrupts only
the checked copy of lane 1's stream.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Fault
     - Run
     - Message
   * - symbol
     - fc
     - symbol 1 (11d) has the wrong disparity
   * - cont
     - sata
     - frame of 9 dwords fails its CRC at the receiver (the fault hides the
       primitive that ends the filler, so a data dword follows filler)
   * - align
     - sata
     - 1 ALIGN in a row, not whole pairs
   * - fill
     - fc, sata
     - data dword 12345678 outside a frame and outside CONT filler
   * - fifo
     - fifo
     - FIFO level 0, high-water 32, above 31

With the model's look-ahead set to 9 cycles in place of 8, the ``sata`` run
fails with 40 mismatches.

Results
-------

All twelve runs pass in Verilator on the patched RTL with the merged bench
(sign-off's bench check, 15 of 15 items, 43 s with its build). The bench's
figures are unchanged: read latency bound 7, 4 store dwords per cycle, 1
lane dword per cycle, 0 lost, 20,619 cycles in the sustained window. On an
earlier version of the patch, before the end of a run was found a cycle
early, the lane's mutants were 28 of 30 and 18 of 20. The one survivor in
the new logic, the SYNC term of the end of a run, is caught by the SYNC
before the EOF case. The other survivors are the four of release 1.0.

A later case in ``sata`` holds a CRC dword on every lane whose only HOLDA in
sight stands 1 to 8 cycles after it, behind an ALIGN pair and up to five
cycles with ``phy_rx_valid`` low. It catches survivor 105 (the plan register's
primitive test in ``look_repeat_found``) at 7 cycles on lanes 1 and 3, which
put an ALIGN pair between the two HOLDAs. The lane's control mutants rise from
17 to 18 of 20, with 28 of 30 over all.

During the work, the run that ends in SYNC first failed (``sata``, 267.749
us, lane 0, output 5887: the model sent a HOLDA repeat and the RTL the held
dword 2 slots early). The specification was then settled so that a SYNC ends
a run, and the model follows it.

Not checked
-----------

* The ALIGN spacing is checked only from the first pair after a reset or a
  protocol change. The spacing check and "CONT follows no primitive" were
  never seen to fail.
* A data dword after filler is found through the receiver's CRC, so only
  where every frame must leave good.
* The FIFO limit is read at the end of sections, not in every cycle, and the
  ``workload`` run never raises the level.
* Four lanes at once are covered in ``sata``. ``fifo`` and ``workload`` run
  FC and carry no hold.
* Not sent: a held dword while the FIFO holds words, a hold with no
  primitive to repeat, a lost held dword, a primitive rule acting inside a
  run, and a SATA hold in ``workload``.
* The SAS rule that an idle dword descrambles to zero is not checked by the
  link checker, since the bench's idle stream is not kept in step with the
  lane.
