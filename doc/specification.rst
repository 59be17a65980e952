=========================
Link jammer specification
=========================

The link jammer sits in line with four ports of a SAS, SATA and Fibre Channel
protocol analyzer. Each port has a lane that takes one aligned 40-bit word of
four 10-bit symbols per cycle from the PHY quad, decodes it, follows its
primitives and frames, and matches frame headers against masked rules. On a
match the lane can corrupt a dword, drop the frame to fill words, or replace
the frame body or a primitive with content from a shared substitution store.
It then recomputes the CRC, rescrambles, re-encodes and returns one word per
cycle to the PHY. A 36-bit capture tap carries the decoded dwords to the trace
engine.

The design has two levels. The lane (module ``lane``) is hardened once and
placed four times as ``u_lane0`` to ``u_lane3``. The top (module ``jammer``)
holds the lanes as macros, the store of eight 512x64 single-port SRAM banks
(32 KiB), a 4x8 read crossbar, a 32-entry descriptor table, 32 event counters
and an APB3 slave. The process is IHP SG13G2 and the chip carries one jammer.
Release 2.0 doubles the store to 64 KiB in the same outlines, and section
"Release 2.0" gives where it differs from releases 1.0 to 1.2 (1.x below).

Ports, registers, field layouts and the values that the lane recognizes are
given in *Link jammer interface*. This document gives the behaviour and the
derivations behind the main sizes.


Lane
====

Pipeline
--------

The lane runs on ``core_clk`` alone. All stages advance in each cycle, and
a valid bit travels with each word, so the delay through the lane is a fixed
number of cycles whatever the valid pattern.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Stage
     - Unit
     - Work
   * - 1
     - input register
     - 40-bit word and valid from the PHY
   * - 2 to 3
     - decoder
     - four 8b/10b decodes in parallel, running disparity chained through the
       four symbols, code-violation and disparity-error flags per symbol
   * - 4
     - classifier, descrambler
     - finds primitives, keeps the SATA CONT state, marks filler and
       descrambles
   * - 5 to 6
     - tracker
     - SOF, EOF and in-frame state, dword index, frame number, deletable bit,
       received CRC check, capture tap registers
   * - 7
     - matcher
     - ``MATCH_RULES`` masked rules over header dwords 0 to 5
   * - 8 to 27
     - delay line
     - 20 cycles whatever the valid pattern, and carries the valid bit
       (a shift register up to release 1.1, a gated ring from release 1.2)
   * - 28
     - fill-word FIFO, write side
     - 32 entries of 37 bits (data, K flags, filler bit), drops deletable
       fill words
   * - 29
     - action unit (planner)
     - chooses the dword for each output slot and sends store reads
   * - 30 onward
     - plan delay and output path
     - 7-cycle plan delay, merge of store data, CRC recompute, rescramble,
       8b/10b encode, output register

The planner works 7 cycles ahead of the merge, so each store read that it
sends has 7 cycles to return before its data is used.

The output carries exactly one slot per valid input word, in the same valid
pattern, delayed by the lane's fixed latency. ``phy_tx_data`` is not defined in
cycles where ``phy_tx_valid`` is low. The testbench takes the latency from the
first valid word after reset and holds every later slot to it.

Decoding and encoding
---------------------

