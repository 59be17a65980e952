=============
Design review
=============

The plan was reviewed before design work, against the requirements alone.
The review worked concrete cases through the plan, recomputed its budgets
and reported only faults that it could show. The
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

Review of the implementation
============================

A review of the landed design, built and signed off level by level, found
eight faults in what was measured and how. Each is closed below; the cover
column names the test, check or run record that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - The read latency was not measured. The workload printed
       ``read_latency_cycles`` as 7 when no dword was lost, and the table per
       lane and bank printed "<= 7" from underruns alone.
     - serious
     - A probe on each lane instance's store ports (``st_req_*`` out of the
       request register, ``st_rsp_*`` into the data input register) counts
       core_clk cycles for every read and keeps the minimum and maximum per
       lane and bank. It prints the 4 x 8 table and the worst case, and fails
       a run where a read takes more than 7 cycles or a pair saw no read. It
       runs in ``workload`` and ``slots`` on the RTL, the synthesized and the
       routed netlists. Sign-off's design check refuses a bench that binds
       inside the design (``bench/inside``), so the probe stands beside the
       bench, and sign-off's own bench figure ``read_latency_cycles`` is
       still the bound from zero underruns.
     - ``make bench-latency`` (in ``make checks``, and in CI on the RTL and
       the synthesized netlist): 4 to 7 cycles at all 32 pairs; a bound of 6
       fails it in ``make check-cases``. Record *Bench: sustained workload
       and read latency at the lane ports*.
   * - C2
     - Every stage of the flow timed both corners at nominal capacitance,
       while sign-off scales extraction by 1.12 at the slow corner and 0.88
       at the fast one. Repair saw light loads, the fast corner's hold was
       optimistic, and the flat check read one nominal SPEF for both corners.
     - serious
     - Each stage sets the slow corner's wire RC at 1.12 and the fast
       corner's at 0.88 of the kit's nominal figures. The final stage
       extracts one SPEF per corner with sign-off's own extraction rules and
       factors, and the flat check and the hand-off read the SPEF of the
       corner they time. The ECO stage stays for what is left.
     - Records *Lane at sign-off's corner RC* (pnr-lane-3) and *Final
       extraction in OpenROAD* (pnr-jammer-6), whose extraction writes
       sign-off's own SPEF: the flow's last setup and hold figures lie within
       about 1 ps of sign-off's on the same database, side by side in the
       release record. ``check-flat-func`` and ``check-flat-shift``.
   * - C3
     - Lane utilization had two definitions (synthesized area with scan
       flops, and the placed lane) and a check that accepted 55% to 61% of
       the placed lane.
     - serious
     - One definition in the specification (section "Lane outline"): the RTL
       freeze netlist's cell area, each flop counted as its scan version,
       over the core area. ``check-utilization`` holds it to 58% within half
       a point and prints the placed and routed figures beside it without a
       limit.
     - ``check-utilization``: 57.90%. It fails on a core with fewer rows and
       on a larger netlist in ``make check-cases``.
   * - C4
     - A SATA frame with XOR and the CRC recompute bit, with HOLD, HOLD,
       CONT, three filler dwords and HOLD between its CRC and its EOF, left
       with the received CRC, and nothing told software. The model did not
       model the look-ahead, so the bench kept its cases inside it.
     - serious
     - The frozen pipeline keeps its look-ahead: the CRC is recomputed when
       the EOF leaves at most 8 cycles after the CRC dword. Beyond that the
       received CRC leaves and the lane pulses event 7, "action cut short",
       at the EOF, which sets the lane's error bit. The model plays the
       coming output slots to find the EOF and models the bound exactly.
     - ``sata``: the bound, one cycle beyond it, a run of twenty filler
       dwords, an inserted ALIGN pair before and after the CRC, and input
       gaps, on every lane, with the event counters and IRQ_STATUS checked.
       A model bound of 7 or 9 fails the run. Record *Mutants: second round
       on both levels*.
   * - C5
     - The workload's power was that of a mostly idle block: 134 us of
       store writes with idle lanes, and a sustained part of 2,317 cycles.
     - moderate
     - The sustained part runs four lanes substituting maximum-length frames
       back to back, in step and out of phase, for 20,619 cycles. The bench
       prints the window's start and end, fails a window under 20,000
       cycles, and sign-off's power runs read only that window.
     - ``workload``. Record *Bench: sustained workload and read latency at
       the lane ports*: lane 26.80 mW, top's own cells and banks 28.08 mW
       at the typical corner over the window.
   * - C6
     - Mutants survived: at the lane 4 of 30 drawn and 5 of 20 control, at
       the top 3 and 3.
     - moderate
     - Each survivor was read from the sign-off report and a test written
       where an input can tell it apart: K28 codes outside byte 0, the
       loader's reads at every residue beside body reads, and a body cut
       with an ALIGN pair due. The design and the draw are unchanged.
     - Record *Mutants: second round on both levels*: 28 of 30 and 17 of 20
       at both levels; the table there gives each survivor and the reason
       for those that no input separates.
   * - C7
     - The top's global route ended with overflow at the east edge of bank 1
       and detailed routing was started on it.
     - minor
     - The middle channel of the lower bank row carried the return buses of
       three lanes and the register bus. The return gates of each lane are
       now fenced in that lane's own channel, the banks are centred, and
       each bank row's pin edge lies 1.5 um inside a gcell line of the
       router's grid. The reserves are unchanged.
     - Records *Top: each lane's store buses in a channel of their own*
       (pnr-jammer-8) and *Top: bank pin edges off the router's grid*
       (pnr-jammer-10): zero overflow at global route, and zero again in the
       release run.
   * - C8
     - The integration notes gave the outline as 3,460 um by 2,307 um and
       said that the build writes every view.
     - minor
     - The notes give the built outline, 3,461.28 um x 2,305.80 um, and
       ``make handoff`` now writes and reads back every view of both levels.
     - ``make handoff``, run by ``make signoff``; ``make handoff-cases``.

Review of the CRC hold
======================

