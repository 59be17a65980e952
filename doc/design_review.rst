=============
Design review
=============

The plan was reviewed before design work, against the requirements alone, by
reviewers who had no part in it. They worked concrete cases through the plan,
recomputed its budgets and reported only faults that they could show. The
plan was then fixed, and *Link jammer specification* describes the fixed
design. Later changes to the architecture are reviewed the same way.

The cover column names the testbench run, or the sign-off or floorplan check
where no run can show the case. All twelve testbench runs pass at commit
40ce4dc and later, in Verilator and in the simulator. The testbench runs are
``fc``, ``sas``, ``sata``, ``errors``, ``apb``, ``fifo``, ``slots``,
``prim``, ``desc``, ``reset_core``, ``reset_apb`` and ``workload``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - Under a rotating first priority, lanes 0 to 2 start a body together.
       Lane 0's reads of banks 0 and 1, sent 2 cycles apart, wait 2 and 0
       cycles, so both words reach lane 0's one return bus at the same edge
       and one is lost. Lanes in exact step do not show it.
     - serious
     - Each bank serves in fixed slots, bank b serving lane (slot + b) mod 4.
       A lane then gets two words in one cycle only from banks of one residue
       mod 4, and it does not send two such reads within 4 cycles.
     - ``slots`` with lanes out of phase at every offset 0 to 3 and in step,
       no lost dword, worst latency 7. ``workload``. The residue assertion in
       the lane's read scheduler.
   * - R2
     - After an odd number of accesses both toggles are 1. A core reset alone
       clears only the core half, so the core sees a new request after release
       and repeats the last write, and an access that ended with PSLVERR just
       after the reset is still performed. The APB reset alone races the same
       way.
     - serious
     - Either reset clears both halves of the handshake, through a
       synchronizer in each domain. The APB half starts core accesses only
       after it sees the core's ready flag.
     - ``reset_core``, ``reset_apb``, each reset alone and both together,
       even and odd access counts, every cycle of a transfer, an access in
       the first cycle after each reset.
   * - R3
     - A 528-dword body substituted into 9-dword FC frames at the minimum gap
       needs 528 extra slots while input keeps arriving. A FIFO behind the
       action unit cannot even take the added words.
     - serious
     - The FIFO sits ahead of the action unit and drops deletable fill words
       at its write side. The specification states the greatest lengthening,
       and a longer body is cut with a new CRC and EOF and an event.
     - ``fifo`` at the greatest lengthening, one dword beyond it and the
       greatest shortening, with the fill-word rate checked on every output.
   * - R4
     - On SATA at 12 valid cycles in 17, an ALIGN pair after the SOF brings
       header dword 5 at cycle 12 and the decision at 17, after the SOF has
       left a 16-cycle delay line. HOLD or CONT in the header has no bound.
     - serious
     - The delay line is 20 cycles. A frame whose decision is late passes
       unchanged and raises a late-decision event.
     - ``sata`` with an ALIGN pair in the header (action applied) and with
       HOLD and CONT in it (frame unchanged, event counted).
   * - R5
     - Four lanes replacing IDLE from one store word keep bank 0 requested in
       every cycle. An APB access to that bank never completes, and software
       cannot reach the control register to stop it.
     - serious
     - Primitives come from per-rule primitive registers loaded in the
       background, and APB takes the free slots within a stated bound.
     - ``prim`` with four lanes on one primitive while APB reads and writes
       that bank, wait measured.
   * - R6
     - Two primitive rules whose words lie in one bank, on back-to-back
       primitives, send two reads one cycle apart to that bank. With one
       holding register per lane and bank, one is overwritten or comes back
       after 7 cycles.
     - serious
     - As for R5. Primitives no longer read the store in line, so only body
       reads must meet the bound.
     - ``prim`` with two rules in one bank on alternating primitives.
   * - R7
     - CONT was tracked after the descrambler, so the scrambler stepped over
       the filler after HOLD, HOLD, CONT inside a data FIS, and every later
       dword was descrambled wrong.
     - serious
     - Primitives and the CONT state are found before descrambling, and a
       filler bit travels down the lane to the rescrambler.
     - ``sata`` with HOLD and CONT in a data FIS, passed unchanged and with
       its body substituted, against the model.
   * - R8
     - With the lanes on the south edge and the channels empty, each of the
       476 PHY and tap ports meets a lane pin with no room for the buffer that
       sign-off wants at every switching port.
     - serious
     - A strip of standard-cell rows about 25 um high below the lanes holds
       one buffer per port and the antenna cells.
     - The top's sign-off electrical check, and the floorplan check of the
       strip and the empty channels.
   * - R9
     - With ``cells`` at twice the estimate, the size check passes a lane of
       51,000 cells, three times the plan, which would not fit the 3:2
       outline.
     - serious
     - No change. The ceiling is twice each level's estimate because
       synthesis settings alone move the count by half, and the outline, set
       from the placed area at 58% utilization, bounds the real size.
     - Cell counts of the first synthesis in the run records, and the
       utilization check.
   * - R10
     - ``irq`` had no synchronizer. Status and enables are ``core_clk``
       flip-flops, so an OR of them caught by one ``apb_clk`` register breaks
       the crossing rules.
     - minor
     - The OR is registered on ``core_clk`` and passed through ``sync_2ff``.
     - Clock-domain crossing check.
   * - R11
     - A synchronous lane reset behind a retiming register let
       ``phy_tx*_valid`` stay high for two cycles after the core reset.
     - minor
     - The retiming register asserts asynchronously.
     - ``reset_core``, both valids low from the assertion.
   * - R12
     - A lane fetching descriptor 5 between its two APB writes gets the new
       action with old fields.
     - minor
     - The low word is staged and committed with the high word, and each rule
       has an enable bit.
     - ``desc``, rewriting a descriptor in use on minimum-length frames.
   * - R13
     - Recomputing the CRC after XOR corruption hid the corruption from the
       receiver.
     - minor
     - An XOR-corrupted frame keeps the received CRC unless its descriptor
       asks for a new one.
     - ``fc`` with both CRC settings.
   * - R14
     - The lane height estimate was too low. The plan's registers alone need
       about 4,500 scan flip-flops, about 900 um of height at 830 um width.
     - minor
     - Estimate corrected. The first placement sets the height.
     - Utilization check at the first placement.
   * - R15
     - The top's own estimate of 11,000 cells is below its register counts.
       Descriptor ports and 32 counters bring it to 12,500 to 14,000.
     - minor
     - The size table says so, and the first synthesis counts it.
     - Cell counts in the run records.
   * - R16
     - The channel beside each bank was given as 66 um, but
       830 + 20 - 784.48 = 65.52 um.
     - minor
     - 65 um.
     - Floorplan check.
   * - R17
     - The store throughput averaged over whole FC frames is 3.89 dwords per
       cycle, below 4.0.
     - minor
     - The figure counts only the cycles in which all four lanes are inside a
       substituted body, on FC links.
     - ``workload``.
   * - R18
     - The delay line was listed among the gated registers. Gating it on
       valid would count dwords and break the fixed 7-cycle read timing.
     - minor
     - Not gated. It shifts in every cycle.
     - RTL review of the structure.

