=====================
Link jammer interface
=====================

This document gives what is seen at the ports and registers of ``jammer`` and
``lane``, fully enough to verify from. The behaviour behind it is given in
*Link jammer specification*. Values are written in Verilog notation, and a
dword is written as data[31:0] with byte 0, the first on the wire, in the low
bits.

Conventions
===========

A PHY word has 40 bits, four 10-bit symbols. Symbol s is bits
[10s+9:10s], and symbol 0 is sent first. Within a symbol bit 0 is ``a``, the
first bit sent, and bit 9 is ``j``, so the bits from 9 down to 0 are
j h g f i e d c b a.

A decoded dword has data[31:0] and K flags k[3:0]. Byte s is data[8s+7:8s],
decoded from symbol s, and k[s] is its control flag. The byte value of Dx.y
or Kx.y is (y << 5) | x. A primitive has k = 4'b0001.

Ports of ``jammer``
===================

All ports on ``core_clk`` are sampled and driven at its rising edge, and the
same holds for ``apb_clk``. The delay column gives the external input or
output delay that the top is timed to in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 11 8 9 33

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Delay
     - Function
   * - ``phy_rx{c}_data``
     - in
     - 40
     - core_clk
     - south
     - 3.3 ns
     - received word of lane c (c = 0 to 3)
   * - ``phy_rx{c}_valid``
     - in
     - 1
     - core_clk
     - south
     - 3.3 ns
     - ``phy_rx{c}_data`` carries a word
   * - ``phy_tx{c}_data``
     - out
     - 40
     - core_clk
     - south
     - 3.3 ns
     - transmitted word of lane c
   * - ``phy_tx{c}_valid``
     - out
     - 1
     - core_clk
     - south
     - 3.3 ns
     - ``phy_tx{c}_data`` carries a word
   * - ``cap{c}_data``
     - out
     - 36
     - core_clk
     - south
     - 4.7 ns
     - capture tap, {k[3:0], data[31:0]} of decoded, descrambled dwords
   * - ``cap{c}_valid``
     - out
     - 1
     - core_clk
     - south
     - 4.7 ns
     - ``cap{c}_data`` carries a dword
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb_clk
     - north
     - 9.0 ns
     - APB3 control
   * - ``apb_paddr``
     - in
     - 16
     - apb_clk
     - north
     - 9.0 ns
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - north
     - 9.0 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - north
     - 9.0 ns
     - read data
   * - ``apb_pready``
     - out
     - 1
     - apb_clk
     - north
     - 9.0 ns
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - north
     - 9.0 ns
     - access failed and was not performed
   * - ``irq``
     - out
     - 1
     - apb_clk
     - north
     - 9.0 ns
     - interrupt, active high
   * - ``core_clk``, ``apb_clk``
     - in
     - 1 each
     -
     - north
     -
     - clocks
   * - ``core_rst_n``, ``apb_rst_n``
     - in
     - 1 each
     - async
     - north
     -
     - resets, active low
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static
     - north
     -
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 11
     - shift
     - north
     -
     - chain inputs, chain n on bit n
   * - ``scan_out``
     - out
     - 11
     - shift
     - north
     -
     - chain outputs, chain n on bit n

The capture tap is driven by the tracker. It shows every valid received dword,
descrambled, with CONT filler as received and with bytes that had a code
violation shown as K0.0. ``cap{c}_valid`` follows the received valid
pattern.

Ports of ``lane``
=================