Release 1.1 changes how the output path plans an XOR frame with the ``crc``
bit (*Link jammer specification*, section "Recomputed CRC behind a run").
The change was reviewed as the plan was, against the requirements, the
specification and the proposed patch alone. The review drove the patched
output path with directed and random dword streams (1,600 SATA frames with
HOLD, HOLDA, CONT and filler runs, ALIGN pairs anywhere, and 12-in-17 input
gaps spread or bunched) and read every output as the far end would. It found
the faults below. It also worked these cases through and found them sound: a
run that starts with an ALIGN pair, pairs inside the run, CONT after two
repeats, filler that ends in the EOF, the run's end coming into sight in an
ALIGN slot, back-to-back held frames, two holds in one frame, a run that ends
in a frame dword, a lane reset during a hold, the FIFO level and ALIGN
insertion (untouched), and four lanes at once (no shared state).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H1
     - SAS: ``SOF D0..D4 CRC ACK - ALIGN ALIGN - RRDY - RRDY ALIGN - ALIGN
       EOF`` (``-`` an idle cycle) left as ``SOF D0..D4 ACK ACK ALIGN ALIGN
       CRC' RRDY ALIGN ALIGN EOF``. The hold repeated one ACK and dropped an
       RRDY, although SAS counts each primitive inside a frame.
     - serious
     - The hold applies to SATA alone. A SAS CRC dword beyond the look-ahead
       leaves as received and pulses event 7, as in release 1.0.
     - Bench run ``sas`` (release 1.1 bench): XOR frames with the ``crc``
       bit and 6, 7, 8, 9 and 40 primitives after the CRC dword on every
       lane; event 7 must rise by exactly 3 and the frames must match the
       model.
   * - H2
     - The patch changed the RTL alone, and the bench still expected the
       kept CRCs and event 7 of release 1.0.
     - serious
     - The bench change is part of the same patch: the model holds the
       dword as the specification says, and the runs send the distances
       and runs listed below.
     - Bench run ``sata``: EOF distances of 8, 9, 25 and 200 slots, with
       ALIGN pairs, CONT filler and 12-in-17 input gaps inside the run, runs
       between data dwords, back-to-back frames and an inserted ALIGN pair,
       on all four lanes at once. The link checker on every lane output
       decodes the stream as a receiver and checks CRC, filler, ALIGN pairs,
       fill words and the FIFO limit. Record *Bench: the CRC hold of release
       1.1*.
   * - H3
     - SATA frame aborted by SYNC: ``SOF D0..D5 HOLDA HOLDA CONT f x12
       SYNC SYNC CONT f x12 X_RDY X_RDY CONT f x12 SOF`` left D5 between
       the X_RDYs of the next handshake, about 40 slots after the abort.
     - minor
     - SYNC ends a run, so the held dword leaves before it, inside the
       aborted frame.
     - Bench run ``sata``: a run that ends in two or four SYNCs and then a
       new SOF, and a held CRC whose release waits until a SYNC and the EOF
       are both in sight (it leaves unchanged, and event 7 pulses).
   * - H4
     - The documents said that release 1.0 kept a CRC whose EOF came more
       than 8 slots after it (8 cycles is right: ``CRC HOLDA - HOLDA -
       HOLDA x4 EOF`` keeps it), that a dword leaves "a few slots" later
       (the delay grows with the run), and that a frame without dword
       ``index`` is unchanged (it is reshaped by the hold).
     - minor
     - The specification and the interface say 8 cycles, a delay of up to
       the run's length, and that such a frame is reshaped.
     - *Link jammer specification*, section "Recomputed CRC behind a run";
       *Link jammer interface*, descriptor field ``crc`` and event 7.
   * - H5
     - A held dword whose run ends before it can leave (outside the stated
       input limits, for example four ALIGNs in a row beside five idle
       cycles) was lost without an event.
     - minor
     - The frame then leaves with the received CRC, and event 7 pulses at
       its EOF.
     - No bench case sends a run that ends before the held dword can leave,
       since the stated input limits rule it out. It is listed as open in
       the README.

Review of the delay ring
========================

Release 1.2 replaces the lane's delay line, a shift register of 20 stages
that was clocked in every cycle, by a gated ring of 20 entries (*Link jammer
specification*, section "Delay line"). The change was reviewed against the
requirements, the specification and the proposed patch alone, by running the
locked testbench on the patched sources in four states and from random
two-state starts, the old and new delay lines side by side over 20,220
cycles (valid patterns of FC, SATA at 12 in 17 and random, resets at 40
offsets and 5 lengths, pointers loaded by force), a k-induction proof of the
new line against the old, and hand-made mutants of the new line through the
locked testbench. It found the faults below, fixed in the patch before
layout. It found these cases sound: a lane reset with records in flight, the
fixed 20-cycle delay under every valid pattern and the fixed 7-cycle store
read timing, ALIGN insertion at the FIFO, the CRC hold across a run, four
lanes at once, scan shift through the new gates, the gate enable's timing
and X propagation in four states. Each row gives the run, proof or check
that covers it, since the testbench is locked.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - A simulation that starts with the lane reset already low never sees
       its falling edge, so only the entry under the pointer was cleared in
       reset. The other 19 valid bits kept their start values and left as
       extra words: every testbench run failed from random starts.
     - serious
     - Every entry's clock gate is also opened by reset, as the other gated
       registers of the lane do, so each valid bit clears at the first
       clock edge in reset.
     - Sign-off's gate-level runs of ``lane_power`` (all twelve runs on the
       synthesized and routed netlists, from three random starts and from
       all ones).
   * - P2
     - The ring was written as one array from 20 clock domains of one clock.
       Sign-off's RTL reader took it for a memory and stopped (``rtl``
       failed in the first sign-off run of ``lane_power``), and Verilator
       warned of several drivers.
     - serious
     - Each entry holds its own registers inside its generate block.
     - Sign-off's ``rtl`` and ``bench`` checks of ``lane_power``.
   * - P3
     - Scan, or an upset, can leave the pointer with no bit or several bits
       set. Rotation keeps that count, so the lane then dropped or mixed
       every record until a reset, where the shift register flushed itself
       in 20 cycles. No document said that a reset must follow scan.
     - minor
     - The pointer takes entry 0 again whenever no lower entry holds it,
       which leaves a one-hot pointer unchanged and makes any other value
       one-hot within 20 cycles. The specification now asks for
       ``core_rst_n`` after scan.
     - The delay ring proof (``make check-delay-ring``, in ``make
       power-checks``); *Link jammer specification*, sections "Modes and
       scan" and "Delay line".
   * - P4
     - The locked testbench does not see the line's length. Found by the
       review and repeated by a probe after it: with rings of 19 and 21
       entries in place of 20, all twelve runs pass in the simulator.
     - serious
     - The fixed delay is proved instead of simulated: the new line equals
       the released one at its outputs, with the reset free at every cycle.
     - ``make check-delay-ring``, which fails on a ring of 19 entries
       (``make check-delay-ring-case``).
   * - P5
     - The specification still said that the delay line shifts in every
       cycle and is not gated, and the integration notes gave the 1.1 scan
       chain lengths.
     - minor
     - Both documents describe the ring and give the 1.2 figures beside
       those of 1.1.
     - *Link jammer specification*, sections "Pipeline", "Modes and scan"
       and "Delay line"; *Link jammer integration notes*, sections "Scan"
       and "Power".