Running disparity starts negative after reset and is updated only on valid
words. A symbol that is not a valid code for the current running disparity
raises a code violation, and a valid code of the wrong disparity raises a
disparity error. After a disparity error or a code violation the running
disparity is the one that the 8b/10b sub-block rules give at the end of the
received symbol (IEEE 802.3, clause 36). A sub-block with more ones than
zeros, or 000111 or 0011, ends positive. One with more zeros than ones, or
111000 or 1100, ends negative. Any other sub-block keeps the disparity before
it, and fghj comes last. A byte received with a code violation is carried
down the lane as K0.0 (K flag set, value 8'h00), which is no valid control
code.

The encoder computes each symbol for both starting disparities in parallel, so
the cycle holds only a chain of four 2:1 selects on the disparity bit. Valid
control codes are K28.0 to K28.7, K23.7, K27.7, K29.7 and K30.7. Any other byte
with a K flag, K0.0 included, is sent as a code violation with one of two
balanced codes that are invalid for both running disparities and leave the
running disparity unchanged:

.. list-table::
   :header-rows: 1

   * - Running disparity
     - abcdei fghj
     - Symbol bits [9:0] (bit 0 is a)
   * - negative
     - 001111 0001
     - 10'h23C
   * - positive
     - 110000 1110
     - 10'h1C3

Received disparity errors are therefore corrected on the way out, and code
violations stay visible on the link.

For Fibre Channel the encoder also chooses the second symbol of every EOF from
the running disparity at the start of that word, D21.4 when it is negative and
D21.5 when it is positive, so that the EOF always ends negative. This holds for
frames that the lane changed and for frames that it passes. IDLE and SOF are
defined only from negative disparity, and a changed body or CRC would
otherwise leave the link at the wrong disparity.

Protocols and what the lane recognizes
--------------------------------------

The protocol of each lane is set by ``CTRL.protocol`` (FC, SAS or SATA, and
the fourth code behaves as FC). The values of the primitives and ordered sets
below are listed in *Link jammer interface*, section "Recognized dwords".

A decoded dword is a *primitive* when its K flags are 4'b0001 and byte 0 is
K28.5 or K28.3. The lane then recognizes, per protocol:

* FC. SOF and EOF ordered sets by their second byte and their equal third and
  fourth bytes, and IDLE. Other K28.5 dwords are ordinary ordered sets.
* SAS. SOF, EOF and the four ALIGN values. Other primitives pass
  unchanged and are not deletable.
* SATA. SOF, EOF, ALIGN and CONT, and the other named primitives by value.

A dword with a K flag that is not a primitive (a code violation, for example)
is an *errored* dword. Inside a frame it counts as a frame dword, so one bad
symbol does not shift the header. Outside a frame it passes unchanged and is
not deletable.

A frame opens at a SOF and closes at the next EOF. *Frame dword* i is the i-th
dword after the SOF that is neither a primitive nor filler, counting from 0.
The CRC dword, which is the last frame dword before the EOF, counts like any
other. An EOF outside a frame passes as an ordinary primitive, except that
in FC its second symbol is written from the running disparity as for every
EOF (see "Decoding and encoding"). A frame that is not closed by an EOF is
counted as a frame error, and the action applied to it lies outside the
specification's limits.

In SATA, every dword after a CONT that is not a primitive is *CONT filler*,
until the next primitive. An errored dword there is filler too, but it is
never deletable. Filler can occur inside and outside frames. It is
never descrambled, rescrambled or compared, and a filler bit travels with it
down the lane so that the rescrambler skips it too. ALIGN is transparent in
SATA and does not end the filler.

In SAS, a data dword outside a frame is an *idle dword*. It is scrambled, and
descrambled it is zero.

Scrambling
~~~~~~~~~~

SAS and SATA are scrambled and FC is not. The scrambler is the LFSR
G(x) = x^16 + x^15 + x^13 + x^4 + 1, set to 16'hFFFF at reset and at every
SOF. It yields one
32-bit value per step, the first two after the SOF being 32'hC2D2768D and
32'h1F26B368. It steps on each frame dword, CRC and errored dwords included,
and in SAS also on each idle dword. In SAS it steps as well on an errored
dword outside a frame, which takes the place of an idle dword. Only the bytes
of an errored dword without a K flag are descrambled, inside and outside
frames. It does not step on a primitive or on filler.

Each protocol applies the value to its own dword. SATA writes the first byte
on the wire in bits 7:0, as *Link jammer interface* writes data, so its
descrambled value is the received data XOR the scrambler value. SAS writes the
first byte in bits 31:24, so its dword is the byte reverse of data and its
descrambled value is the received data XOR the byte-reversed scrambler value
(32'h8D76D2C2 for the first value). An SSP frame whose FRAME TYPE is 01h and
whose next 23 bytes are 0 thus arrives as 32'h8D76D2C3, 32'h68B3261F,
32'h6C4308A5, 32'h54D35234, 32'h0295558A and 32'h1BBE1ABB and descrambles to
32'h00000001 and five zeros. The rescrambler on the output side
keeps its own state by the same rule over the emitted stream, so a frame that
passes unchanged leaves with the bits it arrived with. Both scramblers keep
their state across a change of ``CTRL.protocol``.

CRC
~~~

The CRC is CRC-32 with polynomial 32'h04C11DB7, computed on descrambled data
over the frame dwords from dword 0 up to but not including the CRC dword.
The register shifts left, and each protocol's standard sets the order in
which the bits of a dword enter it, its start value and the CRC field:

.. list-table::
   :header-rows: 1
   :widths: 10 36 22 12 20

   * - Protocol
     - Defined in
     - Bits fed
     - Start
     - CRC dword
   * - FC
     - *Fibre Channel Framing and Signaling* (FC-FS), its section on the
       CRC: the CRC-32 of IEEE 802.3 over the frame in transmission order,
       byte 0 first and bit a (bit 0) of each byte first
     - data[0] first, up to data[31]
     - 32'hFFFFFFFF
     - the complemented register, bit-reversed
   * - SAS
     - *Serial Attached SCSI - 1.1* (SAS-1.1), link layer, its section on
       the CRC, over the standard's dword, which is the byte reverse of data
     - data byte-reversed, bit 31 first: data[7] down to data[0], then
       data[15:8], data[23:16] and data[31:24] in the same way
     - 32'hFFFFFFFF
     - the complemented register, byte-reversed
   * - SATA
     - *Serial ATA Revision 3.0*, link layer, its section on the CRC
     - data[31] first, down to data[0]
     - 32'h52325032
     - the register

The FC CRC is therefore the ordinary reflected CRC-32 of the frame's bytes,
as Ethernet and FCoE use it. For FC frame dwords 32'h03020106, 32'h06050400,
32'h00290008, 32'h00000000, 32'hFFFF1234, 32'h00000000 and 32'h44332211, for
example, the CRC dword is 32'h519A53C3.

The tracker feeds each frame's CRC dword in the same way as the other frame
dwords, byte-reversed in SAS, and checks the residue: 32'hC704DD7B for FC and
SAS, 0 for SATA. It
raises a frame error when the residue differs. A frame without a CRC dword
(SOF followed by EOF) also counts as a frame error.

Matching
--------

Each lane has ``MATCH_RULES`` rules (4 by default). A rule has an enable bit,
a kind (frame or primitive), a descriptor index and six value and mask words.
A mask bit of 1 compares that bit.

A *frame rule* matches a frame when, for each i from 0 to 5 with MASK_i not
zero, the frame has a frame dword i and ``(dword_i ^ VALUE_i) & MASK_i`` is
zero. Only the data bits of descrambled dwords are compared, in the
interface's notation with byte 0 in bits 7:0, so the FRAME TYPE of an SSP
frame is VALUE0[7:0]. Dwords whose mask
is zero need not exist, so a rule on dword 0 alone also matches a SATA FIS of
one dword. A rule takes part in a frame only if it is enabled when the frame's
SOF passes the matcher. The lowest numbered matching rule wins and names the
descriptor. Every frame that reaches its deciding dword has exactly one match
result, and partial matches are cleared at each SOF. A frame that the next
SOF ends before its dword 5, without an EOF, has no match result and no hit,
and its SOF raises the late-decision event at the action unit.

The *deciding dword* of a frame is its frame dword 5, or its EOF when the frame
ends before dword 5, or the SOF itself when no frame rule is enabled at the
SOF. The match result leaves the matcher with the deciding dword.

A *primitive rule* is compared against each primitive, inside or outside a
frame, at the edge at which the primitive becomes the head of the fill-word
FIFO (the edge that offers it, when the FIFO is empty). ``CTRL.enable`` is
sampled at the same edge, and the result is kept while the primitive waits
there. SOF, EOF and ALIGN are not matched. It matches
when ``(dword ^ VALUE0) & MASK0`` is zero. The lowest numbered enabled rule
whose primitive register is loaded wins. VALUE1 to VALUE5 and their masks are
not used by primitive rules.

Decisions
~~~~~~~~~

When a match result with a hit arrives and ``CTRL.enable`` is 1, the lane
fetches the named descriptor over its descriptor port (3 cycles) and takes one
cycle to decide. It writes the decision into an 8-entry table indexed by the
frame number, which counts SOFs modulo 8 from 0 after reset. A result without
a hit, or any result while ``CTRL.enable`` is 0, writes PASS one edge after it
leaves the matcher (edge d + 7 of the table under "Delay line"). The tracker
clears the entry of each frame as its SOF passes.

When a SOF reaches the action unit and its entry is not yet written, the frame
passes unchanged and the late-decision event pulses. This also happens when the
result would have been no hit. With the FIFO empty, a decision is in time when
the deciding dword enters the input register at most 16 cycles after the SOF
did, and a PASS written without a fetch when it enters at most 20 cycles
after. Each word that the FIFO holds when the SOF is written adds one cycle
to either bound. The derivation is given under "Delay line" below. A frame with HOLD or CONT
inside its header has no such bound and can be late.

The lane latches the descriptor when it decides, so a later APB write to that
descriptor does not change the frame.

Actions
-------

The action unit applies the decision when it takes the frame's SOF.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Action
     - Output
   * - PASS
     - The frame leaves unchanged.
   * - XOR
     - Frame dword ``index`` leaves as ``data ^ mask``, K flags unchanged. The
       received CRC is kept unless the descriptor's ``crc`` bit is 1, in which
       case the CRC dword is recomputed over the emitted data, even when
       ``index`` points at the CRC dword. The recomputed CRC dword keeps the
       K flags of the received one, so a code violation in it stays one. In
       SATA this holds whatever the
       number of primitives and filler dwords between the CRC dword and the
       EOF (see "Recomputed CRC behind a run" below). A frame without dword
       ``index`` is otherwise unchanged.
   * - DROP
     - Every dword from the SOF to the EOF leaves as the protocol's fill word,
       except ALIGN, which passes.
   * - BODY
     - The SOF and frame dwords 0 to 5 pass, with the primitives and filler
       before dword 6. Then ``length`` dwords are read
       from the store, starting at word ``address`` with its low half first
       and wrapping from word 4095 to word 0. The new CRC and the EOF follow.
       The frame needs a frame dword 6, which may be its CRC, and a frame
       without one passes unchanged.
   * - PRIM, and codes 5 to 7
     - The frame leaves unchanged.

Substituted bodies
~~~~~~~~~~~~~~~~~~

While the new body is emitted, each body dword takes and discards one
received word of the old body, as long as any are left before the received
EOF. Received primitives inside the old body are discarded with it, because
the received frame's flow control no longer describes the frame that leaves.
An ALIGN that reaches the head of the FIFO is the exception: it passes in its
slot, and the planned dword waits for the next slot. The CRC of a substituted
frame is always recomputed.

A *shorter* body is followed at once by its CRC and EOF, and these two slots
also take and discard received dwords. The received words left over after the
new EOF, up to and including the received EOF, leave as fill words, except
ALIGN, which passes.

A *longer* body continues after the old body is used up without taking words
from the FIFO, which holds the words that arrive meanwhile. Its CRC is also
emitted without taking a word, and its EOF takes the received EOF. The body is
cut at the FIFO limit given under "Fill-word FIFO and slots", and the cut
raises the action-cut-short event.

The EOF of a substituted frame is the received frame's own EOF whenever that
EOF is at the head of the FIFO in the new EOF's slot, which is always the case
for a body at least as long as the received one, cut or not. Otherwise (a
shorter FC body) the frame ends with EOFn, because the received EOF's type is
not known yet. SAS and SATA have one EOF value each.

Recomputed CRC behind a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output path finds the CRC dword of an XOR frame with the ``crc`` bit by
looking for the EOF in the 8 cycles that follow each frame dword, over its
plan delay, passing over primitives and filler. A SATA receiver that answers
a full buffer with HOLD makes the transmitter send HOLDA, and after two of
them CONT and filler, for as long as the receiver needs. The EOF can
therefore follow its CRC dword by any number of slots.

When a SATA frame dword of such a frame reaches the output path and neither
its frame's next frame dword, nor its EOF, nor a SOF or SYNC is in sight, the
dword is held back:

1. Its slot carries a repeat of the nearest primitive after it that is not
   ALIGN (HOLDA, for example), as that primitive leaves, after any primitive
   rule. The dword and its K flags wait in a register.
2. Until the run of primitives and filler ends, every CONT and every filler
   dword leaves as a repeat of the last primitive before it other than ALIGN
   and CONT. Other primitives leave unchanged, and every ALIGN keeps its
   slot.
3. The held dword leaves in the first slot other than ALIGN in which the end
   of the run is in sight, in place of the primitive or filler dword of that
   slot. It leaves as the recomputed CRC when the run ends in the EOF, and
   unchanged, counted into the CRC, when it ends in a frame dword, a SOF or
   a SYNC.

This rests on two rules of the Serial ATA specification (*Serial ATA
Revision 3.0*, Link layer, the description of CONTP and of repeated
primitives): every dword after CONT that is not a primitive is ignored up to
the next primitive other than ALIGN, and a repeated primitive means the same
however often it is repeated, so a run of repeats can stand for CONT and its
filler and one repeat can be added or taken away. The number of slots, the
place of every ALIGN and the number of other dwords between ALIGN pairs do
not change, and no word is written to or taken from the fill-word FIFO for
it. The ALIGN insertion rate, the FIFO levels, throughput and the store read
latency are therefore those of a frame without a run. A data dword never
follows filler in the output, because the held dword and the dwords after
it up to the end of the run follow a primitive. A held dword leaves later
than it arrived by up to the length of the run. The frame is reshaped in
this way even when it has no dword ``index``, since its CRC is still
recomputed.

The end of the run is in sight within those 8 cycles when ``phy_rx_valid``
is low in no more than 5 of any 17 consecutive cycles, as the PHY's 3 Gb/s
pattern is, and ALIGN primitives come in pairs with at least one other dword
between pairs. Outside those limits the run can end before the held dword
has left: the dword is then lost, the frame holds no other dword and leaves
one dword short with the received CRC, and the action-cut-short event pulses
at its EOF. A lane reset
clears the held dword with the rest of the output path.

SAS counts each primitive inside a frame (ACK, NAK and RRDY among them), so
none can be repeated or taken away. A SAS CRC dword whose EOF leaves more
than 8 cycles after it therefore leaves as received, and the lane pulses the
action-cut-short event at that EOF. Fibre Channel carries no ordered set
inside a frame, so its CRC dword always sits next to the EOF.

Release 1.0 of the lane has no held dword. There a SATA CRC dword whose EOF
leaves more than 8 cycles after it leaves as received, as in SAS, with the
same event.

Primitive actions
~~~~~~~~~~~~~~~~~

A primitive matched by a primitive rule is changed by the action in the rule's
primitive register.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Action
     - Output
   * - PRIM
     - The primitive is replaced by the register's operand, with K flags
       4'b0001. An operand whose byte 0 is not a valid control code leaves as
       a code violation in symbol 0.
   * - XOR
     - The primitive leaves as ``data ^ operand``, K flags unchanged.
   * - DROP
     - The primitive is replaced by the protocol's fill word.
   * - PASS, BODY and codes 5 to 7
     - The primitive is unchanged.

Primitive rules apply outside frames, inside frames that pass or carry XOR,
and to the primitives that pass inside a substituted body. They do not apply inside a
dropped frame. With ``CTRL.enable`` at 0 no primitive is changed.

Fill-word FIFO and slots
------------------------

Output slots are numbered like the valid input words. At slot k the write side
offers word k, the k-th valid word to leave the delay line. Let L(k-1) be the
FIFO level after slot k-1, the words written and not yet taken. In slot k:

1. Word k is dropped if it is deletable and L(k-1) > 0, and written otherwise.
2. The action unit then either takes the oldest word, which is word k itself
   when L(k-1) is 0, or takes none.
3. L(k) = L(k-1) + written - taken.

The action unit takes no word while it emits the added part of a longer body
with its CRC, and while it inserts a SATA ALIGN pair. In all other slots it
takes one word. The FIFO therefore fills only during lengthening and insertion,
and drains only by dropping deletable words.

.. list-table:: Deletable words
   :header-rows: 1
   :widths: 15 50 35

   * - Protocol
     - Deletable
     - Fill word emitted
   * - FC
     - An IDLE that is not among the first 6 ordered sets after an EOF. Only
       ordered sets count, data and errored dwords do not. The count
       restarts at each EOF, and before the first EOF after reset every
       IDLE is deletable. Nothing inside a frame is deletable.
     - IDLE
   * - SAS
     - Any idle dword outside a frame.
     - idle dword (data 0, scrambled on output)
   * - SATA
     - Outside a frame, CONT filler and the third and later dwords of a run
       of one primitive (same 32-bit value as the two before, ALIGN not
       counted). ALIGN, CONT and the first two dwords of a run are never
       deletable, and nothing inside a frame is.
     - SYNC

These rules keep the FC minimum gap of 6 ordered sets and all primitives
that gives a SATA CONT its meaning.

A body dword is emitted only when L(k-1) is 27 or less, whether or not it
takes a word. In the first body slot with L(k-1) of 28 or more the body is
cut, and its CRC and EOF follow at once. Each lengthening is thereby limited
by the entries free at the time. Successive lengthened frames share the same
32 entries, so a second frame that arrives before the FIFO has drained can add
only what the first left free.

SATA ALIGN insertion
--------------------

A SATA output must carry an ALIGN pair with at most 254 other dwords between
pairs. Received ALIGNs are not deleted, but a lengthened body delays them.
The action unit therefore counts the non-ALIGN dwords emitted since the last
ALIGN. When the count reaches 254 and the dword it would emit next is not an
ALIGN, it emits an ALIGN pair in that slot and the next, without taking
words. Insertion can fall anywhere, inside frames and substituted bodies
included, since ALIGN is transparent in SATA. It needs L(k-1) of 28 or less
in a body dword or CRC slot, and 29 or less elsewhere (the slot in which a
body starts included), so that the FIFO never
holds more than 32 words; above that the pair waits for the level to fall.
The count starts at 0 after reset. FC and SAS get no insertion.

A source that keeps to the rate needs no insertion while the FIFO level is
steady, because received pairs then leave with the same spacing. Each
insertion follows a rise of the level, and the received pair that was held
back follows within the FIFO's depth.

Store reads from the lane
-------------------------

The planner sends one store read per two body dwords, when it plans body
dword 2j. The read carries a 3-bit tag, the count of reads modulo 8. Responses
can arrive out of order and wait in an 8-entry response buffer indexed by tag.
Each word is used exactly 7 cycles after its request. A word that has not
arrived by then is an underrun. Its dword leaves with K flags 4'b0001 and data
32'h00000000, so that symbol 0 is a code violation on the link, and the
underrun event pulses. It counts as an errored frame dword, so the new CRC
covers it and the rescrambler steps on it, which keeps the far end's
descrambler in step.

The lane does not send two reads whose addresses agree in ``addr[1:0]`` within
4 cycles. Body reads keep this by construction (see "Read pipeline" below),
and the primitive loader waits for it. A bench-side checker asserts the rule
at the lane's request port.

Primitive registers
-------------------

Each rule has a primitive register holding a 32-bit operand, a 3-bit action
and a loaded bit. The loader refreshes the enabled primitive rules one at a
time in rule order. For each it fetches descriptor ``RULE_CTRL.desc`` at the
lowest priority of the descriptor port. For PRIM it then reads store word
``address`` and takes the half that ``half`` names. For XOR the operand is the
descriptor's mask, and for any other action it is 0.

A refresh pass starts when a rule's enable rises, and on a free-running
count of 64 cycles from reset that does not restart when an enable rises, so
the first timed pass after an enable comes within 1 to 64 cycles. A pass that is still running when the next is due is followed by the
next at once. The loader sends a store read only while no body substitution
is in progress and no BODY decision is pending in the decision table or at the
descriptor port, so its reads do not meet body reads. Clearing a rule's enable
clears its loaded bit at once, and the register reads as zero while it is not
loaded.

Top
===

Store and crossbar
------------------

Store addresses are 64-bit word addresses ``addr[11:0]``. The bank is
``addr[2:0]`` and the row is ``addr[11:3]``, so consecutive words lie in
consecutive banks. Bank b is ``u_bank<b>``.

A free-running 2-bit slot counter, 0 after reset, sets the owner of each bank
in each cycle. Bank b serves lane ``(slot + b) mod 4``.

.. list-table:: Slot schedule (lane served)
   :header-rows: 1
   :stub-columns: 1

   * - slot
     - bank 0
     - bank 1
     - bank 2
     - bank 3
     - bank 4
     - bank 5
     - bank 6
     - bank 7
   * - 0
     - 0
     - 1
     - 2
     - 3
     - 0
     - 1
     - 2
     - 3
   * - 1
     - 1
     - 2
     - 3
     - 0
     - 1
     - 2
     - 3
     - 0
   * - 2
     - 2
     - 3
     - 0
     - 1
     - 2
     - 3
     - 0
     - 1
   * - 3
     - 3
     - 0
     - 1
     - 2
     - 3
     - 0
     - 1
     - 2

Each bank has one holding register per lane. In its owner's cycle the bank
takes that lane's pending request, and when the owner has nothing pending it
takes a waiting APB access instead. A lane is served by banks b and b+4 in the
same cycles only, and by no other pair, which is why the lane keeps the
residue rule above.

Read pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Register
     - Place
   * - 0
     - lane request register (valid, address, tag)
     - lane, north edge
   * - 1
     - holding register of that bank and lane
     - crossbar strip, at the bank's address pins
   * - 2+w
     - SRAM address latch
     - bank
   * - 3+w
     - bank output register (64 data bits, lane, tag)
     - crossbar strip, at the bank's data pins
   * - 4+w
     - lane response input register
     - lane, north edge

The wait w is the distance to the lane's next slot at that bank,
``w = (l - b - s) mod 4`` for lane l, bank b and the slot value s in the cycle
after edge 1. It is 0 to 3 whatever the other lanes do. The return bus to lane
l is the OR of the eight bank output registers whose lane field is l, and the
residue rule leaves at most one of them valid in any cycle.

An APB store access is one SRAM access on one bank. A write writes one 32-bit
half under the SRAM's bit mask. The access waits in the crossbar until the
bank's owner has nothing pending.

Descriptor table
----------------

The table holds 32 descriptors of 64 bits in flip-flops, which are not reset.
It has four read ports, one per lane, each with a fixed latency: request
register in the lane at edge 0, index register in the top at edge 1, 32:1 mux
into the top's data register at edge 2, lane input register at edge 3. A
write to a descriptor's low word goes to one staging register shared by the
whole table. A write to its high word writes the high word and the staged low
word into the descriptor in one cycle. Reads over APB return the committed
descriptor, not the staging register.

Counters and interrupts
-----------------------

The top holds 32 counters of 32 bits, eight per lane, one for each event bit.
Each lane's ``evt`` outputs are registered in the top, and each pulse then
adds one. A counter wraps to zero, and the wrap sets that lane's overflow
status bit. An APB write sets a counter to the written value.

Overflow, underrun, late-decision and error events set bits in
``IRQ_STATUS``, which software clears by writing ones. The OR of the status
bits that ``IRQ_ENABLE`` enables is registered on ``core_clk``, passed through
``sync_2ff`` to ``apb_clk`` and registered again to drive ``irq``. The pin
follows a change of status or enable within one ``core_clk`` cycle and four
``apb_clk`` cycles.

APB slave and clock crossing
----------------------------

The slave is APB3 with PREADY and PSLVERR. It captures the address, direction
and write data in the setup phase and toggles a request, which crosses to
``core_clk`` through ``sync_2ff``. The core half acts on a toggle one cycle
after it is seen, performs the access over a registered register bus, and
returns the read data and an error bit with an acknowledge toggle that crosses
back the same way. Address and data are held stable across the crossing and
are its qualified data. PREADY stays low until the acknowledge arrives.

All registers and the store sit on the core side. While the APB half does not
see the core side as ready, an access completes in its first access cycle with
PSLVERR and is not performed. Accesses outside the mapped ranges also end
with PSLVERR.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 106.25 MHz (9.411 ns)
     - 25 MHz (40 ns)
     - 0.30 ns
     - 0.05 ns
   * - ``apb_clk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - 0.60 ns
     - 0.05 ns

``core_clk`` is the Fibre Channel word rate, 4.25 Gbaud over 40-bit words. SAS
and SATA at 3 Gb/s run on the same clock with ``phy_rx_valid`` high in 12 of
every 17 cycles and low in the others. ``apb_clk`` is asynchronous to
``core_clk``. Only the APB slave, its half of the crossing and the ``irq``
register run on ``apb_clk``. The lanes, the store, the crossbar, the
descriptor table, the counters and the registers run on ``core_clk``.

Resets
======

``core_rst_n`` and ``apb_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage ``reset_sync`` in its own
domain. Each domain also samples the other's reset through ``sync_2ff``, with
assertion and release both synchronized, and clears its half of the APB
handshake synchronously. Because the core half acts on a received toggle one
cycle after it sees it, the clear always wins over a toggle that changed with
the reset. No signal of a running domain changes asynchronously when the other
domain is reset.

The core side sets a ready flag once it sees the APB half out of reset and
no access on its register bus. Its synchronizer of the APB reset is cleared
by the core reset, so the flag rises at the third ``core_clk`` edge after
the core logic leaves reset, or after the APB half does. The APB half starts
core-side accesses only while it sees that flag through ``sync_2ff`` and sees
no core reset.

Each lane's ``rst_n`` comes from a retiming flip-flop in the top, cleared
asynchronously by the top's synchronized core reset and released on
``core_clk``. The lanes, ``phy_tx*_valid`` and ``cap*_valid`` therefore go low
in the same instant as the top's core logic. Control registers, valid bits,
pointers and counters are reset asynchronously. Wide data registers, the
store, the descriptor table and the rule value and mask words are not reset.

Reset of one domain
-------------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - ``core_rst_n`` alone
     - ``apb_rst_n`` alone
   * - ``phy_rx*``
     - Ignored. Words are lost.
     - Taken as usual.
   * - ``phy_tx*``, ``cap*``
     - Valids low from the assertion until the first word taken after release
       leaves the lane. Data not defined.
     - Unaffected.
   * - APB access starting during the reset
     - Completes with PSLVERR, not performed. Once the APB half sees the
       reset, this happens in the first access cycle.
     - Not accepted, PREADY stays low. After release it completes with
       PSLVERR, not performed.
   * - APB access in progress at the assertion
     - Completes with PSLVERR once the APB half sees the reset. A write may
       already have been performed in the store, a descriptor or a rule word.
     - Dropped. A write may or may not have been performed.
   * - ``irq``
     - Falls within four ``apb_clk`` cycles, since status and enables clear.
     - Low.
   * - Registers, counters, rules
     - Reset values.
     - Kept. Lanes and counters keep running.
   * - Scan ports
     - Unaffected.
     - Unaffected.

After either reset, APB accesses end with PSLVERR until the APB half sees
the core side ready. Software polls ``STATUS`` until a read completes without
error.

First transfer after a reset
----------------------------

When ``core_rst_n`` rises more than a setup time before a ``core_clk`` edge
E1, the top's core logic leaves reset after E2, the lanes after E3, and the
first ``phy_rx`` word taken is the one sampled at E4. The synchronized APB
reset reaches the core side at E4 and the ready flag is set at E5.

When ``apb_rst_n`` alone rises before an ``apb_clk`` edge A1, the ready flag
falls while the APB half is in reset. The APB half leaves reset after A2,
and the core side sets the flag again three ``core_clk`` edges later. The APB
half sees it after A4 or after A5, depending on the phase of the two clocks
(after A5 in most phases), so the first access that can succeed has its
setup phase sampled at A5 or A6.

A release inside a setup window can add one edge in either case.

Minimum reset length
--------------------

Each reset must be held low for at least 5 cycles of ``core_clk`` and 5
cycles of ``apb_clk`` (100 ns in functional mode), with both clocks running.
The figure covers the slower of the two requirements below with a margin of
about 1.6. Allowing one extra edge at each synchronizer for metastability:

* ``core_rst_n`` must be seen by the APB half, which takes up to 2 ``apb_clk``
  periods (40 ns). The APB half has then cleared its toggle within
  4 ``apb_clk`` periods of the assertion (80 ns). The core half's request
  synchronizer leaves reset after E2 and first samples that toggle at E3,
  two ``core_clk`` periods and a setup time after the release (about
  18.9 ns). The reset must therefore last 80 - 18.9 = 61.1 ns or more.
* ``apb_rst_n`` must be seen by the core half, which takes up to 2 ``core_clk``
  periods (18.8 ns). The core half has then cleared its toggle within 4
  ``core_clk`` periods (37.6 ns), well before the APB half leaves reset and
  samples it.
* Pipeline registers that must be cleared are reset asynchronously, so no
  pipeline needs clock edges during the reset.

Both resets together, from any start state, follow the same rule. In scan mode
``scan_mode`` holds every ``reset_sync`` output and each lane's ``rst_n``
inactive, so resets have no effect there.

Modes and scan
==============

The sign-off modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 25 MHz. ``scan_en`` opens all
clock gates through its test enable and selects the scan path. ``scan_mode``
forces the reset synchronizer outputs inactive so that shifting does not reset
the chains. In ``func`` both are 0.

All flip-flops are scan flip-flops. Chains do not mix clock domains, so they
need no lock-up latches. Each lane has 2 chains and the top has 2 on
``core_clk`` and 1 on ``apb_clk``. Lane c uses top-level chains 2c and 2c+1,
the top's ``core_clk`` chains are 8 and 9, and the ``apb_clk`` chain is 10.
Scan flip-flops are swapped in after the floorplan and stitched by location
after the first global placement. Until then the RTL ties the scan outputs
to 0.

Clock gates, synchronizers and SRAMs sit behind wrapper modules:
``clock_gate`` (sg13g2_slgcp_1, test enable on ``scan_en``), ``sync_2ff``,
``reset_sync`` and ``sram_512x64`` (RM_IHPSG13_1P_512x64_c2_bm_bist, BIST
inputs tied off, A_DLY tied high). Register banks with a write enable (rules,
primitive registers, descriptors, counters, FIFO entries, the response buffer)
are clocked through clock gates. Up to release 1.1 the delay line shifts in
every cycle and is not gated, because gating it on valid would count dwords
and break the fixed 7-cycle read timing. From release 1.2 its entries are
gated by a pointer that steps in every cycle, never by valid (see "Delay
line").

Scan leaves the lanes' pipelines, the delay ring's pointer among them, in
whatever state the last pattern gave. You must assert ``core_rst_n`` after
scan and before functional traffic.

Floorplan and clocking
======================

The top is a rectangle of 3:2 whose width is set by the four lanes in a row.
From south to north it holds:

1. the port strip, standard-cell rows about 25 um high that hold the buffer of
   every switching south port and the antenna cells beside the lanes' south
   inputs,
2. the lanes, lane 0 at the west, all in orientation R0, 20 um apart, with
   nothing placed in the channels between them,
3. the lane-side strip (descriptor table and read ports, counters, lane
   register fan-out, lane reset retiming),
4. the lower bank row, banks 0 to 3, mirrored so that their pins face north,
5. the crossbar strip (holding registers, arbiters, write muxes, bank output
   registers and the four 64-bit return buses),
6. the upper bank row, banks 4 to 7, with their pins facing south,
7. the north strip (APB slave, crossing, register decode, interrupt, clock and
   scan entry).

Bank b stands in column b mod 4, centred above lane b mod 4. Each bank is a
strip of 784.48 um by 191.34 um that blocks Metal1 to Metal4 and has all its
pins on one long edge, which faces the crossbar strip. Everything between the
lanes and the crossbar strip passes the lower bank row in the five channels
beside the banks, three between the columns and one at each outer edge. That
is about 420 signals, the lanes' store request and response buses and the
register bus. The longest wires, from lane 0 to banks 3
and 7, are about 4 mm long and have a full cycle, between the lane's request
register and the holding register.

Each lane's buses take a channel of their own. Lanes 0 and 1 use the channel
west of their bank, and lanes 2 and 3 the one east of it, which leaves the
middle channel to the register bus and the clock trunk. The return bus to a
lane is an OR over all eight banks, and left alone the placer puts all four
ORs near the middle of the crossbar strip. The gates that drive each lane's
``st_rsp`` pins are therefore fenced in sixteen rows at the top of that
lane's channel, and the rest of each OR is placed freely between them and the
bank output registers.

The global router counts tracks in gcells of 7.2 um from the die's origin.
Each bank row is placed so that a gcell line runs 1.5 um inside the bank
from its pin edge. The gcell along the pins then lies mostly outside the bank
and keeps most of its Metal2 tracks for the pins.

The SRAM's clock-to-data time at the slow corner is about 6.5 ns of the
9.411 ns period. The bank output registers must therefore sit within a few
tens of microns of the data pins, and the SRAM clock must not arrive later
than theirs.

The ``core_clk`` tree enters at the north edge and runs a trunk down the
middle channel to the crossbar strip, then to the SRAM clock pins, the top's
registers and the four lane clock pins. The lane clock pins are driven early
by the lane's own insertion delay, so that the lane's registers see the clock
when the top's do. ``apb_clk`` stays within the north strip.

.. list-table:: Layers
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply
   * - lane
     - Metal1 to Metal4
     - Metal1 rails, Metal4 and Metal5 straps, supply pins on Metal5
   * - jammer
     - Metal1 to Metal5
     - Metal5 straps over the banks onto their Metal4 pins, TopMetal1 onto
       the lanes' Metal5, TopMetal2 straps as the block's supply pins, fed
       at both ends

Sizes and margins
=================

Delay line
----------

The delay line must hold a frame's SOF until its decision is written. Number
the edges from the one at which the SOF enters the input register (edge 0),
and let the deciding dword enter it at edge d.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Edge
   * - deciding dword and match result leave the matcher (stage 7)
     - d + 6
   * - descriptor request register
     - d + 7
   * - descriptor in the lane's input register
     - d + 10
   * - decision written into the table
     - d + 11
   * - SOF written into the FIFO after the 20 delay stages, and read with
       its entry by the action unit in the following cycle
     - 27

The decision is in time when d + 11 is at most 27, that is d of 16 or less.
The slowest ordinary case is SATA at 12 valid cycles in 17 with an ALIGN pair
inside the header. The SOF is then followed by 8 valid words (the pair and
dwords 0 to 5), and with the invalid cycles spread through the 17-cycle
pattern dword 5 enters at cycle 12. Even if all five invalid cycles of one
pattern fall inside the header it enters at cycle 13. A 20-cycle line leaves
4 cycles of margin in the ordinary case, and 3 in the bunched one. Each word
that the FIFO holds delays the SOF by one more slot, which only adds margin.

From release 1.2 the line is a ring of 20 entries of 38 bits and a valid bit,
with a one-hot pointer that steps in every cycle, valid or not. At each edge
the entry under the pointer is read out, 20 cycles after its last write, and
written again with the new record. Each entry has its own clock gate, opened
by its pointer bit, by ``scan_en`` and during reset, so 39 of the line's 780
flops are clocked in a cycle where all 780 were before. The entry is chosen
for reading by an AND-OR over the pointer. The pointer resets to entry 0, and
it takes entry 0 again whenever no lower entry holds it, so a pointer that
scan left with no bit or several bits set is one-hot again within 20 cycles.
At the lane's ports nothing changes: the valid bit leaves the ring exactly as
it left the shift register, and so does the record in every valid cycle.
``phy_tx_data`` is not defined while ``phy_tx_valid`` is low, and there the
two can differ for 20 cycles after a reset.

Decision table
--------------

A decision entry is needed from the SOF's passage through the tracker until
the SOF reaches the action unit, which is 23 cycles plus the time to take the
words ahead of it in the FIFO, at most 54 input words in all. The entry of
frame n is cleared by the SOF of frame n+8. The specification's limit is
therefore at most 8 SOFs in any 56 consecutive input words. With their
six-dword headers, an FC frame and its minimum gap take at least 15 words and
a SAS frame at least 9. A SATA frame takes at least 7 words (SOF, one FIS
dword, CRC, EOF, WTRM, SYNC, X_RDY). All three protocols therefore keep to the
limit.

FIFO depth and greatest lengthening
-----------------------------------

The level rises only in slots that take no word, which are the added body
dwords, the CRC of a lengthened body and an inserted ALIGN pair. Added body
dwords stop at a level of 28. The CRC then brings it to 29, and an ALIGN pair
that falls due at that point brings it to 31. Another lengthening cannot start
above 27, and an insertion needs 254 emitted dwords, after which the pair that
was held back has passed. The level therefore never exceeds 31 of the 32
entries, and the margin of 4 covers the CRC, one ALIGN pair and one spare
entry.

From a FIFO at level L0, with no deletable words arriving, a body can be
lengthened by up to 29 - L0 dwords (28 - L0 added body dwords and the CRC).
From an empty FIFO this is 29 dwords. Each deletable word that arrives while
the body lasts is dropped and allows one more. A body can be shortened by its
whole length, down to the header with a new CRC and EOF.

Read pipeline and latency
-------------------------

With the edges of the read pipeline, a read returns at edge 4+w with w from 0
to 3, so a read takes 4 to 7 cycles at the farthest bank and under full
contention alike. The lane uses each word 7 cycles after its request, which
is the largest latency, so no pipeline station can be added to the path. At
most 4 reads are outstanding, one per two body dwords, and the 8-entry
response buffer holds them with room to spare.

Body reads keep the residue rule because words w and w+4 are 8 body dwords
apart, at least 8 cycles. Two bodies are separated by at least 9 dwords (CRC,
EOF, SOF and six header dwords), and passed primitives or inserted ALIGN pairs
only spread reads further. Within one lane the primitive loader does not read
while a body is in progress or pending.

APB wait bound
--------------

A lane holds its slot at a bank only while it has a request pending there.
Body reads reach one bank at most once in 16 cycles, so body traffic alone
takes at most one of a lane's four slots at that bank in 16 cycles. The
primitive loader reads once per rule and pass, one rule at a time, at least 4
cycles apart, so one lane can hold its slot at one bank for at most
``MATCH_RULES`` consecutive rounds of 4 cycles. With the four lanes loading
together in the worst alignment, every slot of 4 rounds is taken, and the APB
access is served in the next. It therefore waits at most 16 cycles at the bank
for up to 4 rules, and 4 x ``MATCH_RULES`` cycles above that.

Primitive-register refresh
--------------------------

One rule's refresh takes at most 16 cycles: up to 5 for a descriptor fetch
behind the lane's frame fetches, 3 for the fetch itself, 7 for the store read
and 1 to load. A pass of R enabled primitive rules therefore takes at most
16R cycles. A write that completes just after a rule's fetch is seen in the
next pass, which starts within max(64, 16R) cycles. An APB change to a
primitive's descriptor or store word therefore takes effect within
max(64, 16R) + 16R cycles after the write completes (128 cycles for 4
rules), plus the length of every body substitution that is in progress or
decided meanwhile.

Lane outline
------------

The lane is a rectangle whose width lets one bank column and one routing
channel stand above each lane at the lane pitch:

    W >= 784.48 + 65 - 20 = 829.48 um, rounded to W = 830 um.

The lane pitch is W + 20 = 850 um, and the channel beside each bank is
850 - 784.48 = 65.52 um, used as 65 um. On the kit's 0.48 um sites the width
is 830.40 um.

Lane utilization is the cell area of the RTL-freeze netlist (the lane's
synthesized netlist), with every flip-flop counted as its scan version, over
the core area. It must be 58% within half a point. Clock tree, hold and repair
buffers come later and are not counted, so the placed and routed lanes stand
a few points higher. ``check-utilization`` measures it and prints the placed
and routed figures beside it.

The height holds the netlist's cell area A at 58% in whole rows of 3.78 um:

    H = A / (0.58 x 830.40 um), rounded up to whole rows.

The plan's own registers, about 4,500 scan flip-flops per lane, put the first
estimate near 900 um. The synthesized lane holds 6,305 flops (the decision
table, response buffer, FIFO entries and output pipeline come on top of the
plan's count), and its cell area with scan flops counted is 516,115 um2. That
gives H = 516,115 / (0.58 x 830.40) = 1,071.6 um, or 284 rows. The lane
outline is 830.40 um x 1,073.52 um (891,451 um2), and the netlist fills 57.9%
of it.

The outline is frozen. It is written into the floorplan as fixed figures and
stands in the lane's limits as a goal of at most 891,500 um2. A netlist that
would fill more than 58.5% of it stops the floorplan with a message, and the
outline must then be derived again here. The floorplan never moves it on its
own.

RTL freeze
----------

The RTL of commit cda89d4 is proposed for freeze. On it, the lane outline
above is 830.40 um x 1,073.52 um (891,451 um2), and the top's 3:2 outline
from that width is 3,461.28 um x 2,305.80 um (7.981 mm2). After freeze, an
RTL change needs a reason from a report, a review or a failing test.

Top outline
-----------

    width = 4 x 830 + 3 x 20 + 2 x 40 = 3,460 um,
    height = 2/3 x 3,460 = 2,307 um.

The 40 um margins lie at the west and east edges. From south to north the
height holds the 25 um port strip, the lanes (H) and the two bank rows
(2 x 191.34 um). The rest, about 800 um for H = 1,073.52 um, is shared by the
lane-side, crossbar and north strips.

On the kit's grid the lane pitch is rounded down to whole sites (850.08 um,
which leaves 19.68 um channels) and the margins up (40.32 um):

    width = 2 x 40.32 + 3 x 850.08 + 830.40 = 3,461.28 um,
    height = 2/3 x 3,461.28 um in whole rows = 610 x 3.78 = 2,305.80 um.

This outline (7,981,019 um2) is frozen as well, and stands in the top's limits
as a goal of at most 7,981,100 um2. The top's floorplan takes it as fixed
figures and stops on a lane abstract of any other size than 830.40 um x
1,073.52 um, or on a netlist whose own cells, with scan flops counted, would
need more than 60% of the top's rows.

Channels
--------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Channel
     - Width
     - Use
   * - between lanes
     - 20 um
     - empty, no cells or signal routes
   * - between bank columns
     - 65.52 um
     - store buses of lane 1 (west) or lane 2 (east), about 85 signals, and the
       register bus and clock trunk (middle)
   * - west and east of the outer bank columns
     - 62.76 um
     - store buses of lane 0 (west) or lane 3 (east), made of the 40 um margin
       and half of 830 - 784.48 um

A 65 um channel offers about 135 vertical tracks on each of Metal2 and Metal4
at their 0.48 um pitch, so about 85 signals use a third of them and leave room
for the clock trunk and supply straps. The middle channel carries about 165
signals, most of them the register bus. Signals cross over the banks only on
Metal5.

Static IR drop
--------------

The limit is 3% of the supply per rail in total. Drops in the lane and in the
top add up, so the limit is shared out. The lane gets 1% (10.8 mV at 1.08 V)
from its Metal5 supply pins to its cells, and the top gets 2% (21.6 mV)
from the TopMetal2 supply pins to the lane pins, the banks and the top's own
cells. The top takes the larger share because its grid carries the current of
four lanes and eight banks across 3.46 mm, while TopMetal1 lands on the lane's
Metal5 pins over its whole area.

Lane port budgets
-----------------

The lane's port budgets are derived from the top's and from the wires between
them.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Lane ports
     - Delay
     - Derivation
   * - ``phy_rx_*`` inputs, ``phy_tx_*`` outputs
     - 4.0 ns
     - the top's 3.3 ns plus 0.7 ns for the port buffer and the wire across
       the port strip
   * - ``cap_*`` outputs
     - 5.4 ns
     - the top's 4.7 ns plus 0.7 ns
   * - ``st_rsp_*``, ``desc_rsp_*``, ``cfg_valid``, ``cfg_write``,
       ``cfg_addr``, ``cfg_wdata``, ``scan_in`` inputs
     - 7.0 ns
     - the top's launching register and its long wire
   * - ``st_req_*``, ``desc_req_*``, ``cfg_rvalid``, ``cfg_rdata``, ``evt``,
       ``scan_out`` outputs
     - 7.0 ns
     - the top's long wire to its capturing register
   * - ``rst_n`` for recovery, ``scan_en``
     - 4.0 ns
     - the reset's retiming register and the scan enable's buffer tree, both
       in the lane-side strip just above the lane

The scan ports keep the functional 7.0 ns in both modes, well inside the
40 ns shift period.

Every lane input but ``rst_n`` goes to a register before any logic, and every
output comes from a register. The 9.411 - 0.3 - 7.0 = 2.11 ns left inside the
lane for a north port covers one register and a buffer, and the top keeps
7.0 ns for wires of up to 4 mm. The budgets assume that the lane's clock pin
sees the same clock arrival as the top's port reference, which the early
drive of the lane clock pins provides.

Cell counts
-----------

The plan's estimates stand beside the counts of the first synthesis with
registers kept as written (slow corner, scan flops not yet swapped in).

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimated cells
     - Synthesized cells
   * - lane with 4 rules
     - 17,000 each, 68,000 for four
     - 17,497 each (6,301 flops)
   * - descriptor table with four read ports
     - 5,000 to 5,500
     - about 8,600
   * - crossbar, arbiters, bank registers
     - 3,500
     - about 4,200
   * - counters (32 of 32 bits)
     - 3,000
     - about 6,800
   * - APB, crossing, registers
     - 1,000
     - about 900
   * - top's own logic
     - 11,000 planned, 12,500 to 14,000 by this table
     - 20,422 (4,979 flops)
   * - top's own logic, release 2.0
     - about 20,700, an estimate before synthesis (see "Cell counts of
       release 2.0")
     - 20,654 (5,047 flops)

The default of ``MATCH_RULES`` was set once, after the first synthesis, to
the value from 2 to 5 that comes nearest 17,000 cells per lane: 2 rules give
14,589 cells, 3 give 16,082, 4 give 17,508 and 5 give 18,952, so the default
is 4. It is not overridden at the instance. Throughput does not depend on it.

The corrected planned size of the top's own logic is 20,500 cells. The read
muxes of the descriptor table map to two-input gates, about 21 cells per bit
of each 32:1 mux, and each counter carries its own 32-bit incrementer and
write path, which the plan's table counted at about half. The locked size
limit of 22,000 cells (with synthesis allowed 1.5 times that) still holds.

Power
-----

Power is taken at the typical corner over the sustained window of the
workload run (20,619 cycles), with four lanes substituting at once. Each
lane counts at the top with the power of its own sign-off run.

.. list-table::
   :header-rows: 1

   * - Release
     - Lane
     - Top with four lanes
     - Change
   * - 1.0
     - 27.22 mW
     - 137.9 mW
     -
   * - 1.1
     - 28.36 mW
     - 142.4 mW
     - the CRC hold in the output path
   * - 1.2
     - 23.90 mW
     - 125.2 mW
     - the delay line as a gated ring
   * - 2.0
     - about 23.9 mW (estimate)
     - about 130.1 mW (estimate)
     - the read energy of the 1024x64 banks (see "Power and IR drop of
       release 2.0")

In release 1.1 flops make 69% of the lane's power, and the 780 flops of the
delay line, clocked in every cycle, 19%. The ring of release 1.2 clocks 39 of
them in a cycle, which saves 4.46 mW a lane. Each bank's enable is high only
in the cycles that carry one of its reads.

Release 2.0
===========

Release 2.0 doubles the substitution store to 64 KiB. Each of the eight
banks is an RM_IHPSG13_1P_1024x64_c2_bm_bist of 1,024 words in place of the
512-word RM_IHPSG13_1P_512x64_c2_bm_bist, and the lane and the top keep the
outlines of release 1.0 (830.40 um x 1,073.52 um and 3,461.28 um x
2,305.80 um). The release is built on release 1.2, so it carries the CRC hold
and the delay ring. Everything in the sections above holds for release 2.0
except where this section says otherwise. The sizes and risks below are
derived from the kit's views of both SRAMs and the figures of the routed 1.2
top. Figures marked as estimates are replaced
by measured ones once the layout has been run.

Store of release 2.0
--------------------

The store holds 8,192 words of 64 bits. A store address is the 13-bit word
address ``addr[12:0]``. The bank is ``addr[2:0]`` as before and the row is
``addr[12:3]``, 10 bits. Bank b is ``u_bank<b>``, an instance of the wrapper
``sram_1024x64``, which ties off the SRAM as ``sram_512x64`` does
(``A_DLY`` high, every BIST input low).

The slot schedule, the holding registers, the read pipeline with its edges
0, 1, 2+w, 3+w and 4+w, and the residue rule are those of release 1.x. A read
therefore takes 4 to 7 cycles at the lane pins, and at most 7 for the
farthest bank without contention. With four lanes substituting the store
still supplies four dwords per cycle. The pipeline is kept as it stands, for
the reasons given under "SRAM read budget" below.

An APB store access addresses word ``paddr[15:3]`` and half ``paddr[2]``.

Body addresses count modulo 8,192 words, so a body that runs past word 8,191
continues at word 0. In release 1.x the lane counts body addresses in 12 bits,
and a body wraps from word 4,095 to word 0.

Descriptor of release 2.0
-------------------------

The store address field of a descriptor is {bit 29, bits [27:16]}, a 13-bit
word address with ``address[12]`` in bit 29. Bit 29 was reserved in release
1.x, and the reserved bits of release 2.0 are 4 to 7, 30 and 31. The BODY
length stays in bits [43:32], 0 to 4,095 dwords, and every other field is
unchanged.

Release 1.x ignores bits that its descriptor format does not list, so a 1.x
descriptor may hold bit 29 at 1. Such a descriptor reads 4,096 words higher
in release 2.0, and no other free bit would have avoided this, so when you
move 1.x descriptors to release 2.0, clear bit 29 of every BODY and PRIM
descriptor. A 1.x descriptor with bit 29 at 0 addresses the lower 32 KiB as
before. One more case differs.
A body of at most 4,095 dwords spans at most 2,048 words, and one that
starts near the top of the lower 32 KiB and runs past word 4,095 continues
at word 4,096 in release 2.0, where release 1.x continued at word 0. If you
move 1.x content and descriptors to release 2.0 unchanged and a body relies
on the 1.x wrap, copy words 0 to 2,047 to words 4,096 to 6,143 as well.

Address map of release 2.0
--------------------------

The APB byte address is 17 bits, ``apb_paddr[16:0]``, and ``paddr[1:0]`` is
still ignored. Every register range lies at its 1.x address plus 0x8000, so
the register decode is the 1.x decode of ``paddr[14:0]`` with
``paddr[16:15]`` at 2'b10, and ``paddr[16]`` at 0 selects the store.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Contents
     - Release 1.x
     - Release 2.0
   * - store
     - 0x0000 to 0x7FFF, word ``paddr[14:3]``
     - 0x00000 to 0x0FFFF, word ``paddr[15:3]``
   * - descriptor n (low word +0 staged, high word +4 commits)
     - 0x8000 + 8n
     - 0x10000 + 8n
   * - lane registers, lane ``paddr[11:10]``, word ``paddr[9:2]``
     - 0x9000 to 0x9FFF
     - 0x11000 to 0x11FFF
   * - counter n
     - 0xA000 + 4n
     - 0x12000 + 4n
   * - top registers (STATUS, IRQ_STATUS, IRQ_ENABLE, ID at +0x0, +0x4,
       +0x8, +0xC)
     - 0xB000 to 0xB0FF
     - 0x13000 to 0x130FF
   * - PSLVERR, access not performed
     - 0x8100 to 0x8FFF, 0xA080 to 0xAFFF, 0xB100 to 0xFFFF
     - 0x10100 to 0x10FFF, 0x12080 to 0x12FFF, 0x13100 to 0x1FFFF

As in release 1.x, every access ends with PSLVERR and is not performed while
the core side is not ready. ``ID`` reads 32'h4A4D0002 in release 2.0 and
32'h4A4D0001 in every 1.x release. It confirms the release but cannot find
it, because each release's ``ID`` stands where the other release has store:
0xB00C is a store word of release 2.0, and 0x1300C reaches store word
0x300C of a 1.x block, which has no ``apb_paddr[16]``. Software must learn
the release from the chip's integration and then read ``ID`` at its address
to confirm it. The store is kept in one window from 0x00000 to 0x0FFFF, so
that a store word's APB address is eight times its word address in both
halves.

Note that a driver written for release 1.x does not work on release 2.0. Its
descriptor, lane register, counter and top register accesses fall in the
upper half of the 2.0 store and complete without error, so it overwrites
store content instead of configuring the block.

Ports of release 2.0
--------------------

Two ports grow by one bit. Nothing else changes at the ports of either
level, and the port budgets of section "Lane port budgets" and of *Link
jammer interface* apply unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 16 30

   * - Level
     - Port
     - Release 1.x
     - Release 2.0
     - Pins
   * - ``lane``
     - ``st_req_addr``
     - 12 bits
     - 13 bits
     - 364 to 365
   * - ``jammer``
     - ``apb_paddr``
     - 16 bits
     - 17 bits
     - north edge 114 to 115, south edge 476 as before

Every released pin keeps its layer, shape and place at both levels, so the
south pin order and every released north pin are unchanged. Each new pin is
placed by the floorplan script on Metal2 with the shape of its neighbours
(0.20 um x 0.72 um), half the 1.92 um pin pitch east of the bus's highest
released bit, on the 0.48 um Metal2 track grid:

* ``st_req_addr[12]`` of the lane at x = 382.08 um in the lane, between
  ``st_req_addr[11]`` (381.12 um) and ``st_req_tag[0]`` (383.04 um),
* ``apb_paddr[16]`` of the top at x = 1,657.92 um, between
  ``apb_paddr[15]`` (1,656.96 um) and ``apb_pwdata[0]`` (1,658.88 um).

Floorplan and sizes of release 2.0
----------------------------------

Bank
~~~~

The 1024x64 bank is 784.48 um x 336.46 um (Liberty area 263,946 um2), where
the 512x64 is 784.48 um x 191.34 um (150,102 um2). Its pins lie on one long
edge as before, and every pin of the 512x64 stands at the same place along
that edge (``A_DOUT[3]`` at 44.34 um in both, for example). The two new pins
are ``A_ADDR[9]`` and ``A_BIST_ADDR[9]``. The bank columns, the bank fences
and the channels between the columns therefore keep their widths, and only
the height of each bank row grows, by 145.12 um.

Strips
~~~~~~

The top's floorplan stacks its strips by the released arithmetic. The port
strip (26.46 um), the lane halo (7.56 um), the lanes (1,073.52 um) and the
north strip (at least 37.80 um) keep their heights, so the height left for
the lane-side and crossbar strips is

    2,305.80 - 37.80 - 1,107.54 - 2 x 336.46 = 487.54 um,

against 777.78 um with the 512x64. It is shared evenly in whole rows, and
then each bank row is moved so that its pin edge lies 1.5 um past a line of
the router's 7.2 um gcells (1,692.00 um for the lower row, 1,929.60 um for
the upper). The released top floorplan stage, given the 1024x64 bank, prints
the same strips and 1,990,625 um2 of rows. The rows of each strip below are
taken from that run, each row counted in the strip that holds its centre,
so the halo rows beside a bank row count with the strip next to them.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Strip
     - Release 1.x
     - Release 2.0
     - Rows, 1.x (um2)
     - Rows, 2.0 (um2)
   * - port strip and lane halo
     - 0 to 34.02 um
     - 0 to 34.02 um
     - 92,043
     - 92,043
   * - lanes (rows in the margins)
     - 34.02 to 1,107.54 um
     - 34.02 to 1,107.54 um
     - 64,926
     - 64,926
   * - lane-side strip
     - 387.42 um
     - 249.50 um
     - 1,284,479
     - 813,468
   * - lower bank row (channel rows)
     - 1,494.96 to 1,686.30 um
     - 1,357.04 to 1,693.50 um
     - 46,545
     - 81,225
   * - crossbar strip
     - 385.80 um
     - 234.60 um
     - 1,273,676
     - 750,331
   * - upper bank row (channel rows)
     - 2,072.10 to 2,263.44 um
     - 1,928.10 to 2,264.56 um
     - 46,545
     - 81,225
   * - north strip
     - 42.36 um
     - 41.24 um
     - 119,578
     - 107,407
   * - all rows
     -
     -
     - 2,927,792
     - 1,990,625

The bank fences (16 rows, 60.48 um, from each bank's pin edge) and the
return-gate fences (16 rows at the top of each lane's channel) stay. In the
234.60 um crossbar strip the lower bank fences take 1,693.50 to 1,753.98 um,
the upper ones 1,867.62 to 1,928.10 um, and the return-gate fences 1,704.78
to 1,765.26 um, which leaves 113.64 um between the two rows of bank fences
for the arbiters, write muxes and the free part of the return ORs.

Because the two strips shrink by more than the banks grow, the distance from
a lane's north edge (1,107.54 um) to the pin edge of an upper-row bank falls
from 964.56 um to 820.56 um, 144.00 um shorter. The lane's request register
to an upper-row holding register and the bank output register back to the
lane are shorter by the same amount. The pin edge of a lower-row bank moves
from 1,686.30 um to 1,693.50 um, so paths to and from the lower row are
7.20 um longer.

Channel loads
~~~~~~~~~~~~~

The channels keep the widths given under "Channels" (65.52 um between the
bank columns, 62.76 um outside them), and their length beside the lower row
grows from 191.34 um to 336.46 um. Each lane's store buses carry 85
signals, one more than in release 1.x: request valid, 13 address bits and 3
tag bits, response valid, 3 tag bits and 64 data bits. The channels beside
the lower row therefore carry about 424 signals. At 85 signals a lane
channel still uses about a third of its 136 vertical tracks on each of
Metal2 and Metal4, as in release 1.x. The part of each of these wires that
runs in the channel grows by 145 um, while the lane-side strip takes 138 um
less, so the wires are 7.20 um longer in all. The channel rows (81,225 um2
per bank row, 46,545 um2 in release 1.x) stay blocked to every cell but the
buffers that repair places.

The strips lose horizontal tracks in proportion to their height. At the
0.42 um track pitch the lane-side strip offers about 594 tracks on each
horizontal layer (922 in release 1.x) and the crossbar strip about 558
(918). The lane-side strip is the tighter one, since the descriptor table's
four 64-bit read ports, the counters' event inputs and the lane register
buses run east to west across it to all four lanes. Its placement must
spread those units along the strip, and its global route is the first
figure to check in the layout run.

Density
~~~~~~~

In release 1.0 the top's own cells, with scan flops counted, filled
471,773 um2, 16.1% of the 2,927,792 um2 of rows. Release 2.0 adds about
4,900 um2 (an estimate from 35 scan flops of 63.50 um2 and about 265 other
cells at the 1.0 netlist's mean of 9.94 um2, see "Cell counts of release
2.0"),
which gives about 476,600 um2. That is 23.9% of the 2.0 rows, and 26.1% of
the 1,828,175 um2 left to logic once the channel rows beside the banks are
set aside (estimates). The floorplan stops above 60% of the rows.

The table gives the cells that the routed 1.2 top placed in each strip,
clock tree and repair buffers included and fill left out, over the rows of
that strip in both releases. The 2.0 column is an estimate that puts the
same cells in the same strips, with the new cells of the store port in the
crossbar strip.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Strip
     - Placed in 1.2 (um2)
     - Of the 1.x rows
     - Of the 2.0 rows (estimate)
   * - port strip
     - 10,845
     - 11.8%
     - 11.8%
   * - lane-side strip
     - 409,354
     - 31.9%
     - 50.3%
   * - lower bank row channels
     - 1,203
     - 2.6%
     - 1.5%
   * - crossbar strip
     - 171,488
     - 13.5%
     - 23.5% (with about 4,900 um2 added)
   * - upper bank row channels
     - 236
     - 0.5%
     - 0.3%
   * - north strip
     - 1,720
     - 1.4%
     - 1.6%

The lane-side strip holds the descriptor table (about 8,600 cells) and the
counters (about 6,800), about 334,000 um2 with scan flops. That figure is an
estimate: their named flops and clock gates take 215,000 um2 in the 1.0
netlist, and their other cells are counted at the netlist's mean of
9.94 um2. It fills 41% of the 2.0 lane-side rows, against 26% in release
1.x, and is the reason that this strip, not the crossbar strip, sets the
risk of the top's placement.

SRAM read budget
~~~~~~~~~~~~~~~~

The kit's slow Liberty (1.08 V, 125 C) gives the 1024x64 a clock-to-data
time of 7.27 to 7.41 ns at the smallest clock slew over the load range, and
up to 7.58 ns at the largest slew and load. The 512x64 gives 6.42 to 6.56 ns
and up to 6.73 ns. At every point of the two tables the 1024x64 is 0.855 to
0.870 ns slower, about 0.86 ns of the 9.411 ns period before the 5% derate
and the 0.3 ns uncertainty. The setup tables of the two SRAMs' inputs are
the same, so the paths into the banks keep their 1.x budgets.

The worst SRAM read path of the routed 1.2 top runs from ``u_bank0``
``A_DOUT[3]`` to ``u_store_port.g_bank[0].data[3]`` with +1.46 ns. The
budget below keeps every term of that path and takes the 1024x64's largest
figure at the smallest slew, 7.41 ns, with the derate.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Term
     - 1.2, routed (ns)
     - 2.0, budget (ns)
   * - period
     - 9.411
     - 9.411
   * - setup uncertainty
     - -0.30
     - -0.30
   * - SRAM clock-to-data with the 5% derate
     - -6.80
     - -7.78 (1.05 x 7.41)
   * - wire and buffer to the bank output register
     - -0.31
     - -0.31
   * - SRAM clock later than the register's (0.24), less 0.11 of clock
       reconvergence pessimism
     - -0.13
     - -0.13
   * - register setup at a 0.30 ns slew
     - -0.40
     - -0.40
   * - slack
     - +1.47 (reported +1.46)
     - +0.49

Taken at the 1.2 path's own slew and load, the 1024x64 adds 1.05 x 0.87 =
0.91 ns, which leaves +0.55 ns. The expected slack is therefore about
+0.5 ns. It rests on two conditions:

* The bank output register stays within a few tens of microns of the data
  pins, so that wire and buffer stay near 0.31 ns. The bank fences keep it
  there.
* The SRAM clock arrives at most 0.62 ns later than the register's, after
  the reconvergence credit. The 1.2 layout had it 0.13 ns later, and the
  budget carries that figure, so the limit is that figure and the +0.49 ns
  of slack. The released tree does not hold the SRAM clock early, so this
  lateness is a term of the budget and not a rule of the tree; each
  picosecond of it comes straight off the slack.

The path closes in the released read pipeline, so the pipeline is kept. The
7-cycle bound from the lane's request register to its data input register is
not relaxed. A miss in the layout is mended in the bank slice's placement
and clock tree, not by moving a pipeline register.

At the fast corner the 1024x64 is 0.32 ns slower than the 512x64 (2.67 to
2.73 ns against 2.35 to 2.41 ns at the smallest slew), so hold at the bank
outputs gains. The fast view is still characterized at -55 C (see *Integration
notes*, section "Estimates").

Return path
~~~~~~~~~~~

The worst return path of the routed 1.2 top runs from
``u_store_port.g_bank[0].data[25]`` to ``st_rsp_data[25]`` of ``u_lane3``
with +1.08 ns. After the register's clock-to-output time of 0.70 ns it
spends 6.21 ns in buffers and the OR over the banks across about 4.1 mm
(Manhattan distance from bank 0's data pin through the return-gate fence at
the top of lane 3's channel to the lane pin), about 1.5 ps per um.

At that rate the 7.20 um that paths from the lower row gain cost about
0.01 ns, so the 1.2 worst path, which starts in the lower row, is expected
at about +1.07 ns. A return path from an upper-row bank to lane 0 runs from
the bank's fence across the crossbar strip to the return-gate fence at the
top of the west channel, down the channel past the lower row and along the
lane-side strip to the lane pins. It is 144 um shorter than in release 1.x,
which gains about 0.22 ns. The request path from the lane to an upper-row
holding register gains the same distance. These are estimates from the 1.2
path's average. The lane's 7.0 ns port budgets stay as derived.

Cell counts of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The wider address adds 35 flops to the top in the 1.2 RTL: 32 row bits of
the holding registers (one per bank and lane), the tenth bit of the APB
access's row and one bit of the core-side bus address, all on
``core_clk``, and one bit of the APB-side request address on ``apb_clk``.
At the store port's 1.x ratio of about 3.6 cells per flop (about 4,200
cells with 1,155 flops) the flops bring about 130 cells. The estimate allows
as much again for the tenth bit of each bank's address select, the 17-bit
range decode and the buffers on the wider fan-out, so the top's own logic
is estimated at 20,371 + 300 = about 20,700 cells before synthesis (5,014
flops), 1,300 under the locked limit of 22,000.

The first synthesis of the 2.0 top gave 20,654 cells and 5,047 flops, 1,346
under the limit, against 20,383 cells and 4,979 flops for the released top's
netlist by the same script. The count has 33 more flops than the estimate,
because the 1.x descriptor table does not store bit 29, which it ignored,
and the 2.0 table stores it in its staging register and in each of its 32
entries.

The lane adds 12 flops: one bit of the registered descriptor response, one
in each of the 8 entries of the decision table, and one each in the body
address, the primitive loader's address and the request address. With a
wider incrementer, entry read mux and request select this is about 40
cells on the 19,692 of release 1.2 (estimate). The first synthesis of the
2.0 lane gave 19,745 cells and 6,478 flops.

Lane utilization limit
~~~~~~~~~~~~~~~~~~~~~~

The 2.0 lane is laid out again on the released lane floorplan: outline,
rows, tracks and every released pin as they are, with ``st_req_addr[12]``
placed by the script as given under "Ports of release 2.0". The floorplan
stage prints the netlist's cell area with scan flops over the fixed core
and stops above 62.0%.

The limit rests on the 1.2 netlist. It filled 61.22% of the same core and
was placed and routed clean with +0.717 ns of setup slack. The 12 flops of
release 2.0 (63.50 um2 each as scan flops, 762 um2) and their logic come to
about 0.1 point of the 891,451 um2 core. The limit leaves 0.78 point above
the 1.2 netlist for that and for the variation of synthesis. A netlist above
it lies outside what the released floorplan was shown to route, and the
stage stops rather than lay it out.

Power and IR drop of release 2.0
--------------------------------

The figures below are the SRAMs' typical Liberty (1.20 V, 25 C). The file
gives internal power in pJ per event (1e-12 J, taken at the rising clock
edge for the access) and leakage in nW.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 512x64
     - 1024x64
   * - read, ``A_MEN & !A_WEN & A_REN``
     - 68.90 pJ
     - 91.83 pJ
   * - write, ``A_MEN & A_WEN & !A_REN``
     - 80.02 pJ
     - 110.92 pJ
   * - clock edge while idle, ``!A_MEN & !A_WEN & A_REN`` (the
       wrapper holds ``A_REN`` at ``~write``)
     - 0.354 pJ
     - 0.436 pJ
   * - leakage, typical
     - 396 nW
     - 792 nW
   * - leakage, slow (1.08 V, 125 C)
     - 2,613 nW
     - 5,226 nW

A read costs 22.93 pJ (33%) more. Each bank's enable is high only in the
cycles that carry one of its reads, so the bank power follows the read rate.
In the 1.2 sign-off power run each bank took 1.795 mW of internal power,
16.89 pJ per cycle at 106.25 MHz. With r reads per bank and cycle and the
idle edge in the others, r = (16.89 - 0.35) / (68.90 - 0.35) = 0.2413, or
1.93 reads per cycle over the eight banks. That is the two 64-bit reads per
cycle that four lanes need at one dword each, less the gaps between bodies.

The same rate on the 1024x64 gives 0.2413 x 91.83 + 0.7587 x 0.436 =
22.49 pJ per cycle, 2.390 mW, and with the unchanged switching power
(4.6 uW) and the new leakage about 2.395 mW per bank against 1.800 mW. The
eight banks rise from 14.40 mW to about 19.16 mW (+4.76 mW). The top's own
cells took 15.21 mW in release 1.2, and their new flops, behind the hold
clock gates, add about 0.1 mW. The lane's 12 flops add under 0.05 mW. All
figures in this paragraph are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Power, typical corner, sustained window
     - Release 1.2 (sign-off)
     - Release 2.0 (estimate)
   * - each lane
     - 23.90 mW
     - about 23.9 mW
   * - eight banks
     - 14.40 mW
     - about 19.16 mW
   * - top's own cells and banks
     - 29.6 mW
     - about 34.5 mW
   * - top with four lanes
     - 125.2 mW
     - about 130.1 mW

Note that the 2.0 estimate lies above the 128.0 mW power goal of release
1.2, and all of the rise is the banks' read energy at the workload's read
rate. Release 2.0 therefore keeps the lane's goal of 25.5 mW and sets the
top's goal at 133.0 mW, release 1.2's goal and 5.0 mW for the larger banks
(4.76 mW by the estimate above).

The static IR drop grows with the current that the top's grid carries. In
release 1.2 the top's own drop was VDD 0.051% and VSS 0.069% of 1.08 V, and
the lane's 0.079% and 0.135%. Scaling the top's drop by its power, 34.5 /
29.6 = 1.17, which scales the banks' share by their power while the own
cells stay, gives about VDD 0.060% and VSS 0.081% in the top, and about
0.139% and 0.216% for lane and top together (estimates). The top's limit is
2% and the total 3%. Scaled from release 1.0's top drop (VDD 0.069%, VSS
0.063% at 29.0 mW) the top would reach VDD 0.082% and VSS 0.075%, also far
inside its limit.

Risks of release 2.0
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Risk
     - Figure
     - What holds it
   * - SRAM read path
     - +0.49 ns by budget, about +0.5 ns expected, from +1.46 ns
     - bank fences at the pins, SRAM clock no later than the register's
   * - lane-side strip routing
     - 594 tracks per horizontal layer (922), placed cells at about 50% of
       the rows (32%)
     - placement spread along the strip, global route checked first
   * - power
     - about 130.1 mW for the top with four lanes, against 125.2 mW
     - nothing in the design, since the read rate is the workload's, so the
       top's power goal of release 2.0 is 133.0 mW
   * - lane utilization
     - about 61.3% of the fixed core
     - the floorplan stage stops above 62.0%

Release 2.1
===========

Release 2.1 is release 2.0 laid out again at both levels as a base for
metal-only fixes. Function, ports, pins and pin order, outlines, clocks,
modes, port budgets, layers, IR shares and the store are those of release
2.0. Four things are added: islands of spare cells at both levels, a
revision code in the top that a fix can change in metal alone, a hold
margin that a fix can spend, and free routing tracks beside every island.
Everything in the sections above holds for release 2.1 except where this
section says otherwise. The sizes below are derived from the units' sizes,
the clocks and the routed 2.0 layouts.

Spare cells
-----------

Island
~~~~~~

Every island holds the same 20 cells in two rows, 41.28 um x 7.56 um
(288.5 um2). The flops are ``sg13g2_sdfrbpq_1``, the scan flop with
asynchronous reset that every register of the design becomes after the scan
swap. A fix that needs a register without reset ties the spare's reset to a
high tie.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Cell
     - Count
     - Use in a fix
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a register on either clock, with or without reset
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - two-input logic, also as inverters
   * - ``sg13g2_a21o_1``, ``sg13g2_a21oi_1``
     - 1 each
     - AND-OR, with and without inversion
   * - ``sg13g2_o21ai_1``
     - 1
     - OR-AND with inversion
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a hold-on-enable loop
   * - ``sg13g2_xor2_1``
     - 1
     - a compare or a polarity change
   * - ``sg13g2_inv_1``
     - 2
     - inversion
   * - ``sg13g2_buf_4``
     - 1
     - the drive for a long fix wire
   * - ``sg13g2_tielo``
     - 5
     - the base's tie of every spare input, at most 8 inputs each
   * - ``sg13g2_tiehi``
     - 1
     - a high level for a fix, output open in the base

Every input of a spare cell is tied low and every output is open. The
islands are placed by the floorplan stage before global placement, FIXED and
marked so that repair never resizes, buffers or removes them. Their cells are
named ``spare_<island>_<index>_<cell>`` (``spare_r0c0_14_tielo``), so they
are found and counted by query. The floorplan stage prints every island and
stops when one lands more than a row or ten sites from its grid point, or
on a cell, a macro's halo, a hard blockage or a fence.

The longest fix wire runs from an island to the farthest register that it
serves, at most 300 um in a straight line at the top (below), about 420 um
routed, and a gate inserted into an existing path needs the way there and
back, about 840 um. At 0.14 to 0.2 fF/um that is under 0.17 pF, far inside
the 1.2 pF that ``sg13g2_buf_4`` may drive at the slow corner. A wire that
long must also keep to the kit's antenna ratio of 200 on Metal1 to Metal5:
the smallest spare input gate (0.2262 um2, a flop's D) allows about 226 um
of one layer joined to it before the wire reaches its driver. A metal fix
cannot add a diode, so a longer run must reach the driver on the lowest
layer of the run or hop one layer up within about 10 um of the receiving
gate, and the fix flow stops on any antenna violation.

Spare flops and their clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop's clock, reset, data, scan data and scan enable are tied low in
the base, so it sits in reset with Q low and draws no clock power. A fix
connects its reset to its domain's synchronized reset net (or to the
island's high tie) and its clock to the nearest ungated leaf of its domain's
tree, a leaf buffer ``clkbuf_leaf_<n>_<clock>`` that no clock gate follows.
Most leaves lie behind a clock gate (666 of 889 ``core_clk`` leaf nets in
the lane), and a flop on such a leaf is clocked only while that gate's
enable is high. ``make spares-room`` lists the nearest ungated leaf of each
island. In the lane every island has one within 153 um (57 um at the
median). In the top ``core_clk`` has one within 137 um of half of the
islands and within 673 um of all, and ``apb_clk`` has ungated leaves only
beside the APB slave, 63 um from island n4 and 324 um from n3, so a fix that
needs a new flop on ``apb_clk`` takes it from n4 or n3.

Spare flops stand outside the scan chains. The chains are stitched by
location among the flops whose clock reaches a clock port, and a spare
flop's clock reaches a tie cell, so the stitcher leaves it out. The chain
lengths, scan ports and the scan shift simulation are those of a design
without spares. A spare flop taken into use by a fix keeps its scan enable
tied low and stays off the chains, so it is not tested by scan. Putting it on
a chain would need a scan connection in metal at both neighbours and a new
shift simulation, which a metal fix is not meant to carry.

Islands of the lane
~~~~~~~~~~~~~~~~~~~

The lane has 16 islands on a grid of four by four. Island r<row>c<column>
stands at the middle of one sixteenth of the core, at
x = 830.40 x (2c + 1) / 8 and y = 1,073.52 x (2r + 1) / 8 um, so that no point
of the core lies more than half that part's diagonal, 169.7 um, from a grid
point. The islands stand on rows, up to 1.89 um above their grid points, so
the farthest core point (a corner) is 171.1 um from an island's middle, and
every register of the lane has an island within 172 um. In the routed 2.0 lane the tracker, the action unit and the output
path (``u_rx.u_tracker``, ``u_tx.u_output``, ``u_tx.u_encoder``) lie within
80 um of an island's grid point, so the grid serves them without islands of
their own. The lane's 16 islands hold 320 cells and 4,615.8 um2, 0.52 point
of the core.

Islands of the top
~~~~~~~~~~~~~~~~~~

Registers stand in three strips of the top, the lane-side strip (3,582 in
the routed 2.0 top), the crossbar strip (1,279) and the north strip (133).
The port strip holds none and the channels beside the banks hold one. The
top has 26 islands in those strips:

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 30

   * - Strip
     - Islands
     - Places
     - Farthest register
   * - lane-side
     - 10
     - x = 3,461.28 x (2i + 1) / 20 um, middle row of the strip
     - 173 um along, 125 um across, 213 um
   * - crossbar
     - 8
     - x = 3,461.28 x (2i + 1) / 16 um, between the bank fences
     - 216 um along, 117 um across, 246 um
   * - north
     - 8
     - x = 3,461.28 x (2i + 1) / 16 um, middle row of the strip
     - 216 um along, 20 um across, 217 um

The lane-side islands serve the descriptor table, the event counters, the
lane register fan-out, the lane reset retiming and the register file
(``u_irq_ctrl``). The crossbar islands stand one beside each bank slice's
fence, so every bank slice has one island within its fence's width. The north
islands serve the APB slave and the crossing. Every register of the top has
an island within 300 um, which also covers the one register in a channel
beside the banks. The grid was laid out before placement, and in the routed
2.1 top islands n0, n1, n2, n5, n6, n7, x0 and x7 have no register within
300 um and are the nearest island of none. They stay as reserve for a fix
that adds logic there. The top's islands hold 520 cells and 7,500.7 um2, with 8
more high ties for the revision code (below), 528 cells and 7,558.8 um2.

Leakage
~~~~~~~

An island leaks 3.41 nW at the typical corner and 13.90 nW at the slow one
(the kit's figures, spare flops held in reset). The lane's 16 islands leak
0.055 uW typical, under 1% of the lane's 7.4 uW, and the top's 0.089 uW, so
the power goals of release 2.0 stand.

Revision code
-------------

The top gets a read-only register ``REVISION`` at 0x13010, the word after
``ID``, decoded in the register file like the other top registers.

.. list-table::
   :header-rows: 1
   :widths: 14 12 50 24

   * - Bits
     - Name
     - Meaning
     - Base value
   * - [7:0]
     - METAL
     - metal revision code, set by tie cells
     - 0
   * - [15:8]
     - BASE
     - base-layer revision, 1 in release 2.1
     - 8'h01
   * - [31:16]
     -
     - read 0
     - 0

The word reads 32'h00000100 on the 2.1 base and 0 on release 2.0, where it
is unused. ``ID`` keeps its 2.0 value, 32'h4A4D0002, since the function is
that of release 2.0. The wrapper ``revision_code`` (``u_irq_ctrl.u_revision``)
drives each bit of METAL from its own ``sg13g2_tielo``, which synthesis
keeps. The floorplan stage fixes the eight low ties in one row of the
lane-side strip beside the register file and abuts each with a spare
``sg13g2_tiehi`` (``spare_rev_<bit>_tiehi``) whose output is open. A fix
sets bit b by moving its net from the low tie's output to the high tie's
output beside it, and METAL reaches its largest value, 8'hFF, with all eight
moved.

The move is not an edit in Metal1 and vias alone. In the routed 2.1 top each
bit's net leaves the low tie's output (``L_LO``) through a Via1 and runs north
on Metal2 at 1.44 um into the cell. The high tie's output (``L_HI``) lies
1.92 um east and 1.5 um lower in the same row, and between the Via1's
landing and the row's VSS rail there is 0.265 um of Metal1 where a new
Metal1 wire and its spacing need 0.52 um. The least edit is therefore one
Via1 removed, one Via1 added on ``L_HI`` and a 1.92 um Metal2 jog to it, on
two via layers and Metal2. A code that a single via can set would need the
tie outputs carried up a via stack in the base, which the 2.1 layout does
not have.

Hold margin
-----------

A metal-only fix cannot add a delay cell, so every hold path must keep the
slack that a fix may spend. The largest hold cost of a usual fix is a new
load on a clock tree leaf: a spare flop wired to a leaf net with 100 to 200
um of wire adds about 20 to 40 fF to a leaf that drives 30 to 70 fF, which
delays that leaf's sinks by about 11 to 22 ps behind ``sg13g2_buf_4`` and 5
to 10 ps behind ``sg13g2_buf_8`` at the fast corner (0.54 and 0.26 ps/fF in
the kit's tables).
Every path captured there loses that much hold slack. The base therefore
keeps at least +0.05 ns of hold slack at the fast corner, on top of the 0.05
ns hold uncertainty of the constraints, at each level and in the flat timing
of the top with its four lanes. Sign-off holds each level to it as a goal on
``hold_slack_ns``.

Release 2.0 kept +0.071 ns in the lane and +0.016 ns in the top. At both
levels the 2.1 flow adds an ECO stage after detailed routing that times the
routed level with the final extraction's SPEF and repairs hold to a floor:
0.1 ns in the top and 0.07 ns in the lane. Release 2.0 timed its top's ECO on
the router's own extraction, which gave +0.097 ns where the final extraction
and sign-off gave +0.016 ns, so its repair never ran. The lane's floor is
lower because its worst hold paths are port paths (the PHY inputs into
``u_rx.input_word`` and the store response inputs), and each hold buffer on
a store response input adds to the top's return path into that pin.

Routing room
------------

A fix near an island wires a few spare pins to logic within a few gcells
(7.2 um). Each connection needs a track on a vertical and a horizontal fix
layer through the island's surroundings. The base keeps at least 4 free
tracks per gcell, about a quarter of a layer, on each fix layer in the box
of every island widened by 20 um: Metal2 to Metal4 in the lane, and Metal2
to Metal5 in the top. The figure is measured on the routed layout as the
layer's tracks across a gcell less the signal wire that runs along the
layer in the box (``scripts/island_room.py``), since the global route's own
usage counts its reserved tracks as used.

The lane's global route holds back 0.65 of Metal2 and 0.15 of Metal3 and
Metal4 everywhere, as in release 1.0. Holding back more beside the islands
(0.3 of Metal3 and Metal4) overflowed the route in 163 gcells where release
2.0 had none, so the lane keeps the released adjustments. Measured in the
routed 2.0 lane at the places of the 2.1 islands, the least free tracks per
gcell were 10.1 on Metal2, 7.6 on Metal3 and 7.5 on Metal4.

The 2.0 top's global route held back no track on any layer, because the
strips' east-west tracks carry the store buses in two thirds of the released
room and the five channels beside the banks carry about 420 signals.
The channels cannot give room to a fix, so no island stands there. The
islands stand in the strips, whose rows hold cells at about a quarter of
their area, and the 2.1 global route holds back 0.4 of Metal2 to Metal4
within 20 um of every island and of the revision code's ties.

.. list-table:: Least free tracks per gcell beside an island, routed layouts
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - 2.0 lane, at the 2.1 islands' places
     - 10.1 of 15
     - 7.6 of 17
     - 6.0 of 15
     -
   * - 2.1 lane
     - 10.2 of 15
     - 7.8 of 17
     - 6.2 of 15
     -
   * - 2.0 top, at the 2.1 islands' places
     - 10.1 of 15
     - 4.2 of 17
     - 10.0 of 15
     - 4.1 of 17
   * - 2.1 top
     - 10.7 of 15
     - 4.8 of 17
     - 9.8 of 15
     - 5.5 of 17

The least figures of the top stand beside the crossbar islands x2 to x5,
where the store buses cross the middle of the strip on Metal3 and Metal5.
Every figure counts the power grid's straps by their width. The held-back
tracks gave the 2.1 top 0.6 to 1.4 more free tracks on Metal3 and Metal5
beside those islands than the 2.0 route left at the same places, and every
island keeps at least 4.8.

Placement of the top
--------------------

The 2.1 top is placed for wire length alone, where releases 1.0 to 2.0
placed it for timing. With timing-driven placement the 2.1 netlist, which
differs from the 2.0 netlist only in the revision code and in how synthesis
mapped the logic against the 2.1 lane's view, put a quarter of the event
counters and their read logic in the crossbar strip. Its wire length rose
from 4.71 m (2.0) to 5.32 m and its global route overflowed across the lower
bank row (1,588 nets against 1,278 tracks). Placed for wire length alone,
the same netlist gave 4.36 m and a placed worst slack of +0.25 ns, and its
global route used 19.0% of the resources against 20.0% in release 2.0.

Lane utilization limit
----------------------

The 2.1 lane netlist is the 2.0 netlist (19,745 cells, 6,478 flops), which
fills 61.38% of the fixed core with scan flops. The floorplan stage keeps
its stop at 62.0% and now counts the spares with the netlist, so 0.615 point
(5,484 um2) is left for them. That holds 19 islands. Sixteen are used, on
the grid above, and bring the lane to 61.90%.

The limit stands on the routed 2.0 lane. At 61.38% its global route had no
overflow, used 44.4% of the routing resources, and its tightest gcell
region held 111% of what detailed routing can fill, with 0.4% of the die
above 100%. Detailed routing finished with no violation. The spares add
0.52 point of cells but almost no wire, since every tie net stays inside its
41 um island, so the routing demand of the 2.1 lane is that of the 2.0 lane.

Release 2.2
===========

Release 2.2 corrects the lane's table of Fibre Channel delimiters, checked
against the table of frame delimiters in *Fibre Channel Framing and
Signaling* (FC-FS), as a metal-only fix of the routed 2.1 databases. Only
spare cells and wires change. The top changes in its revision code alone.
Everything in the sections above holds for release 2.2 except the table
below and what this section says.

Delimiter table
---------------

Releases 1.0 to 2.1 took 8'h17 for SOFf and 8'h16 (D22.0, no delimiter) for
SOFi1, wrote EOFni as {8'h8A, 8'h8A, D21.4 or D21.5, K28.5}, and had no
EOFdt. A class F frame (SOFf) and a SOFi1 frame were therefore not seen as
frames, an ordered set with D22.0 opened one, and a frame that a switch
closed with EOFni stayed open, so that the idles after it were taken as
frame dwords until the next SOF. Release 2.2 recognizes the following, in
FC mode only. Dx.y is the byte {y, x} and every ordered set starts with
K28.5 (k = 4'b0001).

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Kind
     - Symbol 1
     - Symbols 2 and 3
     - What the lane does
   * - SOF
     - D21.5 (8'hB5)
     - SOFc1 D23.0 (8'h17), SOFi1 D23.2 (8'h57), SOFn1 D23.1 (8'h37),
       SOFi2 D21.2 (8'h55), SOFn2 D21.1 (8'h35), SOFi3 D22.2 (8'h56),
       SOFn3 D22.1 (8'h36), SOFf D24.2 (8'h58)
     - opens a frame, whose header the rules match
   * - Valid EOF
     - D21.4 (8'h95) or D21.5 (8'hB5)
     - EOFt D21.3 (8'h75), EOFdt D21.4 (8'h95), EOFa D21.7 (8'hF5),
       EOFn D21.6 (8'hD5)
     - closes the frame; symbol 1 is written again as D21.4 or D21.5
   * - Invalid EOF
     - D10.4 (8'h8A) or D10.5 (8'hAA)
     - EOFni D21.6 (8'hD5), EOFdti D21.4 (8'h95)
     - closes the frame; symbol 1 is written again as D10.4 or D10.5

As before, the receiver takes either form of symbol 1, whatever the running
disparity. The transmitter writes symbol 1 of every EOF that it recognizes
from the running disparity before the EOF: the .4 form when it is negative
and the .5 form when it is positive, so that the line is negative after
every EOF. An invalid EOF stays invalid, since its D10 is never turned into
D21.

The class 4 delimiters (SOFc4 D25.0, SOFi4 D25.2, SOFn4 D25.1, EOFrt and
EOFrti with D25.4) are not recognized and pass as ordinary primitives, with
the frames between them, as in every earlier release. The lane matches and
changes frames of the classes that a protocol analyzer's links carry, and
a class 4 frame that the lane does not open is passed whole, which keeps it
intact. Recognizing them would take more spare gates in each of the three
decoders (below), whose fix without them already needs more than the
islands beside the decoders hold. D22.0, the 2.1 form of EOFni and every other combination are ordinary
primitives, which a primitive rule can match.

A store body that ends a frame before its received end is closed with
EOFn, as in earlier releases (section "Substitution"). A substituted frame
is a frame of the store, so an EOFni frame whose body is replaced by a
shorter one leaves as a valid frame. A body of equal length keeps the
received EOF, EOFni included.

Logic change
------------

The change is the patch ``eco/delimiters/delimiters.patch`` of the 2.1
sources, applied after the crc_hold, delay_ring, store64 and spares patches.
It changes the FC table in ``lane_classifier`` and ``lane_word_class`` and
the EOF rule of ``lane_encoder``, and sets the revision code's METAL field
to 1. The bench case of 2.2 is ``eco/delimiters/bench.patch``.

The decoders appear three times in the lane: the classifier of the receive
side, and the word class of the fill-word FIFO at its input and for the
entry behind its head. Each decoder's SOF and EOF codes are changed where
synthesis formed them, on the routed 2.1 netlist. The encoder keeps the six
bits of symbol 1 (abcdei) as they come from the encoding of byte 1 when
byte 1 is D10.x, which is exactly D10's code, and forces the four bits of
the .4 or .5 form as before. Its twelve flops of bits 10 to 15 then take a
force signal qualified with bit 8 of the dword, which is 1 for D21.x and 0
for D10.x.

The fix itself is ``eco/delimiters/lane_fix.txt``: 74 gates and 23 input
pins moved from their old nets onto new ones. It was found by simulating
the 2.1 netlist and a netlist synthesized from the 2.2 RTL on the same
random patterns (``scripts/eco_cut.py`` lists the nets that one new function
can replace), and is proved equal to the 2.2 synthesis by the equivalence
check. Where a decoder forms a code late, the fix passes that term through
one spare only.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 8 8 10 10 8 16

   * - Unit
     - NAND2
     - NOR2
     - INV
     - MUX2
     - AND-OR
     - OR-AND
     - Other
     - Moved pins
   * - Classifier
     - 6
     - 7
     - 4
     - 2
     - 1
     - 1
     - 1 buffer
     - 5
   * - FIFO input word
     - 9
     - 6
     - 1
     - 1
     - 2
     - 1
     - 1 AND2
     - 2
   * - FIFO next word
     - 9
     - 10
     - 4
     - 2
     - 1
     - 1
     -
     - 4
   * - Encoder
     - 1
     - 1
     - 2
     -
     -
     -
     -
     - 12
   * - Lane
     - 25
     - 24
     - 11
     - 5
     - 4
     - 3
     - 2
     - 23

AND-OR counts a21o and a21oi gates, OR-AND o21ai gates. The fix's stage maps
each gate onto a spare of the island mix. A NAND2 can also be an o21ai with
two inputs joined or an a21oi with B1 low, a NOR2 an a21oi with two inputs
joined or an o21ai with B1 high, an AND2 an a21o with B1 low or a mux with
A0 low, and an inverter an xor2 with one input high. An island therefore
serves up to 12 gates. Seven islands lend their high tie to such stand-ins.

The cuts also free cells: once the moved pins are off their nets, 14 cells
of the old decodes reach no input, no port and no net that the fix reads.
They stand where the old codes were formed, beside the data that the fix
reads, and the stage takes them as spares where every input of the cell
joins an input of the gate, since they have no tie of their own: a NAND2,
a NOR2, an a21oi or an o21ai as itself, a NAND4 with its inputs in pairs or
an o21ai with A1 and A2 joined as a NAND2, a NOR4, an a22oi, an a221oi or an
a21oi with joined inputs as a NOR2, and any of them with every input
joined as an inverter. A freed cell that no gate takes keeps every input on
a driven net. Freed cells are not spares: the spare check does not look at
them, and equivalence covers them with the rest of the netlist.

The stage places the gates that drive moved pins first, each on the free
cell nearest to the cells that it connects, the tightest pin first, then
the rest of each unit on the islands and freed cells nearest to the unit,
and then moves and swaps gates, those of the moved pins included, to
improve the moved pins' slack, estimated from the routed 2.1 lane's arrival
and required times, and then the wire. It stops on a cell added, moved or
resized, a cell used twice, a net over the kit's fanout limit of 8 (joined
inputs counted), and a route or antenna violation, and routes on Metal2 to
Metal4 as the lane does.

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - Unit
     - Islands, gates and distance from the unit's cells
     - Freed cells
     - New wire
   * - Classifier
     - r0c1 10 (75 um), r0c0 4 (278 um), r0c2 6 (282 um)
     - 2: an a221oi and an a21oi as NOR2s, 22 and 29 um
     - 1,992 um in 22 nets, longest 446 um
   * - FIFO input word
     - r1c2 9 (125 um), r1c1 1 (157 um), r0c2 2 (319 um), r1c3 3 (333 um),
       r2c2 1 (393 um)
     - 5: a NAND2, an a221oi, an a22oi and a NOR2 as NAND2 and NOR2s, an
       a21oi as itself, 15 to 125 um
     - 3,316 um in 21 nets, longest 434 um
   * - FIFO next word
     - r1c1 9 (74 um), r1c0 6 (282 um), r2c1 8 (316 um)
     - 4: a NOR4 as a NOR2, a NAND4 as a NAND2, an o21ai as itself, an
       inverter, 18 to 102 um
     - 2,634 um in 27 nets, longest 406 um
   * - Encoder
     - r0c0 4 (143 um)
     - none
     - 412 um in 4 nets, longest 115 um

The distance is from the middle of the island, or from the freed cell, to
the centre of the unit's anchors (the cells that its gates and moved pins
connect to). The fix takes 63 spare gates, 7 high ties and 11 freed cells.
The wire of each new net, by layer, is listed in the release record. The
two FIFO decoders need more gates than the islands beside them hold, so
each reaches islands 280 to 390 um away, and their chains carry most of the
fix's wire. The wire from the data nets to those islands is most of the
fixed lane's added switching power (0.10 mW a lane, release record).

Timing of the changed paths
---------------------------

Slack through the moved pins and new nets, on the routed lane with the
final extraction (``flow/delimiters/changed_paths.tcl``), setup at the slow
corner and hold at the fast corner:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Setup on 2.1 (ns)
     - Hold on 2.1 (ns)
     - Setup fixed (ns)
     - Hold fixed (ns)
   * - Classifier, SOF codes
     - +4.366
     - +0.569
     - +2.961
     - +0.707
   * - Classifier, EOF codes
     - +4.242
     - +0.450
     - +2.016
     - +0.632
   * - FIFO input word, SOF codes
     - +2.862
     - +0.698
     - +0.618
     - +0.699
   * - FIFO input word, EOF codes
     - +3.161
     - +0.579
     - +0.828
     - +0.898
   * - FIFO next word, SOF codes
     - +2.519
     - +0.764
     - +0.532
     - +0.857
   * - FIFO next word, EOF codes
     - +2.152
     - +0.600
     - +0.685
     - +0.700
   * - Encoder
     - +4.909
     - +0.333
     - +4.421
     - +0.434

The fixed lane's worst setup slack is +0.532 ns at the slow corner (2.1:
+0.960), on the FIFO next word's SOF fix, and its hold slack +0.105 ns at
the fast corner as in 2.1, so the base's hold margin stands. Every changed
path gains delay, so hold only improves on it.

Revision code
-------------

``REVISION`` reads 32'h00000101 (BASE 8'h01, METAL 8'h01), and ``ID`` stays
32'h4A4D0002. Bit 0 of METAL moves from its low tie to the spare high tie
beside it. The least edit is a Via1 moved and a 1.92 um Metal2 jog (design
review, sixth table, S5), but the router routes the bit's whole net again,
which changes Metal1, Via1, Metal2, Via2 and Metal3 in the top cell.

Masks
-----

The lane's fix changes Metal1 to Metal4 and Via1 to Via3. The top changes
the same layers, in its own cell for the revision bit and inside each lane
instance. No layer below Metal1 and no layer above Metal4 changes at either
level (``make delimiters-masks`` and ``make delimiters-jammer-masks``).

Release 2.3
===========

Release 2.3 mends four defects that the lane's RTL has in every earlier
release, and lays both levels out again on the floorplans of release 2.1,
with its spare cell islands, its revision code and its flow, changed as
section "Layout" below gives. Its RTL is
that of release 2.2, delimiter table included, with the changes below.
The sections above describe release 2.4, which differs from release 2.3 as
section "Release 2.4" gives. Where earlier releases differ from them,
*Releases* gives the errata.

Defects mended
--------------

The RTL of release 2.3 differs from that of release 2.2 in four places:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Defect
     - Release 2.3
   * - FC CRC
     - Each dword enters the register bit-reversed and the CRC field is the
       bit reverse of the complemented register, in the tracker's check and
       in the output path (section "CRC").
   * - Hit event of a primitive
     - Event 1 pulses for every primitive that an enabled, loaded rule
       matches in a slot where primitive rules apply (outside frames, in
       passed and XOR frames, in the header of a substituted frame),
       whatever the action.
   * - FIFO high-water mark
     - The mark is compared with, and restarted from, the level after the
       cycle.
   * - Lost held dword
     - The CRC dword leaves as received, the frame holds no other dword, and
       event 7 pulses at the EOF (section "Recomputed CRC behind a run").

A dword is held in SATA alone, so a held CRC dword leaves as the register
itself and needs no FC form.

Why the layout is new
---------------------

The FC CRC needs a 2:1 select on each of the 32 data bits in front of both
CRC registers and a selectable bit reverse of the 32-bit CRC field, about
96 selects spread over the tracker and the output path. The 2.1 islands
hold one ``sg13g2_mux2_1`` each, 16 in the lane, and 129 of the lane's 192
logic spares were left after release 2.2, with the islands beside the
decoders nearly full. A select built from NAND gates takes three of them
and an inverter, so the spares cannot carry the change and the fix is laid
out again.

Lane utilization
----------------

The 2.3 lane netlist has 19,949 cells (the 2.2 RTL synthesized: 19,789)
and fills 61.56% of the fixed core with scan flops, 62.08% with the 2.1
islands. Synthesis moves the lane's area by up to 0.2 point for a change of
a gate or two, so the floorplan stage of release 2.3 stops at 62.2%.

The new stop rests on the routed 2.3 lane. At 62.08% its global route used
44.73% of the routing resources, one gcell edge ended one track above its
adjusted capacity with free tracks on it, and its tightest gcell region held
118% of what detailed routing can fill, with 3.5% of the die above 100%,
where the 2.1 lane at 61.90% had no overflow, 111% and 0.8%. Detailed
routing finished with no violation. Placed and repaired, the lane fills
63.9% of its rows.

Layout
------

Release 2.3 is laid out with the 2.1 flow and four changes, which only the
2.3 and 2.4 builds take:

* The lane's placement keeps none of the buffers and sizes that the
  timing-driven placer tries on the way, and the repair stage after it
  buffers and sizes the placed netlist. Kept, they came to 7.7% of the
  lane's cell area by the placer's count, for a lane with +0.5 ns of setup
  slack at placement; without them the placed lane fills 63.9% of its rows
  in place of 64.1% and draws 24.01 mW in place of 24.15 mW.
* The top's placement moves every register that global placement leaves
  farther than 280 um from every island's middle to the nearest free point
  within 280 um, so that every register of the top keeps an island within
  300 um (section "Islands of the top") after legalization and repair. The
  2.1 grid leaves points up to 322 um from every island in the channels
  beside the banks, and the first 2.3 placement put a register there.
* The top's ECO also repairs a setup miss that the final extraction shows,
  to +0.1 ns on the router's own extraction and without changing the clock
  tree, and gives hold cells only to ends under its floor of 0.1 ns. The 2.1
  flow repaired setup only where limits or hold already called for an ECO,
  and also padded ends that met the floor narrowly.
* A second ECO round at the top times the first round's routes by the final
  extraction and repairs what is left.

Revision code
-------------

The base layers are new, so ``REVISION`` reads 32'h00000200 (BASE 8'h02,
METAL 8'h00), with every METAL bit on its low tie and a spare high tie
beside it as in release 2.1. ``ID`` stays 32'h4A4D0002.

Release 2.4
===========

Release 2.4 mends the byte order of SAS in the lane's RTL and lays both
levels out again with the flow of release 2.3, changed as section "Layout"
below gives. Its RTL is that of release 2.3 with the change below.

SAS byte order
--------------

SAS writes a dword with its first byte on the wire in bits 31:24, and
applies its scrambler value and its CRC to that dword. The lane of every
earlier release treated SAS dwords in SATA's byte order. In SAS mode the
lane of release 2.4 does four things differently:

* The descrambler and the rescrambler apply the byte reverse of the
  scrambler value (section "Scrambling").
* Both CRC registers, in the tracker's check and in the output path, take
  each dword byte-reversed, so bit 31 of the standard's dword enters first
  (section "CRC").
* The CRC dword that the lane forms is the byte reverse of the complemented
  register.
* The residue check stays 32'hC704DD7B, since the received CRC dword enters
  byte-reversed too.

FC and SATA are unchanged. Rule values stay in the interface's notation,
byte 0 in bits 7:0.

Why the layout is new
---------------------

In SAS mode each of the 32 bits of both scrambler values, of both CRC
registers' inputs and of the CRC field takes a different source than in
SATA, so the change needs a select on each bit of five 32-bit words, at
least 160 selects. The 2.3 islands hold 16 ``sg13g2_mux2_1`` and 192 logic
spares in the lane, and a select built from NAND gates takes three of them
and an inverter, so the spares cannot carry the change and the fix is laid
out again.

Lane utilization
----------------

The 2.4 lane netlist has 19,999 cells (2.3: 19,949) and fills 61.71% of the
fixed core with scan flops, 62.23% with the islands, so the floorplan stage
of release 2.4 stops at 62.3%. Placed and repaired with the 2.3 settings it
filled 64.05% of its rows, above the 64% of the floorplan check, so its
repair gives area back (section "Layout" below) and it fills 63.99%.

Layout
------

Release 2.4 is laid out with the flow of release 2.3 and its settings
(section "Release 2.3", "Layout"), and three changes:

* The lane's repair stage gives back area and power on every path that
  keeps 0.2 ns of setup slack, after setup repair and before the clock
  tree. This takes 602 um2 out of the placed lane and 0.145 mW out of its
  power.
* The top's clock tree and global route stages leave the output ports' hold
  to the ECO, which times them on the final extraction. Before detailed
  routing the estimates put the top's clock tree, and with it the register
  that the output budgets refer to, up to 0.35 ns later than the extraction
  does, while a lane's outputs leave through a short branch of the tree. The
  ports to the PHY and the trace taps were padded 0.15 to 0.25 ns beyond the
  0.1 ns aimed, with 0.30 mW more in delay cells than in release 2.3.
* The top's placement moves a register that global placement leaves
  farther than 280 um from every island's middle to the nearest free point
  within reach, searching 100 um around it first and 200 um or 300 um where
  the nearer window has none. Global placement can leave a register over a
  bank, whose nearest free point lies beyond 100 um.

Revision code
-------------

The base layers are new, so ``REVISION`` reads 32'h00000300 (BASE 8'h03,
METAL 8'h00), with every METAL bit on its low tie and a spare high tie
beside it as in release 2.1. ``ID`` stays 32'h4A4D0002.