The lane's budgets are derived in *Link jammer specification*, section "Lane
port budgets". Every output is driven by a register, and every input but
``rst_n`` goes to a register before any logic.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 8 55

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``phy_rx_data``, ``phy_rx_valid``
     - in
     - 40, 1
     - south
     - received word and its valid
   * - ``phy_tx_data``, ``phy_tx_valid``
     - out
     - 40, 1
     - south
     - transmitted word and its valid
   * - ``cap_data``, ``cap_valid``
     - out
     - 36, 1
     - south
     - capture tap
   * - ``core_clk``
     - in
     - 1
     - north
     - clock
   * - ``rst_n``
     - in
     - 1
     - north
     - reset, asserted asynchronously, released on ``core_clk``
   * - ``scan_en``
     - in
     - 1
     - north
     - scan enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - north
     - the lane's two chains
   * - ``st_req_valid``, ``st_req_addr``, ``st_req_tag``
     - out
     - 1, 12, 3
     - north
     - store read request, word address and tag
   * - ``st_rsp_valid``, ``st_rsp_tag``, ``st_rsp_data``
     - in
     - 1, 3, 64
     - north
     - store read response
   * - ``desc_req_valid``, ``desc_req_index``
     - out
     - 1, 5
     - north
     - descriptor read request
   * - ``desc_rsp_valid``, ``desc_rsp_data``
     - in
     - 1, 64
     - north
     - descriptor read response
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - north
     - register access, ``cfg_addr`` is the word index
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - north
     - register access answer
   * - ``evt``
     - out
     - 8
     - north
     - event pulses, one cycle each

Lane port timing
----------------

Cycles below are counted at the lane's pins, from the cycle in which a request
is driven (cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Timing
   * - store
     - ``st_rsp_valid`` with the request's tag in cycle 3 + w, w from 0 to 3.
       The lane registers it at the end of that cycle and uses the word in
       cycle 7. At most one response per cycle.
   * - descriptor
     - ``desc_rsp_valid`` with the data in cycle 2.
   * - register
     - ``cfg_valid`` is a one-cycle pulse and the lane accepts one in every
       cycle. ``cfg_rvalid`` answers each access in cycle 2, with
       ``cfg_rdata`` holding the read value, or 0 for a write. A write takes
       effect from cycle 2.
   * - events
     - ``evt`` bit b is high for one cycle per event. Bits may be high in
       consecutive cycles.

While ``rst_n`` is low every valid output of the lane is 0, and every valid
input is ignored.

Ports of release 2.0
====================

Release 2.0 has a 64 KiB store and widens two ports by one bit. Every other
port of both levels, its timing and its budget are as given above.

.. list-table::
   :header-rows: 1
   :widths: 14 20 7 12 12 35

   * - Level
     - Port
     - Dir
     - Width, 1.x
     - Width, 2.0
     - Function in release 2.0
   * - ``jammer``
     - ``apb_paddr``
     - in
     - 16
     - 17
     - byte address, north edge, 9.0 ns
   * - ``lane``
     - ``st_req_addr``
     - out
     - 12
     - 13
     - store word address ``addr[12:0]``, north edge, 7.0 ns

The lane has 365 signal pins in release 2.0 (364 in 1.x), and the top 115
north pins (114) and 476 south pins as before.


The die's south pins follow the PHY quad's pin order, with lane 0 at the west,
so that no two connections between the two orders cross. Each lane has one
group of 119 pins, its PHY receive, PHY transmit and capture tap pins, and the
tap lies beside its lane's PHY pins. The pin at position p from the west is
lane c = p div 119 at offset p mod 119:

.. list-table::
   :header-rows: 1

   * - Offset in group
     - Pin
   * - 0
     - ``phy_rx{c}_valid``
   * - 1 + 20s to 10 + 20s (s = 0 to 3)
     - ``phy_rx{c}_data[10s]`` to ``phy_rx{c}_data[10s+9]``
   * - 11 + 20s to 20 + 20s (s = 0 to 3)
     - ``phy_tx{c}_data[10s]`` to ``phy_tx{c}_data[10s+9]``
   * - 81
     - ``phy_tx{c}_valid``
   * - 82
     - ``cap{c}_valid``
   * - 83 to 118
     - ``cap{c}_data[0]`` to ``cap{c}_data[35]``

Each received symbol stands beside the same symbol of the returned word, as
the PHY quad presents them. The list is written once, in the layout flow's
pin-order script, and the floorplan check compares the placed pins with it.

The 476 south pins therefore run from ``phy_rx0_valid`` at the west to
``cap3_data[35]`` at the east. Each group lies within its own lane's span, and
the lane's south pins are in the same order directly above the die pins.

APB
===

The slave is APB3 with PREADY and PSLVERR and a 16-bit byte address, 17 bits
in release 2.0 (see "Address map of release 2.0"). Every access is 32 bits
wide and ``apb_paddr[1:0]`` is ignored. The number of wait
states varies and is at most 30, so every access completes within 32
``apb_clk`` cycles of its setup phase. ``apb_prdata`` is defined only in the cycle
in which ``apb_pready`` completes a read without error.

.. list-table:: Address map
   :header-rows: 1
   :widths: 22 78

   * - Address
     - Contents
   * - 0x0000 to 0x7FFF
     - substitution store, word ``paddr[14:3]``, half ``paddr[2]``
       (0 is data[31:0])
   * - 0x8000 to 0x80FF
     - descriptor n at 0x8000 + 8n, low word at +0 (staged), high word at +4
       (commits)
   * - 0x9000 to 0x9FFF
     - lane registers, lane ``paddr[11:10]``, word index ``paddr[9:2]``
   * - 0xA000 to 0xA07F
     - counter n at 0xA000 + 4n
   * - 0xB000 to 0xB0FF
     - top registers

An access to 0x8100 to 0x8FFF, 0xA080 to 0xAFFF or 0xB100 to 0xFFFF ends with
PSLVERR and is not performed. So is every access while the core side is not
ready. Unused words inside the mapped ranges read 0 and ignore writes, as do
writes to read-only registers, without error.

A store write writes only the half that ``paddr[2]`` names, and a store read
returns that half.

Address map of release 2.0
--------------------------

In release 2.0 the byte address is ``apb_paddr[16:0]``. The store takes the
lower 64 KiB, and every register range lies at its 1.x address plus 0x8000.
The layouts of the top registers, counters and lane registers are those of
the sections below, at the addresses of this table.

.. list-table:: Address map, release 2.0
   :header-rows: 1
   :widths: 24 76

   * - Address
     - Contents
   * - 0x00000 to 0x0FFFF
     - substitution store, word ``paddr[15:3]``, half ``paddr[2]``
       (0 is data[31:0])
   * - 0x10000 to 0x100FF
     - descriptor n at 0x10000 + 8n, low word at +0 (staged), high word at
       +4 (commits)
   * - 0x11000 to 0x11FFF
     - lane registers, lane ``paddr[11:10]``, word index ``paddr[9:2]``,
       lane l from 0x11000 + 0x400l
   * - 0x12000 to 0x1207F
     - counter n at 0x12000 + 4n
   * - 0x13000 to 0x130FF
     - top registers

An access to 0x10100 to 0x10FFF, 0x12080 to 0x12FFF or 0x13100 to 0x1FFFF
ends with PSLVERR and is not performed, and so is every access while the core
side is not ready. Unused words inside the mapped ranges read 0 and ignore
writes, as in release 1.x.

.. list-table:: Top registers, release 2.0
   :header-rows: 1
   :widths: 14 16 12 58

   * - Address
     - Name
     - Access
     - Reset
   * - 0x13000
     - STATUS
     - RO
     - 32'h00000001
   * - 0x13004
     - IRQ_STATUS
     - RW1C
     - 0
   * - 0x13008
     - IRQ_ENABLE
     - RW
     - 0
   * - 0x1300C
     - ID
     - RO
     - 32'h4A4D0002 (32'h4A4D0001 in every 1.x release)