The cases that held are covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Cover
   * - Lane reset with records in flight, and a reset pulse between two
       edges
     - The delay ring proof, whose reset is free at every cycle; testbench
       run ``reset_core`` on ``lane_power``.
   * - Valid bit and record equal to the shift register's in every valid
       cycle, and the valid bit in every cycle
     - The delay ring proof. Record data can differ only while the valid
       bit is low, for 20 cycles after a reset, where ``phy_tx_data`` is not
       defined.
   * - SATA at 12 valid cycles in 17, and the fixed 7-cycle store read
       timing
     - Testbench runs ``sata``, ``slots`` and ``workload`` on
       ``lane_power``; store read latency of ``make power-checks`` on the
       RTL and the synthesized and routed netlists.
   * - ALIGN insertion at the FIFO, and the CRC hold across a run
     - Testbench runs ``sata`` and ``fifo`` on ``lane_power``.
   * - Four lanes at once
     - Testbench run ``workload``, and sign-off's bench figures of
       ``jammer_power`` (4 store and 1 lane dwords per cycle, no lost
       dword).
   * - Scan shift and capture through the new gates
     - Scan shift through every chain of the 1.2 lane and top (``make
       power-checks``).
   * - Gate enable from the pointer register, hold and skew between gated
       and ungated flops, reset removal at the gated valid bits
     - Sign-off's ``slack``, ``clocks`` and ``electrical`` checks of
       ``lane_power`` at all corners, and the port-register skew and flat
       timing of ``make power-checks``.
   * - X propagation in four states
     - Control outputs after reset on the RTL and the netlists (``make
       power-checks``).
   * - Mutants on the ring that the locked testbench cannot catch (a lost
       reset of a valid bit, which the open gates clear in reset, and the
       scan enable of a gate held at 0)
     - The mutant record of ``lane_power``.

Review of the 64 KiB store
==========================

Release 2.0 replaces the eight 512x64 banks by RM_IHPSG13_1P_1024x64_c2_bm_bist
banks of 784.48 um x 336.46 um inside the released lane and top outlines,
and widens the store address to 13 bits and the APB address to 17 bits
(*Link jammer specification*, section "Release 2.0"). The change was reviewed
before any 2.0 RTL was written, against the requirements, the release 2.0
section of the specification, the release 2.0 parts of *Link jammer
interface* and *Integration notes*, and the plan of the release with its
trial layout (the 1.2 top netlist with 1024x64 banks, placed and globally
routed on the 2.0 floorplan). The review read the kit's slow, typical and
fast Liberty views and the abstracts of both SRAMs and the pins of the routed
1.2 lane and top, recomputed the derivations of the specification from them,
and worked each case below through the plan.

Each row gives the case, what the review found, its severity (none where the
case holds), the resolution or what the design must do, and the run or check
that covers it. The faults are in the specification's reasoning and in the
plan's test cases. None of them moves a register of the read pipeline or
changes the floorplan. M2, M16, M17 and M19 need a change of the
specification, and the review did not make it.