The review also noted that the SRAM's only fast timing view is at -55 C while
the fast corner is -40 C. This was left as it is, since sign-off maps kit
macros to corners by role, and figures that rest on that view are reported as
estimates.

Second review
=============

A second review of the plan worked six more cases through it. Each held for the
plan as it stood, and the specification now settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - What the design does now
     - Cover
   * - S1
     - A substituted or XOR-corrupted FC body that ends at positive disparity
       is followed by the received EOF re-encoded as it was. The EOF then
       ends positive, every later IDLE keeps the wrong disparity, and the
       receiver loses synchronization. Each symbol is still legal, so an
       ordinary 8b/10b check passes.
     - serious
     - The encoder chooses the second symbol of every FC EOF from the
       disparity at the start of the word, so every EOF ends negative.
     - ``fc``, with the bench checking the starting disparity of every FC
       ordered set on every output.
   * - S2
     - Two FC frames at the minimum gap are each lengthened by 20 dwords, which
       a fixed per-body limit allows. The required IDLEs cannot be dropped,
       so the FIFO needs 40 entries and loses 8 received dwords.
     - serious
     - Each lengthening is limited by the entries free at the time. An added
       dword goes out only while the level is 27 or less, and the level stays at
       31 or below.
     - ``fifo`` with consecutive lengthened frames at the minimum gap.
   * - S3
     - Draining a SATA FIFO by dropping every dword after EOF deletes the
       CONT, or the two SYNCs before a CONT. The receiver then never sees
       SYNC and the link hangs.
     - serious
     - Outside frames, only CONT filler and the third and later repeats of
       one primitive are deletable. CONT, ALIGN and the first two dwords of a
       run are kept.
     - ``sata`` and ``fifo``, draining with CONT in use.
   * - S4
     - A reset that asserts asynchronously in the other domain's logic
       changes the register bus, clock-gate enables, SRAM controls or
       PREADY inside the running domain's setup window, and can corrupt a
       descriptor or a store row while lanes run. Static timing does not time
       these paths.
     - serious
     - Each domain sees the other's reset through ``sync_2ff`` on both edges
       and clears its half of the handshake synchronously. The core acts on a
       toggle one cycle after seeing it, so the clear wins, and the minimum
       reset length covers both synchronizers.
     - ``reset_core``, ``reset_apb``, and the clock-domain crossing check.
   * - S5
     - A SATA source sends ALIGN pairs at the widest spacing, 254 dwords
       apart. A frame between two pairs is lengthened by 20, so the next pair
       waits in the FIFO and the output has 274 dwords between pairs. The
       sustained run uses FC links and cannot show it.
     - serious
     - The lane counts dwords since the last ALIGN and inserts a pair when
       254 have gone out and the next dword is not an ALIGN, inside bodies
       too. The FIFO margin covers one inserted pair.
     - ``sata`` with a lengthened frame between pairs at the widest spacing,
       ALIGN rate checked on every output.
   * - S6
     - A rule that compares only dword 0 is meant to catch a SATA FIS of one
       dword, but the decision waits for header dword 5, which never comes.
       Set Device Bits and the five-dword Register FIS, whose dword 5 is the
       CRC, fail the same way.
     - serious
     - The decision is also made at an EOF that comes before dword 5. Only
       dwords with a nonzero mask must exist, the CRC dword can be matched
       like any other, and partial matches are cleared at each SOF.
     - ``sata`` with one-dword and two-dword FISes against a rule on dword 0.