A driver written for release 1.x must not be run on release 2.0. Its
accesses to 0x8000 to 0xBFFF fall in the upper half of the 2.0 store and
complete without error.

Revision register of release 2.1
--------------------------------

Release 2.1 has the address map and top registers of release 2.0, and adds
REVISION in the word after ID. Release 2.0 reads this word as 0 because it
is unused there. ID keeps its 2.0 value, so software written for release 2.0
runs unchanged on release 2.1.

.. list-table:: Revision register, release 2.1
   :header-rows: 1
   :widths: 10 12 9 53 16

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x13010
     - REVISION
     - RO
     - [7:0] METAL, the metal revision, reads 0 on the 2.1 base. [15:8]
       BASE, the base-layer revision, reads 8'h01. [31:16] read 0.
     - 32'h00000100

Each METAL bit is driven by a separate tie-low cell in the top
(``u_irq_ctrl.u_revision.g_bit[i].u_low`` for bit i). A metal-only fix sets
a bit by moving its net from the tie-low cell to the tie-high cell placed
beside it, so METAL can count up to 8'hFF while the base layers stay as they
are. The move takes a Via1 and a short Metal2 jog (*Link jammer
specification*, section "Revision code").

Release 2.2
-----------

Release 2.2 corrects the Fibre Channel delimiters of section "Recognized
dwords" below, which releases 1.0 to 2.1 got wrong. In FC mode the lane
recognizes these ordered sets, with k = 4'b0001 and byte 0 K28.5
(8'hBC). Bytes 2 and 3 are equal.

.. list-table:: Fibre Channel delimiters, release 2.2
   :header-rows: 1
   :widths: 16 24 60

   * - Kind
     - Byte 1
     - Bytes 2 and 3
   * - SOF
     - 8'hB5
     - SOFc1 8'h17, SOFi1 8'h57, SOFn1 8'h37, SOFi2 8'h55, SOFn2 8'h35,
       SOFi3 8'h56, SOFn3 8'h36, SOFf 8'h58
   * - Valid EOF
     - 8'h95 or 8'hB5
     - EOFt 8'h75, EOFdt 8'h95, EOFa 8'hF5, EOFn 8'hD5
   * - Invalid EOF
     - 8'h8A or 8'hAA
     - EOFni 8'hD5, EOFdti 8'h95

The class 4 delimiters, 8'h16 and every other ordered set are ordinary
primitives. On the output, byte 1 of each EOF is written again from the
running disparity: 8'h95 or 8'h8A after negative disparity, 8'hB5 or 8'hAA
after positive, so that an invalid EOF stays invalid and the line is
negative after every EOF.

``REVISION`` reads 32'h00000101 (BASE 8'h01, METAL 8'h01) in release 2.2.
``ID`` is unchanged, and the address map and registers are those of release
2.1.

Release 2.3
-----------

Release 2.3 has the address map and registers of release 2.2, and
``REVISION`` reads 32'h00000200 (BASE 8'h02, METAL 8'h00). At the ports it
differs from earlier releases in four ways, each a defect mended (*Link
jammer specification*, section "Release 2.3"):

* In FC mode the CRC dword that the lane forms, and the one that it checks,
  is that of FC-FS, each byte taken bit 0 first. A good FC frame no longer
  raises the frame-error event.
* Event 1 pulses for every primitive that a loaded rule matches while
  ``CTRL.enable`` is 1, whatever the rule's action.
* The high-water mark in lane ``STATUS`` is never below the level that the
  same read shows.
* A held SATA dword that is lost leaves its frame with the received CRC
  dword, and event 7 pulses at the frame's EOF.

Release 2.4
-----------

Release 2.4 has the address map and registers of release 2.3, and
``REVISION`` reads 32'h00000300 (BASE 8'h03, METAL 8'h00). In SAS mode the
lane descrambles, rescrambles and forms and checks CRCs over the standard's
dword, the byte reverse of data (*Link jammer specification*, sections
"Scrambling" and "CRC"). The capture tap and the rules see an SSP frame's
bytes in wire order with byte 0 in bits 7:0, so a rule on FRAME TYPE 01h is
VALUE0 = 32'h00000001 with MASK0 = 32'h000000FF. Bodies and recomputed CRCs
of SAS frames leave in the byte order that the far end reads.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 15 9 50 16

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0xB000
     - STATUS
     - RO
     - [0] core side ready, reads 1. [31:1] read 0.
     - 32'h00000001
   * - 0xB004
     - IRQ_STATUS
     - RW1C
     - Bit 4l+0 counter overflow of lane l, 4l+1 underrun, 4l+2 late
       decision, 4l+3 error. [31:16] read 0.
     - 0
   * - 0xB008
     - IRQ_ENABLE
     - RW
     - Same layout as IRQ_STATUS.
     - 0
   * - 0xB00C
     - ID
     - RO
     - Design identifier.
     - 32'h4A4D0001

Counters
--------

Counter n = 8l + b counts pulses of event bit b of lane l, at 0xA000 + 4n.
Counters are 32 bits, reset to 0, readable and writable. A write sets the
counter to the written value. A counter that wraps from 32'hFFFFFFFF to 0 sets
IRQ_STATUS bit 4l+0.

Lane registers
--------------

The registers of lane l start at 0x9000 + 0x400l. Word w lies at byte offset
4w. Rule r, from 0 to ``MATCH_RULES`` - 1, occupies words 0x10(r+1) to
0x10(r+1) + 15, which is byte offset 0x40(r+1). The words of a rule that the
lane does not have read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 8 38 16

   * - Word
     - Byte offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - 0x000
     - CTRL
     - RW
     - [0] enable, actions on. [2:1] protocol, 0 FC, 1 SAS, 2 SATA, 3 as FC.
     - 0
   * - 0x01
     - 0x004
     - STATUS
     - RO
     - [5:0] FIFO level. [13:8] highest FIFO level since reset or the last
       CLEAR.
     - 0
   * - 0x02
     - 0x008
     - CLEAR
     - WO
     - Any write restarts the high-water mark from the current level.
       Reads 0.
     - 0
   * - 0x10(r+1)
     - 0x40(r+1)
     - RULE_CTRL
     - RW
     - [0] enable. [1] kind, 0 frame, 1 primitive. [12:8] descriptor index.
     - 0
   * - 0x10(r+1) + 2 + i
     - 0x40(r+1) + 0x08 + 4i
     - VALUEi
     - RW
     - Value of header dword i (i = 0 to 5).
     - none
   * - 0x10(r+1) + 8 + i
     - 0x40(r+1) + 0x20 + 4i
     - MASKi
     - RW
     - Mask of header dword i, 1 compares the bit.
     - none
   * - 0x10(r+1) + 14
     - 0x40(r+1) + 0x38
     - PRIM
     - RO
     - Operand of the primitive register, 0 while not loaded.
     - 0
   * - 0x10(r+1) + 15
     - 0x40(r+1) + 0x3C
     - PRIM_STATUS
     - RO
     - [0] loaded. [6:4] action, 0 while not loaded.
     - 0

VALUE and MASK words are not reset and read as unknown until written. They
have no effect while the rule is disabled.

Rule format
-----------

A rule with kind 0 is a frame rule. It compares frame dwords 0 to 5 with
VALUE0 to VALUE5 under MASK0 to MASK5, and a mask of zero leaves that dword
out, so the dword need not exist. A rule with kind 1 is a primitive rule. It
compares each primitive other than SOF, EOF and ALIGN with VALUE0 under MASK0,
and only once its primitive register is loaded. In both kinds only data bits
are compared, the lowest numbered matching rule wins, and the enable bit
decides whether the rule takes part at all.

Descriptor format
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - [2:0]
     - action
     - 0 PASS, 1 XOR, 2 DROP, 3 BODY, 4 PRIM, 5 to 7 PASS
   * - [3]
     - crc
     - XOR only. 1 recomputes the CRC after corruption, 0 keeps the
       received CRC. From release 1.1 a SATA CRC is recomputed whatever the
       run of primitives and filler between the CRC dword and the EOF, and a
       frame dword may leave behind that run, later than it arrived by up to
       the run's length (*Link jammer specification*, section "Recomputed
       CRC behind a run"). SAS, and SATA in release 1.0, keep the received
       CRC when the EOF follows the CRC dword by more than 8 cycles.
   * - [15:8]
     - index
     - XOR only. Frame dword to corrupt, 0 is the first after the SOF.
   * - [27:16]
     - address
     - BODY and PRIM. Store word address.
   * - [28]
     - half
     - PRIM only. 1 takes data[63:32] of the store word, 0 takes data[31:0].
   * - [43:32]
     - length
     - BODY only. Body length in dwords, 0 to 4095.
   * - [63:32]
     - mask
     - XOR only. XOR mask, which overlaps ``length``.

Bits not listed are ignored and read 0. Descriptors are not reset.

.. list-table:: Descriptor fields that differ in release 2.0
   :header-rows: 1
   :widths: 16 14 70

   * - Bits
     - Field
     - Meaning
   * - [29], [27:16]
     - address
     - BODY and PRIM. Store word address {[29], [27:16]}, 13 bits, with
       bit 29 as ``address[12]``. In release 1.x bit 29 is ignored.
   * - [7:4], [31:30]
     - reserved
     - Ignored and read 0. Write them as 0.

A body reads consecutive words from ``address`` and its address counts
modulo 8,192 words in release 2.0, so it continues at word 0 after word
8,191. In release 1.x it counts modulo 4,096 and continues at word 0 after
word 4,095. A 1.x descriptor, with bit 29 at 0, therefore reads the same
words in both releases unless its body runs past word 4,095, where release
2.0 continues at word 4,096. Release 1.x ignores bit 29, so a 1.x
descriptor may hold it at 1; clear it before you use the descriptor on
release 2.0.

Events
------

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Bit
     - Event
     - Pulses once for each
   * - 0
     - frame
     - SOF seen by the tracker
   * - 1
     - hit
     - frame match result with a hit, whatever ``CTRL.enable``, and
       primitive matched by a loaded rule while ``CTRL.enable`` is 1,
       whatever the rule's action
   * - 2
     - action
     - SOF taken by the action unit with action XOR or DROP, whether or not
       the frame holds the indexed dword, start of a substituted body (length
       0 included), and primitive changed by XOR, DROP or PRIM
   * - 3
     - code error
     - valid word with a code violation or disparity error in any symbol
   * - 4
     - frame error
     - received frame whose CRC does not match, or that has no CRC dword or
       no EOF
   * - 5
     - late decision
     - SOF that reaches the action unit before its decision
   * - 6
     - underrun
     - body dword whose store word was not back in time
   * - 7
     - action cut short
     - lengthened body cut at the FIFO limit, and XOR frame with the ``crc``
       bit whose CRC dword left as received because its EOF came more than
       8 cycles after it. The second happens in SAS, and in SATA only in
       release 1.0 or outside the limits given in *Link jammer
       specification*, section "Recomputed CRC behind a run". When both meet
       in one cycle, the second pulse follows in the next cycle.

Events of lane l set IRQ_STATUS bits as follows. Underrun (bit 6) sets
4l+1, late decision (bit 5) sets 4l+2, and code error, frame error and body
cut short (bits 3, 4 and 7) set the error bit 4l+3. A wrap of any of the lane's
counters sets 4l+0.

Recognized dwords
=================

Values are data[31:0] with k = 4'b0001 unless stated.

.. list-table:: Fibre Channel
   :header-rows: 1
   :widths: 30 35 35

   * - Ordered set
     - Symbols
     - Dword
   * - IDLE
     - K28.5 D21.4 D21.5 D21.5
     - 32'hB5B595BC
   * - R_RDY
     - K28.5 D21.4 D10.2 D10.2
     - 32'h4A4A95BC
   * - SOF
     - K28.5 D21.5 Dx Dx
     - {x, x, 8'hB5, 8'hBC}
   * - EOF
     - K28.5 D21.4 or D21.5, then Dx Dx
     - {x, x, 8'h95, 8'hBC} or {x, x, 8'hB5, 8'hBC}

SOF codes x are SOFi3 8'h56, SOFn3 8'h36, SOFi2 8'h55, SOFn2 8'h35, SOFf 8'h17,
SOFi1 8'h16 and SOFn1 8'h37. EOF codes x are EOFt 8'h75, EOFn 8'hD5, EOFa 8'hF5
and EOFni 8'h8A. An EOF's second byte is D21.4 after negative running
disparity and D21.5 after positive, and the lane accepts either.
These are the codes of releases 1.0 to 2.1, where SOFf, SOFi1 and EOFni are
wrong and EOFdt is missing. Release 2.2 has the table of section
"Release 2.2".

.. list-table:: SATA (K28.3 first except ALIGN)
   :header-rows: 1

   * - Primitive
     - Dword
     - Primitive
     - Dword
   * - ALIGN
     - 32'h7B4A4ABC
     - R_IP
     - 32'h5555B57C
   * - SYNC
     - 32'hB5B5957C
     - R_OK
     - 32'h3535357C
   * - SOF
     - 32'h3737B57C
     - R_ERR
     - 32'h5656D57C
   * - EOF
     - 32'hD5D5B57C
     - WTRM
     - 32'h5858B57C
   * - CONT
     - 32'h9999AA7C
     - DMAT
     - 32'h3636B57C
   * - HOLD
     - 32'hD5D5AA7C
     - PMREQ_P
     - 32'h1717B57C
   * - HOLDA
     - 32'h9595AA7C
     - PMREQ_S
     - 32'h7575957C
   * - X_RDY
     - 32'h5757B57C
     - PMACK
     - 32'h9595957C
   * - R_RDY
     - 32'h4A4A957C
     - PMNAK
     - 32'hF5F5957C

.. list-table:: SAS
   :header-rows: 1

   * - Primitive
     - Symbols
     - Dword
   * - ALIGN(0)
     - K28.5 D10.2 D10.2 D27.3
     - 32'h7B4A4ABC
   * - ALIGN(1)
     - K28.5 D7.0 D7.0 D7.0
     - 32'h070707BC
   * - ALIGN(2)
     - K28.5 D1.3 D1.3 D1.3
     - 32'h616161BC
   * - ALIGN(3)
     - K28.5 D27.3 D27.3 D27.3
     - 32'h7B7B7BBC
   * - SOF
     - K28.5 D24.0 D16.7 D27.4
     - 32'h9BF018BC
   * - EOF
     - K28.5 D24.0 D16.7 D16.7
     - 32'hF0F018BC

A SAS idle dword is any data dword (k = 0) outside a frame. The SAS
standard writes a dword with its first byte on the wire in bits 31:24, so a
dword of the standard is the byte reverse of data in this notation (FRAME
TYPE, byte 0 of an SSP frame, is in data[7:0]).

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - APB write and lane read of one descriptor in the same cycle
     - The lane reads the old value. "Same cycle" means that the write's
       clock edge is the one at which the top's read-port data register
       captures the descriptor.
   * - APB write and lane read of one store word
     - The bank performs one access per cycle, and the read returns the word
       as it stood at its own access, so the old word or the word with the new
       half, not part of a half. Seen from the pins, a read requested
       before the write's setup phase returns the old word, a read requested
       after PREADY returns the new word, and the order is free in between.
   * - APB store access and lane reads at one bank
     - The lane owns its slot. The APB access takes a slot whose owner has
       nothing pending, and it waits at most 16 cycles at the bank, or
       4 x ``MATCH_RULES`` cycles for 5 rules. Lane read latency stays within
       4 to 7 cycles.
   * - Two-word descriptor update and lane reads
     - The low word waits in the staging register and the high-word write
       commits both. A lane reads either the whole old or the whole new
       descriptor. The staging register is shared by all descriptors, so
       write the low word and then the high word of one descriptor, with no
       other low-word write between them.
   * - Descriptor or store word of a primitive rule changed
     - The primitive register takes the change within
       max(64, 16R) + 16R cycles after the write completes, R being the
       number of enabled primitive rules (128 cycles for 4), plus the length
       of every body substitution in progress or decided meanwhile. Until then
       the old operand is applied.
   * - Rule enabled or disabled while frames match it
     - A frame rule's enable is sampled as the frame's SOF passes the matcher.
       Clearing a primitive rule's enable clears its loaded bit at once.
   * - Rule value, mask or descriptor index written while the rule is enabled
     - Each dword is compared with whichever value the register holds as it
       passes the matcher, so one frame can see the old value for some dwords
       and the new value for others. A primitive is compared with the values
       held at the edge at which it becomes the head of the fill-word FIFO
       (the edge that offers it, when the FIFO is empty), and the result is
       kept while it waits there. Disable the rule before changing it, and
       enable it again afterwards.
   * - ``CTRL`` written during traffic
     - ``enable`` is sampled when a frame's decision is made, and for each
       primitive at the edge at which it becomes the head of the fill-word
       FIFO, as the rules are. A change of ``protocol`` handles
       the words in the lane at that time under either protocol, so change it
       only while the link is idle or the lane is in reset.
   * - Counter write and event increment in the same cycle
     - The write wins and the increment is lost. A write does not set the
       overflow bit.
   * - Status bit set and cleared in the same cycle
     - The set wins and the bit stays 1.
   * - CLEAR and a FIFO level change in the same cycle
     - The high-water mark restarts from the level after that cycle.
   * - Frame decision fetch and primitive loader fetch at the descriptor port
     - The frame fetch goes first and the loader waits.
   * - APB access and either reset
     - As given in *Link jammer specification*, section "Resets".