.. list-table::
   :header-rows: 1
   :widths: 4 13 37 7 21 18

   * - No.
     - Case
     - Finding
     - Severity
     - Resolution or requirement
     - Cover
   * - M1
     - Farthest read, lane 0 to bank 7, at the slow corner with the taller
       bank rows
     - The read keeps its five registers (edges 0, 1, 2+w, 3+w and 4+w), so
       it takes 4+w cycles, at most 7, whatever the length of its wires.
       Seen from lane 0's north edge at 1,107.54 um, the pin edge of the
       upper row moves from 2,072.10 um to 1,928.10 um, 144.00 um nearer,
       and that of the lower row from 1,686.30 um to 1,693.50 um. The
       request from lane 0's pins (x about 422 um) up the west channel and
       along the crossbar strip to bank 7's address pins (x about 3,010 um)
       is about 4.2 mm, against 4.3 mm in release 1.x. At the 1.5 ps per um
       of the worst 1.2 return path (6.21 ns over 4.1 mm), upper-row paths
       gain about 0.22 ns and lower-row paths lose 0.01 ns, so the worst 1.2
       return path (+1.08 ns, bank 0 to lane 3) stays near +1.07 ns. The
       case holds.
     - none
     - The pipeline and the lane's 7.0 ns port budgets stay as derived. The
       bench's read probe takes ``st_req_addr`` as 12 bits and is widened
       to 13 in the patch.
     - ``make bench-latency`` on the 2.0 RTL and the synthesized and routed
       netlists, every one of the 32 lane and bank pairs read, at most 7
       cycles. Sign-off timing of ``jammer_store64`` at the slow corner, and
       ``check-flat-func`` at each corner.
   * - M2
     - SRAM read path, ``A_CLK`` to ``A_DOUT`` and into the bank output
       register, with 5% OCV and 0.3 ns uncertainty
     - The kit's slow Liberty of the 1024x64 gives 7.274 to 7.414 ns (rise)
       at the smallest clock slew over the load range and 7.580 ns at the
       largest slew and load, 0.855 to 0.870 ns above the 512x64 at every
       point of the table. The budget of the specification checks out, with
       9.411 - 0.30 - 1.05 x 7.41 - 0.31 - 0.13 - 0.40 = +0.49 ns, and +0.31 ns
       even with the table's largest figure. In the trial layout at global
       route the worst such path (``u_bank7`` ``A_DOUT[37]``) had +0.68 ns.
       There the SRAM took 7.70 ns with the derate, the wire 0.18 ns and the
       setup 0.34 ns, while the SRAM clock arrived 0.31 ns after the
       register's, 0.22 ns after 0.09 ns of reconvergence credit. The
       released clock tree script therefore does not meet the specification's
       condition that the SRAM clock be no later than the register's, and
       the slack held on the other terms.
     - minor
     - The specification gives the SRAM clock's lateness as a term of the
       budget with its limit (0.62 ns with every other term at its budget)
       in place of a rule that the clock tree does not keep. The pipeline
       stays, and a miss is mended in the bank slice's placement and clock
       tree.
     - Sign-off timing of ``jammer_store64`` at the slow corner,
       ``check-flat-func``.
   * - M3
     - Setup into the SRAM inputs (``A_ADDR``, ``A_MEN``, ``A_WEN``,
       ``A_REN``, ``A_DIN``, ``A_BM``)
     - The setup and hold tables of the two SRAMs agree within 4 ps at all
       three corners. At the slow corner, for slews up to 0.107 ns, setup is
       0.23 to 0.54 ns at ``A_MEN`` and ``A_WEN``, -0.16 to 0.21 ns at
       ``A_REN``, and negative at ``A_ADDR`` (-0.83 to -0.50 ns) and at
       ``A_DIN`` and ``A_BM`` (-0.97 to -0.74 ns). The largest figure of any
       table, 0.97 ns, leaves 9.411 - 0.30 - 0.97 = 8.14 ns for a register,
       the owner select and about 100 um of wire. An SRAM clock that comes
       earlier, as M2 allows, takes its lead out of that margin. The case
       holds.
     - none
     - None.
     - Sign-off timing of ``jammer_store64`` at three corners.
   * - M4
     - Hold into the SRAM inputs at the fast corner
     - The fast view (1.32 V, -55 C) asks for 0.23 to 0.39 ns of hold at
       ``A_ADDR``, 0.31 to 0.42 ns at ``A_DIN`` and ``A_BM`` and 0.11 to
       0.24 ns at ``A_MEN``, ``A_WEN`` and ``A_REN`` for slews up to
       0.107 ns, and at most 0.64 ns anywhere in the tables, as for the
       512x64. The new pin ``A_ADDR[9]`` (Metal2, 401.19 um along the pin
       edge) has new paths from the four holding registers and the APB
       access of its bank. The trial tied it low, so its hold of +0.101 ns
       says nothing about them. An SRAM clock later than the holding
       registers' adds to these holds, and an earlier one relaxes them.
     - none
     - The paths to ``A_ADDR[9]`` are timed and repaired as those to
       ``A_ADDR[8]``, with any hold buffers inside the bank fence.
     - Sign-off timing of ``jammer_store64`` at the fast corner, and the hold
       of ``check-flat-func`` at the fast corner. Figures at the bank pins
       stay estimates, since the fast view is at -55 C.
   * - M5
     - APB accesses at 0x0FFFC, 0x10000 and every edge of the new ranges,
       and to unmapped addresses
     - At 0x0FFF8 and 0x0FFFC lie the two halves of word 8,191 (bank 7,
       row 1,023). 0x10000 is descriptor 0's staged low word and 0x100FC
       descriptor 31's high word. 0x10100 and 0x10FFC end with PSLVERR,
       0x11000 and 0x11FFC are the first word of lane 0 and the last of
       lane 3, 0x12000 and 0x1207C are counters 0 and 31, 0x12080 and
       0x12FFC end with PSLVERR, 0x13000 and 0x130FC are the first and last
       top register words, and 0x13100 to 0x1FFFC end with PSLVERR. The
       ranges cover 0x10000 to 0x1FFFF without gap or overlap. The 1.x
       decode of ``paddr[14:0]`` is right only while it also requires
       ``paddr[15]`` at 0. A decode that leaves it out answers 0x18000 to
       0x1FFFF as aliases of the registers (0x1B00C as ``ID``), and a store
       decode that leaves out ``paddr[16]`` writes store word 0 together
       with descriptor 0. The edges alone show neither.
     - minor
     - The ``store`` run accesses every address above, and 0x17FFC,
       0x18000, 0x1B00C and 0x1FFFC as well. After each write it reads the
       word at the same offset in the other half of the map, which must not
       have changed. The ``apb`` run repeats its 1.x cases at the 2.0
       addresses.
     - Testbench runs ``store`` and ``apb`` of the 2.0 bench, and sign-off's
       bench, mutants and coverage of ``jammer_store64``.
   * - M6
     - Descriptor with the new address bit set and clear
     - The lane reads {bit 29, bits 27:16} as a 13-bit address for BODY and
       PRIM, latches it with the decision (one more bit in each of the 8
       decision table entries) and keeps it in its body and loader address
       registers. PRIM takes ``half`` from bit 28, next to the new bit, so a
       swap of the two passes every case that sets both bits alike. XOR,
       DROP and PASS ignore the address. The case holds on the
       specification.
     - none
     - The ``store`` run sends BODY descriptors with bit 29 at 0 and at 1 on
       every lane, and PRIM descriptors with all four values of bits 29 and
       28. An XOR descriptor with bit 29 set must leave its frame as with
       the bit clear. The ``desc`` case that rewrites a descriptor in use
       (R12) also toggles bit 29, and the frame keeps the address latched
       at its decision.
     - Testbench runs ``store`` and ``desc`` of the 2.0 bench, sign-off's
       coverage (every new line and branch) and mutants of ``lane_store64``.
   * - M7
     - Substitution body across the 32 KiB boundary, and one at the top of
       the store
     - A body that starts at word 4,094 reads banks 6 and 7 at row 511 and
       then bank 0 at row 512, where ``A_ADDR[9]`` first rises. One that
       starts at word 8,190 reads row 1,023 of banks 6 and 7 and continues
       at word 0, bank 0 row 0. Banks stay consecutive across both edges,
       so the residue rule and the slot timing do not change. The longest
       body, 4,095 dwords, spans 2,048 words and can wrap only once.
       Release 1.x wraps the first body to word 0 after word 4,095, and the
       specification states the difference. The case holds.
     - none
     - The ``store`` run sends both bodies on every lane, from an odd and an
       even start word and at the greatest length, and the model counts
       addresses modulo 8,192. The content differs between the halves (the
       1.x bench's pattern of the word address does), so that a read from
       the wrong half fails.
     - Testbench run ``store`` of the 2.0 bench, and ``make bench-latency``.
   * - M8
     - Four lanes substituting from both halves at once
     - The bank is ``addr[2:0]`` and the row has no part in the slot
       schedule, so four lanes meet the banks exactly as in release 1.x
       whichever half they read, and the store still supplies four dwords
       per cycle. What is new is that row bit 9 at one bank can change from
       one cycle to the next as the bank serves another lane. A select of
       that bit from the wrong lane's holding register shows only when
       lanes that follow one another at a bank read from different halves.
     - none
     - The ``workload`` run places bodies so that, at every bank, lanes next
       to each other in the slot order read from different halves, and
       each lane reads from both halves in the run. Its figures stay 4 store
       dwords and 1 lane dword per cycle, with no lost dword.
     - Testbench run ``workload`` of the 2.0 bench, sign-off's bench goals
       of ``lane_store64`` and ``jammer_store64``, and ``make
       bench-latency``.
   * - M9
     - Core reset and APB reset in mid-traffic with the wider address
     - The resets and their minimum lengths do not change, and every new
       flop is a data bit behind a valid bit that is reset. The 1.2 netlist
       holds the APB request address in flops without reset, and the
       crossing check takes it as data held stable while its toggle
       crosses. ``paddr[16]`` chooses between the store and the registers.
       If that one bit were reset, or captured outside the setup phase, an
       access cut by ``apb_rst_n`` could be performed in the other half of
       the map (a write to 0x10004 landing in store word 0). The plan's
       reset runs cut only store accesses above word 4,095 and cannot show
       it.
     - minor
     - The new bit is held in the same register as ``paddr[15:2]``, without
       reset, on both sides of the crossing. ``reset_apb`` and
       ``reset_core`` also cut writes to descriptor, lane and top register
       addresses and to store words 4,096 to 8,191 in every cycle of the
       transfer, and compare the whole store and descriptor table with the
       model, which allows the cut write at its own address only.
     - Testbench runs ``reset_core`` and ``reset_apb`` of the 2.0 bench, and
       sign-off's clock-domain crossing check of ``jammer_store64``.
   * - M10
     - Cell ceilings, top 22,000 and lane 34,000
     - The top gains 35 flops (32 row bits of the holding registers, the APB
       access's row bit, one bit of the core-side bus address and one
       ``apb_clk`` bit) and about 300 cells, about 20,700 in all. Sign-off
       allows 1.5 times the setting of 22,000 for synthesized cells, so the
       bar is 33,000. The lane gains 12 flops and about 40 cells on 19,692,
       against 34,000 and a bar of 51,000. The top's own cells fill about
       476,600 of 1,990,625 um2 of rows (23.9%), far below the floorplan's
       stop at 60%. The case holds.
     - none
     - None. The first 2.0 synthesis replaces the estimates in the
       specification's cell count table.
     - Sign-off's cell count of ``lane_store64`` and ``jammer_store64``.
   * - M11
     - Static IR drop with the larger banks
     - A read costs 91.83 pJ against 68.90 pJ (typical Liberty), so at the
       1.2 read rate of 0.2413 reads per bank and cycle a bank draws about
       2.395 mW against 1.800 mW, 1.33 times as much. Its 68 ``VDD``, 64
       ``VDDARRAY`` and 68 ``VSS`` straps on Metal4 keep their places and
       run 145.12 um longer. The specification scales the top's drop by the
       power of its own cells and banks (1.17) to 0.060% on ``VDD`` and
       0.081% on ``VSS``. That is not a bound. A worst drop at a bank grows
       with the bank's current (1.33, ``VDD`` 0.068% and ``VSS`` 0.092%),
       and one over a lane hardly changes, since the lanes draw 95.6 of the
       130.1 mW. With the larger factor, lane and top reach ``VDD`` 0.147%
       and ``VSS`` 0.227%, far inside 1% for the lane, 2% for the top and 3%
       in all.
     - none
     - None. The measured figures replace the estimates.
     - Sign-off's IR check of ``lane_store64`` and ``jammer_store64``, and
       ``check-ir`` on the sum.
   * - M12
     - Lane utilization in its fixed outline
     - The 1.2 netlist filled 61.22% of the fixed core (891,451 um2) and was
       routed clean with +0.717 ns. The 12 new flops take 762 um2 as scan
       flops and their logic about 400 um2, about 0.13 point, so the 2.0
       netlist should stand near 61.35%, under the floorplan stage's stop
       at 62.0%. The requirement's 58% belongs to the RTL freeze netlist,
       which ``check-utilization`` still judges (57.90%), as it did for
       releases 1.1 and 1.2. No check holds the 2.0 netlist to 58%, and in
       this outline none can. A netlist between 61.22% and 62.0% lies
       beyond what was shown to route, although the stage accepts it.
     - minor
     - The 2.0 records and the README give the 2.0 netlist's figure beside
       the freeze figure, call 62.0% the floorplan stage's stop and not a
       target, and say that a netlist above 61.22% rests on its own routed
       sign-off.
     - ``check-utilization`` with the 2.0 figures printed beside it, the
       stop of the lane floorplan stage, and sign-off of ``lane_store64``.
   * - M13
     - Placement of the two new pins
     - Read back from the routed 1.2 layouts, ``st_req_addr[11]`` stands at
       x = 381.12 um and ``st_req_tag[0]`` at 383.04 um on the lane's north
       edge, and ``apb_paddr[15]`` at 1,656.96 um and ``apb_pwdata[0]`` at
       1,658.88 um on the top's, each a Metal2 shape of 0.20 um x 0.72 um.
       The new pins at 382.08 um and 1,657.92 um lie on Metal2 tracks 796
       and 3,454 of the 0.48 um grid, 0.76 um from each neighbour against a
       Metal2 spacing of 0.21 um, with a free track on each side. The lane
       keeps its 364 released signal pins and the top its 590 (476 south,
       114 north). The case holds.
     - none
     - Both floorplan scripts place the new pin from its neighbours by
       query, and the check lists the two new pins.
     - The project's floorplan check with the released pins on both placed
       levels, ``check-crossings``, and sign-off's frozen outline of both
       levels.
   * - M14
     - Channel loads beside the taller lower bank row
     - Each lane's store buses carry 85 signals (request valid, 13 address
       and 3 tag bits, response valid, 3 tag and 64 data bits), so the
       channels beside the lower row carry about 424. A 65.52 um channel
       has 136 tracks on each of Metal2 and Metal4 and an outer 62.76 um
       channel 130, so a lane's buses take about a third of them as in
       release 1.x. The part of each wire in the channel grows from
       191.34 um to 336.46 um and the lane-side strip gives back 137.92 um,
       so each wire is 7.20 um longer. The new point is the longer run
       beside the bank, where the channel rows take only repair buffers
       (1,203 um2 were placed there in 1.2). The case holds.
     - none
     - Repair may place buffers in the channel rows as before, and the
       channel rows stay closed to other cells.
     - Global-route run of the 2.0 top (overflow at the channel mouths), and
       sign-off timing of ``jammer_store64`` with its slew and capacitance
       limits.
   * - M15
     - Routing of the lane-side strip, and the router's reserve
     - The lane-side strip falls from 387.42 um to 249.50 um, 594 horizontal
       tracks per layer instead of 922, while its placed cells rise from
       31.9% to about 50.3% of its rows. The plan's trial, with the released
       placement density of 0.6 and the released global-route adjustments
       (0.05, 0.1, 0.0 and 0.1 on Metal2 to Metal5), left 534 tracks of
       horizontal overflow over lane 2's north pins. The plan takes the
       trial's last variant, every adjustment at 0.0, which gave no overflow
       and a detailed route without violations. With no reserve, zero
       overflow at global route no longer means what it meant in release
       1.x (C7), and the whole margin is left to detailed routing. The
       trial ran on the 1.2 netlist and has no run record.
     - moderate
     - A run record keeps the trial and its variants (worst placed setup
       -1.79 ns, overflow 534, 16,085 and 4,633 tracks, and the accepted
       run's +0.682 ns setup and +0.101 ns hold). The 2.0 top's global-route
       record gives its overflow with the released adjustments beside the
       figure at 0.0, and the violations of its detailed route. A detailed
       route with violations sends the work back to the placement of the
       lane-side strip, not to a smaller reserve.
     - Placement and global-route runs of the 2.0 top, and sign-off's
       routing and DRC of ``jammer_store64``.
   * - M16
     - Release 1.x software, ``ID`` and the address map
     - The specification says that ``ID`` reads 32'h4A4D0002 so that
       software can tell the two maps apart. It cannot, because each
       release's ``ID`` stands where the other has store. On release 2.0,
       0xB00C is store word 5,633, which is not reset. On a 1.x block in a
       128 KiB window, 0x1300C reaches 0x300C, a store word, since the block
       has no ``apb_paddr[16]``. A 1.x driver on release 2.0 sees no error
       and writes its descriptors and registers into store words 4,096 to
       6,143. A map that keeps the 1.x registers at 0x8000 to 0xBFFF and
       puts the upper store at 0x10000 to 0x17FFF (word ``{paddr[16],
       paddr[14:3]}``) would let 1.x drivers run unchanged and let ``ID`` at
       0xB00C tell the releases apart, at the cost of a store in two
       windows.
     - moderate
     - Settled in the specification before the RTL. Either the map above is
       taken, or the sentence on ``ID`` says that software learns the
       release from the integration and that ``ID`` only confirms it.
     - Nothing covers it yet. Once settled, the ``apb`` run reads ``ID`` at
       its 2.0 address and the ``store`` run checks the chosen map.
   * - M17
     - Release 1.x descriptors, and the choice of bit 29
     - Bit 29 is the best of the free bits. It lies in the low word with the
       rest of the address, next to ``half``, and so reaches the table in
       the same staged write. Bits 4 to 7 would do as well but sit among the
       XOR fields, and a bit of the high word would split the address
       across the two writes. The fault is in the reason given for
       compatibility. The specification says that software writes reserved
       bits as 0, but release 1.x only said that bits not listed are
       ignored (*Link jammer interface*, section "Descriptor format"). A 1.x
       descriptor with bit 29 set, which release 1.x accepts, reads 4,096
       words higher in release 2.0. No other free bit would avoid this.
     - minor
     - The specification and the interface state the case, and the advice
       on moving 1.x content asks for bit 29 of every BODY and PRIM
       descriptor to be cleared. The 2.0 interface already asks for reserved
       bits written as 0.
     - Testbench run ``store`` with bit 29 set and clear (M6). The rest is a
       change of the documents.
   * - M18
     - Reset values
     - ``ID`` is the constant 32'h4A4D0002 and ``STATUS`` still resets to
       32'h00000001. The new flops are row and address bits behind valid
       bits that are reset, and like the data bits beside them they are not
       reset. The descriptor table stays unreset, and bit 29 of a
       descriptor never written reads as unknown with the rest of it. The
       case holds.
     - none
     - No control output may be unknown after reset with the new bits
       unknown.
     - ``check-unknown-rtl`` and ``check-unknown-netlist`` on release 2.0,
       the reset reads of the ``apb`` run, and ``check-scan-lane`` and
       ``check-scan-jammer`` through every chain with the new flops.
   * - M19
     - Power of the larger banks
     - The typical Liberty gives a read of 91.83 pJ against 68.90 pJ, a
       write of 110.92 pJ against 80.02 pJ, an idle edge of 0.436 pJ against
       0.354 pJ and 792 nW of leakage against 396 nW, as the specification
       says. At the 1.2 read rate the eight banks rise from 14.40 mW to
       about 19.16 mW, and the top with four lanes to about 130.1 mW, above
       the 128.0 mW goal of release 1.2. The specification says that the
       goal of release 2.0 must allow for this, but the plan gives
       ``jammer_store64`` no power goal.
     - minor
     - The specification gives a power goal for release 2.0, or says that
       its power is reported without one.
     - Sign-off's power figure of ``jammer_store64`` over the sustained
       window.
   * - M20
     - Clock trunk past the taller bank rows
     - The ``core_clk`` trunk runs from the north edge down the middle
       channel past the upper bank row to the crossbar strip, and on past
       the lower row to the lane clock pins. Each passage is now 336.46 um
       instead of 191.34 um, about 290 um more to the lanes. The lane clock
       pins must still be driven early by the lane's insertion delay, or the
       lane's 7.0 ns port budgets lose the difference. The insertion delays
       of release 1.2 do not apply, as *Integration notes*, section
       "Release 2.0", says.
     - none
     - The 2.0 clock tree balances the lane clock pins against the top's
       registers as the released tree does.
     - ``check-flat-func`` and ``check-flat-shift`` at each corner, and
       sign-off timing of ``jammer_store64`` at three corners.

Resolution of the review of the 64 KiB store
--------------------------------------------

The specification was changed after the review, before the 2.0 RTL was
compared with it:

* M2: the SRAM clock's lateness is a term of the read budget, with a limit
  of 0.62 ns after the reconvergence credit (*Link jammer specification*,
  section "SRAM read budget").
* M16: the map keeps one store window from 0x00000 to 0x0FFFF, and the
  specification no longer says that ``ID`` tells the maps apart. Software
  learns the release from the chip's integration, and ``ID`` at 0x1300C
  confirms it (section "Address map of release 2.0").
* M17: the specification and the interface say that a 1.x descriptor may
  hold bit 29 at 1, and ask for it to be cleared when 1.x descriptors move
  to release 2.0.
* M19: release 2.0 keeps the lane's power goal of 25.5 mW and sets the top's
  at 133.0 mW, in ``signoff/lane_store64.toml`` and
  ``signoff/jammer_store64.toml``.
* M15: the floorplan trial and its rejected variants are recorded in
  ``runs/pnr-store64-1.rst``.
* M5, M9 and M12 are taken up by the 2.0 testbench and the release record;
  what they cover is listed in the README's section "Release 2.0".

Review of the metal-fix base
============================

Release 2.1 lays out release 2.0 again as a base for metal-only fixes, with
spare cell islands, the revision code, a hold margin and room beside the
islands (*Link jammer specification*, section "Release 2.1"). The plan was
reviewed against the requirements, that section, the revision register of
*Link jammer interface*, the 2.1 flow and sign-off configurations, and the
first routed 2.1 layouts of both levels (``runs/pnr-spares-1.rst``). The
review timed the routed layouts with their final SPEFs, measured the
islands, leaves, pins and wires in their DEFs, recomputed the
specification's figures, and worked each case below through the plan. The
routed layouts were made before the review, and nothing that it found
required a new layout.

.. list-table::
   :header-rows: 1
   :widths: 4 13 37 7 21 18

   * - No.
     - Case
     - Finding
     - Severity
     - Resolution or requirement
     - Cover
   * - S1
     - A new flop in the core domain (lane island r2c3)
     - The plan clocked a spare flop from the nearest leaf net of its
       domain, but most leaves lie behind a clock gate: 666 of 889
       ``core_clk`` leaf nets of the lane and 801 of 899 of the top. At
       r2c3 the nearest leaf (``clknet_leaf_1__00114_``, 15.8 um) is gated,
       and the nearest ungated one (``clkbuf_leaf_9_core_clk``) is 153 um
       from the island's middle. A flop on a gated leaf is clocked only
       while that gate is enabled. The rest of the fix (clock, reset, D and
       Q cut from the island's tie and routed) is metal and vias only, and
       100 to 200 um of clock wire delays the leaf by 6 to 18 ps.
     - major
     - The specification and the integration notes say the nearest ungated
       leaf, a ``clkbuf_leaf_<n>_<clock>`` buffer, and ``make spares-room``
       lists it for every island.
     - ``make spares-room`` on the routed 2.1 levels: an ungated
       ``core_clk`` leaf within 153 um of every lane island.
   * - S2
     - A new flop in the APB domain
     - The plan gave the north islands to ``apb_clk`` and every other
       island to ``core_clk``. The 2.1 placement puts 11 ``apb_clk``
       registers (``u_apb_slave.request_addr[*]``, ``request_wdata[*]``,
       ``request_write``) in the crossbar strip and 16 ``core_clk``
       registers in the north strip, so 28 registers would lie beyond
       300 um of an island of their domain. ``apb_clk`` has ungated leaves
       only at ``clkbuf_leaf_0_apb_clk`` to ``clkbuf_leaf_3_apb_clk``, 44 to
       86 um from n4 and 324 um from n3.
     - major
     - No island is given to a domain. A flop for ``apb_clk`` comes from n4
       or n3, clocked from ``clkbuf_leaf_3_apb_clk`` (63 um from n4) with
       its reset behind ``u_apb_reset.stage2``, which adds about 3 ps.
     - ``make spares-room``: ``apb_clk`` leaf 63 um from n4 and 324 um
       from n3.
   * - S3
     - A fix at the farthest register of each level
     - Lane: ``u_tx.u_delay.g_entry[10].payload[17]`` at (618.96, 1.89) is
       167.4 um from r0c2's middle. Its paths keep +8.147 ns (setup into
       D) and +0.208 ns (hold), and +4.529 and +0.136 ns from Q, so a gate
       inserted with 470 um of wire (about 0.7 ns) passes. Top:
       ``u_apb_bridge.bus_wdata[12]`` in the middle channel is 256.0 um
       from n3, with +4.594 ns setup and +0.343 ns hold from Q. The plan's
       wire bound counted one leg, where an inserted gate needs two, and
       its 169.7 um ignored the islands' snap to rows (171.1 um). The top's
       worst setup path (+0.28 ns, ``u_desc_table.g_port[0].index[3]``)
       cannot take a fix.
     - minor
     - The specification gives 840 um routed for an inserted gate, 171.1 um
       and a 172 um bound for the lane, and the top's setup slack is
       listed.
     - The spare check's register distances on the routed 2.1 levels, and
       sign-off timing of ``lane_spares`` and ``jammer_spares``.
   * - S4
     - A fix inside the lane, changing all four instances
     - The plan gives no flow for it. The 2.1 top's synthesis stamp holds
       the lane's slow view, so views written from a fixed lane into the
       2.1 build would synthesize and lay out the top anew, which is not
       metal-only. No lane fix configuration with ``base_layers`` exists.
     - major
     - The integration notes give the steps (new lane views, the top timed
       with them and not synthesized again, flat timing, sign-off of both
       levels) and say that the project has no target for it. Open.
     - None. Listed as open.
   * - S5
     - The revision code changed to 1 and to 8'hFF
     - Every bit's net leaves ``L_LO`` through a Via1 at 1.44 um into the
       cell and runs north on Metal2. ``L_HI`` of the abutting high tie lies
       1.92 um east and lower, and the 0.265 um between the Via1's landing
       and the VSS rail cannot take a Metal1 wire (0.52 um with spacing).
       Each bit needs a Via1 moved and a Metal2 jog, not Metal1 and vias
       alone. The trial (``make spares-metal-fix``) rerouted the whole bit
       net on five layers. Software reads 32'h00000101 for 1 and
       32'h000001FF for 8'hFF, ``ID`` stays 32'h4A4D0002. The base's spare
       check and the 2.1 bench expect METAL = 0 and fail on a changed code.
     - major
     - The specification and the interface say that a bit takes a Via1 and
       a Metal2 jog. A code settable by one via needs a via stack on each
       tie output in the base, which 2.1 does not have. Open.
     - ``make spares-metal-fix``: bit 0 set, sign-off's ``base_layers``
       unchanged. Listed as open.
   * - S6
     - A long fix wire with no room for a diode
     - The kit's ratio is 200 on Metal1 to Metal5. The smallest spare input
       gate (0.2262 um2) allows about 226 um of one layer joined to it
       before the wire reaches a driver, and fix wires reach 420 um, 840 um
       for an inserted gate. The plan gave no rule, and no island holds a
       diode.
     - major
     - The specification and the integration notes give the rule (reach
       the driver on the lowest layer of the run, or hop one layer up near
       the input), and the trial checks antennas and stops on a violation.
     - ``make spares-metal-fix`` (0 nets over a ratio) and sign-off's
       antenna check of the trial.
   * - S7
     - Spare flops and the scan chains
     - The base passes: 6,478 of 6,478 lane flops on 2 chains of 3,239 and
       every top flop on its 11 chains, with the spare flops left out by
       their tied clocks. The project's scan count leaves out every cell
       named ``spare_``, so a spare flop taken into use would leave full
       scan without a message.
     - minor
     - A used spare flop stays off the chains, as the specification says.
       The spare check fails on a spare flop whose Q drives a net, so a
       flop taken into use is reported there and not by the scan count.
     - ``check-scan-lane`` and ``check-scan-jammer`` through every chain on
       the routed 2.1 netlists, and ``check-spares-lane`` and
       ``check-spares-jammer`` (32 and 52 spare flops with Q open).
   * - S8
     - Sign-off's equivalence and ``[frozen]`` checks with spare cells
     - In the lane's whole run, equiv and rtl proved 6,478 of 6,478
       registers and 142 of 142 outputs, and the 32 spare flops with tied
       inputs and open outputs were not counted. ``[frozen]`` against the
       2.0 lane kept ports, pins, pin order and outline. In the trial,
       ``base_layers`` against the 2.1 top reported 0 changes, with one
       cell counted added and one removed from their connections.
     - none
     - None.
     - Whole runs of ``lane_spares`` and ``jammer_spares``, and the trial.
   * - S9
     - The lane's utilization with its islands
     - 547,216 um2 of netlist and 4,616 um2 of spares fill 61.90% of the
       891,451 um2 core. The room under 62.0% is 5,484 um2 (0.615 point,
       not 5,527 um2), enough for 19 islands. The 2.1 lane routed with no
       overflow and no violation (usage 44.64% against 44.42%, 0.8% of the
       die above 100% against 0.4%).
     - none
     - The specification's figure is corrected.
     - The lane floorplan stage's stop, and sign-off's utilization and
       routing of ``lane_spares``.
   * - S10
     - Leakage of the spares
     - An island leaks 3,411 pW typical and 13.90 nW slow. The lane's 16
       leak 54.6 nW, 0.72% of the lane's cell leakage, and the top's 26
       islands and 8 high ties 89.2 nW.
     - none
     - None.
     - Sign-off's power figures of both levels against the 2.0 goals.
   * - S11
     - Other findings
     - Eight top islands (n0, n1, n2, n5, n6, n7, x0, x7) serve no register
       within 300 um. The top's global route ends with 3 overflowing edges
       at the boxes held back beside x3, x4 and s6, which detailed routing
       clears. The top's ECO reroutes 3,084 nets with the released layer
       shares and without the islands' boxes. The room measure counts wire
       along a layer's direction only, so its Metal2 figure overstates the
       room where pin access uses Metal2.
     - minor
     - Each is listed as a weakness of release 2.1.
     - ``make spares-room`` on the routed top (at least 4.8 free tracks per
       gcell on every fix layer beside every island after the ECO).

Review of the 2.2 metal fix
===========================

Release 2.2 corrects the lane's Fibre Channel delimiters as a metal-only fix
of the routed 2.1 databases (*Link jammer specification*, section
"Release 2.2"). The plan was reviewed against the requirements, the
specification, the patches in ``eco/delimiters/``, the fix file and its
stage, and the first fixed lane (``runs/delimiters-eco-1.rst``, run C at
commit 7f08937). The review read the RTL and the bench, worked each case
below through them with bytes and cycles, timed the changed paths from the
stage's reports, measured the new wires and their antenna ratios on the
fixed lane, and compared its views with those of 2.1. Its first finding
required the lane's fix to be laid again, which run F did.

.. list-table::
   :header-rows: 1
   :widths: 4 13 37 7 21 18

   * - No.
     - Case
     - Finding
     - Severity
     - Resolution or requirement
     - Cover
   * - D1
     - Layers of the fixed lane
     - The stage routed the fix on Metal2 to Metal5, and 77 nets took
       Metal5 (10,569 um), where the lane routes signals on Metal1 to Metal4
       alone. The lane's abstract drops Metal5 obstructions, so the top
       cannot see such wires, and the top's DRC treats each lane as a box.
     - critical
     - The stage routes on Metal2 to Metal4 with Metal1 for pins. The lane
       changes Metal1 to Metal4 and Via1 to Via3.
     - Sign-off's routing check (top layer) on ``lane_delimiters``, ``make
       delimiters-masks``
   * - D2
     - The plan against the build
     - Gate counts, the FIFO input word's table row and the timing figures
       of the documents lagged behind the fix.
     - minor
     - The specification and the releases document give the laid fix (run
       F): 74 gates and 8 high ties.
     - ``runs/delimiters-eco-1.rst``
   * - D3
     - Slack of every changed path, at both corners
     - Every changed path met setup and hold, the tightest being the FIFO
       decoders, whose data come late from the delay ring and the FIFO
       entries. The hold rule of the metal-fix base holds.
     - none
     - None.
     - ``make delimiters-changed-paths``, sign-off slack
   * - D4
     - Stand-in cells with joined inputs
     - Three nets drove 9 inputs against the kit's limit of 8, since a
       stand-in with two inputs joined loads its net twice.
     - major
     - The stage refuses a stand-in that would put a net over 8 inputs and
       stops when any changed net drives more. The three nets are relieved
       by an island's buf_4, an equal buffered copy and an inverted form of
       the encoder's gate.
     - Sign-off's fanout check, the stage's own stop
   * - D5
     - The spare check with spares in use
     - The list of spares in use lacked the islands' high ties that the
       stand-ins use, and the check tests a listed cell only for a load and
       for floating inputs, not for the value of each tie.
     - major
     - The stage lists the high ties, and the check holds an input of a
       listed cell that stays on a tie to a tie of its own island. A tie of
       the wrong value is left to equivalence.
     - ``check-spares-lane`` with the list, ``make check-spares-used-case``
   * - D6
     - The longest new wire and its antenna ratio
     - With Metal5 gone, the longest new net, ``new_in_sof_1`` (521 um),
       reaches a cumulative ratio of 41.4 of 200 on Metal3. No net is over a
       ratio in the router's check.
     - none
     - None.
     - ``make delimiters-wires``, sign-off antenna
   * - D7
     - Each delimiter of FC-FS and each wrong code of the old table, in FC,
       SAS and SATA mode
     - All eight SOFs, the four valid and two invalid EOFs match the
       standard's table in all three decoders. Class 4 delimiters, D22.0 and
       the old EOFni form pass as ordinary primitives, and in SAS and SATA
       mode every FC ordered set does. Protocol code 3, which acts as FC, is
       not sent.
     - minor
     - None.
     - The ``delimiters`` case inside the ``fc`` run, equivalence
   * - D8
     - An EOFni frame passed and one changed, with the disparity after it
     - Symbol 1 leaves as D10.4 or D10.5 from the disparity before the EOF,
       and the line is negative after it. The specification mixed "after
       the K28.5" with "before the EOF".
     - minor
     - The specification states the rule once, from the disparity before
       the EOF.
     - The ``delimiters`` case
   * - D9
     - A shorter store body in a frame closed by EOFdt, EOFni or EOFdti
     - A store body that ends a frame early is closed with EOFn, as in
       every release, so a class 1 teardown (EOFdt) or an invalid frame
       leaves as a valid frame.
     - major
     - Kept, since a substituted frame is the store's frame. Listed as a
       weakness. No bench case sends it.
     - None, listed
   * - D10
     - A fill word inserted or deleted next to each new delimiter
     - The bench keeps the fill-word FIFO empty, so the word class of the
       entry behind the head (27 gates of the fix) is never simulated.
     - major
     - Equivalence proves that part equal to the 2.2 RTL. The missing bench
       case is listed.
     - Equivalence, listed
   * - D11
     - A class 4 frame after a lengthened body
     - The lane does not open a class 4 frame, so it does not count that
       frame's EOF, and the fill-word FIFO may delete the idles after it
       below the minimum of six. The reference model restarts its count at
       that EOF. The behaviour is that of every release since 1.0.
     - major
     - Listed as a weakness of leaving class 4 unrecognized.
     - None, listed
   * - D12
     - A lane reset in the middle of a SOFf frame
     - The rest of the frame passes as dwords outside a frame, the line
       ends negative, and the FIFO is empty after reset.
     - minor
     - No bench case, listed.
     - None, listed
   * - D13
     - A SOFf frame matched by a rule, with XOR, DROP and substitution
     - All three actions work on SOFf and SOFi1 frames. A primitive rule
       that matched 8'h58 or 8'h57 ordered sets in 2.1 no longer matches,
       since those are now SOFs.
     - minor
     - The errata of releases 1.0 to 2.1 say so.
     - The ``delimiters`` case
   * - D14
     - Four lanes through one abstract, the top timed with the new views
     - The fixed lane's LEF equals that of 2.1. Its timing arcs move by
       about 1 ps. The top reads the LEF and the three timing views.
     - none
     - The top is not synthesized or placed again. Its revision fix is
       timed with the new views.
     - Sign-off of ``jammer_delimiters``, ``check-flat-func``
   * - D15
     - Equivalence of the fixed lane with the 2.2 RTL
     - The project's check compares with the 2.2 synthesis, registers free,
       with ``scan_en`` at 0. It says nothing of reset values or the scan
       path.
     - minor
     - Sign-off compares the fixed netlist with the 2.2 RTL as well.
     - Sign-off equivalence and RTL checks
   * - D16
     - Scan with spares in use
     - The fix uses no spare flop and changes no chain.
     - minor
     - None.
     - ``check-scan-lane`` on the fixed netlist
   * - D17
     - Power and leakage
     - About 23 mm of new wire in each lane, and the old decode gates still
       switch. The estimate is 0.1 to 0.2 mW a lane against a top margin of
       0.45 mW. Leakage is unchanged.
     - major
     - Judged by the power goals.
     - Sign-off power of both levels
   * - D18
     - Spares left for a later fix
     - The fix takes 74 of the lane's 192 logic spares and 8 of its 16
       high ties. Island r0c1 beside the classifier is nearly full.
     - minor
     - Listed for the next fix.
     - None, listed
   * - D19
     - The interface document
     - It still gave the 2.1 table and ``REVISION`` of 2.1.
     - major
     - *Link jammer interface* has a section "Release 2.2".
     - None

After the review the fix was laid once more, as run K of
``runs/delimiters-eco-1.rst``, which is the released layout: the stage also
takes cells that the cuts free by the decoders (finding D17: the old decode
gates still switched), so that the 2.2 top meets its power goal. This
changes the figures of four rows. D2: the laid fix takes 63 spare gates,
7 high ties and 11 freed cells. D6: the longest new net is ``new_rx_b7``
(446 um), at a cumulative ratio of 12.7 of 200 on Metal3. D17: each lane
draws about 0.10 mW more than in 2.1, and three freed cells that serve no
gate still load the data nets that they read. D18: 129 of the 192 logic
spares and 9 of the 16 high ties stay free. The other rows and their covers
stand as they are; the freed cells fall under D15 (equivalence) and D16
(scan), and the spare check does not look at them, since they are not
spares.
