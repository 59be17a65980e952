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
