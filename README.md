# Link jammer

The link jammer sits in line with four ports of a SAS, SATA and Fibre Channel
protocol analyzer. Each of its four lanes takes one 40-bit word from the PHY
quad per cycle, decodes it, tracks primitives and frames, matches frame headers
against masked rules, and can corrupt a dword, drop a frame to fill words, or
replace a frame body or a primitive with content from a shared 32 KiB
substitution store. The lane then recomputes the CRC, rescrambles, re-encodes
and returns one word per cycle. The top holds the store (eight 512x64 SRAM
banks), the 4x8 read crossbar, a 32-entry descriptor table, event counters and
an APB3 slave. The design is built for IHP SG13G2 at 106.25 MHz, as a `lane`
partition placed four times and the top `jammer`. Release 2.0 is a derivative
with a 64 KiB store in eight 1024x64 banks, in the same outlines (section
"Release 2.0").

![Routed top level, lanes at the south, banks in two rows above](doc/images/jammer_layout.png)

The documents are in `doc/`: the specification (`doc/specification.rst`),
ports and registers (`doc/interface.rst`), integration notes
(`doc/integration.rst`), the design review (`doc/design_review.rst`) and the
project's own checks (`doc/checks.rst`). The tools and the step each one runs
are listed in `tools/README.rst`. Runs are recorded in `runs/`.

## Release 1.0

Release 1.0 is commit be53270. The figures in this file come from its
release run, recorded in `runs/release-1.0.rst`: `make signoff` from a clean
checkout with an empty build folder, then `signoff run --release` for both
levels on the same build. The closure run before it, `make signoff` with
`--record` at commit 25d3d1e, gave the same GDS files and figures
(`runs/closure-1.rst`). Commits after be53270 add documents, run records and
a report of the flow's slack with the scan controls held (`make
lane-func-slack jammer-func-slack`); none changes the RTL, the constraints,
a flow stage or a check.

Both levels are signed off at this commit: SIGNOFF PASS for `lane` and for
`jammer` in the whole runs of `make signoff`, and again with the release
bars (`signoff run --release`), where nothing may be open. The project's 15
checks (`make checks`), flat timing on per-corner parasitics included, and
the hand-off (`make handoff`) pass in the same run. The RTL is frozen at
commit cda89d4 with the one change named below.

Closed at this release:

* The RTL is frozen at commit cda89d4, with one change since, named by its
  finding: event 7, "action cut short", for a SATA frame whose CRC leaves as
  received because its EOF lies beyond the look-ahead (finding C4 of the
  review of the implementation).
* The outlines are fixed in the floorplan scripts: the lane 830.40 um x
  1,073.52 um, the top 3,461.28 um x 2,305.80 um. A netlist that needs more
  stops the floorplan.
* The review of the implementation (C1 to C8 in `doc/design_review.rst`):
  the store read latency is measured at the lane ports; every stage of the
  flow uses sign-off's corner RC and the final SPEF files are extracted as
  sign-off extracts them; lane utilization has one definition; the CRC
  look-ahead is modelled and reported; the workload is sustained for 20,619
  cycles and power is taken over that window; the surviving mutants have
  tests or reasons; the top routes globally with no overflow; the
  integration notes give the built outline.
* The hand-off (`make handoff`): GDS, LEF abstract, Liberty at three corners
  each written with one corner loaded, routed netlist, SPEF per corner and
  stand-alone SDC of both modes, for both levels, each read back once, with a
  manifest of sha256 sums.

Open at this release: see "Open items and known weaknesses" below.

## Release 1.1

Release 1.1 changes one behaviour of the lane. An XOR frame with the
descriptor's `crc` bit now leaves SATA with the CRC recomputed over the
emitted data whatever the run of HOLD, HOLDA, CONT, filler and ALIGN between
its CRC dword and its EOF. The output path holds the candidate dword back,
sends a repeat of the run's primitive in its slot and in place of CONT and
filler, and sends the dword, or its new CRC, once the end of the run is in
sight (*Link jammer specification*, section "Recomputed CRC behind a run",
with the Serial ATA rules that it rests on). Event 7 then pulses only for a
cut body, and in SAS, whose primitives inside a frame can be neither
repeated nor dropped, for a CRC beyond the look-ahead as in release 1.0.
Throughput, the store read latency, the lane's ports and the port budgets are
unchanged. Release 1.0 behaves as before, and `doc/interface.rst` says where
the two differ.

The change is an ECO on the routed 1.0 databases. The 1.0 RTL, bench and
flow stay as they are, and `make lane-final jammer-final` still rebuilds the
1.0 databases. The change to `rtl/` and `tb/` is the patch
`eco/crc_hold/crc_hold.patch`, which make applies to a copy in
`build/eco/src/`. It holds the output path's change and the release 1.1
bench: the model of the hold, the new cases, a link checker on every lane
output, and the cases that close the three verification holes listed at 1.0.

| Part | Where | Target |
|---|---|---|
| Patched copy of the sources | `build/eco/src/` | `make eco-source` |
| Patched lane, synthesized as the 1.0 lane | `build/eco/lane/synth.v` | `make eco-lane-synth` |
| ECO lane on the 1.0 routed lane, with its views | `build/eco/lane/` | `make eco-lane-final eco-lane-views` |
| ECO top on the 1.0 routed top, with the ECO lane's views | `build/eco/jammer/` | `make eco-jammer-final` |
| Sign-off | `signoff/lane_crc.toml`, `signoff/jammer_crc.toml` | `make signoff` |
| Project checks | `build/eco/checks/` | `make eco-checks` |
| Hand-off views | `build/eco/handoff/` | `make eco-handoff` |

The lane's ECO (record `runs/eco-lane-1.rst`) carries the cones of the 43
changed registers of the output path into the routed lane, adds 141 scan
flops stitched into the chains and hung on the clock tree, sweeps the gates
left dead, places the new cells with every released cell fixed and routes
the changed nets incrementally. No floorplan, placement or route is made
again. Sign-off counts 1,892 cells added, 126 removed, 0 resized, 0 moved and
3,032 nets rerouted. The top is not laid out again: its ECO starts from the
1.0 database before fill, times it with the ECO lane's views, and repairs
only what misses. Nothing missed, so the 1.1 top's DEF equals the 1.0 top's,
and each lane of its GDS holds the ECO lane's GDS. Before that,
`scripts/eco_abstract.py` compares the ECO lane's abstract with the one that
the top was routed on: outline and pins must be equal, and no wire of the
top may lie within 210 nm of an obstruction that grew.

Both ECO configurations include the locked limits of their level unchanged
and add a `[frozen]` table and goals on the size of the ECO. The lane's table
keeps ports, pins, pin order, outline, placement and clock tree against the
1.0 routed DEF, with the removed cells, the added flops and the added clock
leaf buffers under `except` (written by `make eco-frozen-except` from the
list that the ECO stage leaves in `build/eco/lane/frozen_except.toml`). The
top's table keeps ports, logic, placement, clock tree, pins, pin order and
outline against the 1.0 routed top before fill, where its ECO starts.
Sign-off refuses a start that equals the final DEF byte for byte, which the
1.0 final DEF does here.

Release 1.1 is commit 950a4eb. Its release run is recorded in
`runs/release-1.1.rst`: on 2026-12-24, from two clean checkouts with empty
build folders and `THREADS=4`, `make signoff` built both levels of both
releases and gave SIGNOFF PASS for `lane`, `jammer`, `lane_crc` and
`jammer_crc`, and the project's checks of both releases and the hand-off of
both passed in the same run; the second checkout gave SIGNOFF PASS with the
release bars (`signoff run --release`), where nothing may be open, for
`lane_crc`, `jammer_crc`, `lane` and `jammer`, in that order. Both
checkouts rebuilt the GDS of release 1.0 byte for byte (lane
`2a2506ba93f7d212...`, top `0f1d3ef64397ba18...`), so release 1.0 stays
signed off from the same checkout. The GDS of release 1.1 are lane
`fdb93afd99ce80a4...` and top `96551d12ebfdbeca...` in both checkouts.
A first release run at commit 948979d passed every sign-off run, but the
store read latency runs of `make eco-checks` did not compile the patched
bench's link checker; 950a4eb fixes the check and nothing else.

Figures of release 1.1 from its release run (sign-off's whole runs and
release runs agree; record `runs/release-1.1.rst`):

| Figure | Release 1.0 | Release 1.1 | From |
|---|---|---|---|
| Lane setup, slow corner (func) | +1.044 ns | +0.886 ns | sign-off, slack |
| Lane hold, fast corner | +0.065 ns | +0.069 ns | sign-off, slack |
| Top setup / hold | +1.526 / +0.090 ns | +1.526 / +0.090 ns | sign-off, slack |
| Lane cells synthesized / placed | 17,535 / 23,034 | 18,963 / 24,800 | synthesis, sign-off |
| Lane cell area | 567,930 um2 | 591,338 um2 | sign-off |
| ECO cells added / removed / resized / moved, nets rerouted | | 1,892 / 126 / 0 / 0, 3,032 (goals 2,000, 0, 3,300) | sign-off, goals |
| Top cells added, moved, nets rerouted | | 0, 0, 0 | sign-off, goals |
| Power over the sustained window (typical) | lane 27.22 mW, top 137.9 mW | lane 28.36 mW, top 142.4 mW | sign-off, power |
| Mutants (all, control), both levels | 28 of 30, 17 of 20 | 28 of 30, 18 of 20 | sign-off, mutants |
| Coverage (lines, branches) | 100%, 100% | 100%, 100% | sign-off, coverage |
| Store read latency, lane, store and lost-dword figures | 7 cycles, 4, 1, 0 | 7 cycles, 4, 1, 0 | sign-off, bench; `make eco-checks` |
| Flat timing, func (setup slow, hold fast) | +1.526 / +0.085 ns | +0.885 / +0.078 ns | `make checks`, `make eco-checks` |
| Static IR drop per rail, lane + top | VDD 0.160%, VSS 0.289% | VDD 0.160%, VSS 0.289% | sign-off, ir; `check-ir` |

Commits after 950a4eb change no RTL, patch, constraint, flow stage or check
that `make signoff` runs; they add documents and records. Commits between
948979d and 950a4eb added bad-input cases for the ECO cone script (`make
check-cases`) and a run of the kit's antenna rules with a diode counted per
layer on both levels of both releases (`make antenna-strict`, with its
bad-input case `make antenna-strict-case`), neither of which `make signoff`
runs.

## Release 1.2

Release 1.2 recovers power from the release 1.1 design without changing what
is seen at any port. The lane's delay line, 20 stages of 38 bits and a valid
bit shifted in every cycle without a clock gate, becomes a ring of 20 entries
with a one-hot pointer that steps in every cycle, valid or not. The entry
under the pointer is read through an AND-OR and written again at the same
edge, through its own clock gate, so 39 of the line's 780 flops are clocked
in a cycle (*Link jammer specification*, sections "Delay line" and "Power").
The delay stays 20 cycles whatever the valid pattern, so the store read
timing, throughput, ports, pins, outline and port budgets are those of
release 1.1. Releases 1.0 and 1.1 are built and signed off from the same
checkout as before.

The change is the patch `eco/delay_ring/delay_ring.patch`, applied after the
CRC hold patch to a copy in `build/power/src/`. It changes `rtl/` alone, so
release 1.2 runs the bench of release 1.1 as it stands. The power breakdown
that chose it is recorded in `runs/power-breakdown-1.rst`: flops made 69% of
the 1.1 lane's power, and the delay line alone 18.7%.

The ring moves 780 flops onto 20 new clock gates, which the 1.1 ECO flow
cannot carry, so the lane is laid out again from the patched copy on the
released lane floorplan: its outline, rows, tracks and 364 pins are read from
the released floorplan database (`flow/lane/power_floorplan.tcl`), and every
later stage runs the released lane's script. The released floorplan stage
itself would stop, since the 1.2 netlist fills 61.22% of the frozen outline
against its 58.5% margin for the frozen netlist (57.90%). The new lane's
abstract covers wires of the released top near the lane pins, so the top is
routed again on its released floorplan with its released netlist and
scripts and the 1.2 lane's views. Record `runs/pnr-power-1.rst` gives the
runs that decided this.

![Routed lane of release 1.2, PHY pins at the south](doc/images/lane_1.2_layout.png)

| Part | Where | Target |
|---|---|---|
| Patched copy of the sources | `build/power/src/` | `make power-source` |
| Lane, synthesized, laid out, with its views | `build/power/lane/` | `make power-lane-final power-lane-views` |
| Top, routed again | `build/power/jammer/` | `make power-jammer-final` |
| Sign-off | `signoff/lane_power.toml`, `signoff/jammer_power.toml` | `make signoff` |
| Release 1.2 to GDS, with its project checks, the delay ring proof and its power by unit and class beside release 1.1's | `build/power/` | `make power-final power-checks power-breakdown` |
| The delay ring proof and the power breakdown on bad inputs, where they must fail | `build/checks/cases/delay_ring/`, `build/power/breakdown/cases/` | `make check-delay-ring-case power-breakdown-case` |
| Project checks, the delay ring proof included | `build/power/checks/` | `make power-checks` |
| Power by unit and class | `build/power/breakdown/` | `make power-breakdown` |
| Hand-off views | `build/power/handoff/` | `make power-handoff` |

Both configurations include the locked limits of their level unchanged. The
lane's `[frozen]` table keeps ports, pins, pin order and outline against the
released 1.1 lane, and the top's the same against the released top. Their
goals are the power (at most 25.5 mW for the lane, 128.0 mW for the top with
its four lanes), setup slack of at least 0.30 ns, and the bench figures of
1.1. The top takes the 1.2 lane as its macro, judged by the lane's own run.

The testbench is locked and does not see the delay line's length: rings of
19 and 21 entries pass all twelve runs. The fixed delay is therefore proved:
`make check-delay-ring` shows by k-induction, from any start state and with
the reset free, that the ring's valid output equals the shift register's in
every cycle and its record in every valid cycle. It fails on a ring of 19
entries and on valid bits set at reset (`make check-delay-ring-case`). The
ring was reviewed before layout (*Design review*, section "Review of the
delay ring"), and the three faults found there are fixed in the patch.

Release 1.2 is commit 46dabaf (record `runs/release-1.2.rst`). From a clean
checkout with an empty build folder, `make signoff` there gave SIGNOFF PASS
for all six configurations (`lane`, `jammer`, `lane_crc`, `jammer_crc`,
`lane_power`, `jammer_power`), the project's checks of all three releases
passed (15, 15 and 16), the hand-off of all three read back, the target
ended with `signoff: every part passed`, and the GDS of releases 1.0 and 1.1
were rebuilt byte for byte. A second checkout gave SIGNOFF PASS for
`lane_power` and `jammer_power` with the release bars (`signoff run
--release`), where nothing may be open. A first release run at 16ab050 had
passed every part too, but its target ended with exit 2 at its summary line,
which commit 09dffc1 mended; both runs gave the same GDS and figures.

Commits after 46dabaf change no RTL, patch, constraint, flow stage or check
that `make signoff` runs. They add the release 1.2 GDS to `make
antenna-strict` (commit 390e829), which found no antenna item on either 1.2
level, and documents and records.

Figures of release 1.2 from its release runs at commits 16ab050 and 46dabaf,
which gave the same figures (records
`runs/release-1.2.rst`, `runs/pnr-power-1.rst` and
`runs/power-breakdown-1.rst`):

| Figure | Release 1.1 | Release 1.2 | From |
|---|---|---|---|
| Lane power, typical, sustained window | 28.36 mW | 23.90 mW (goal 25.5) | sign-off, power |
| Top power with four lanes | 142.4 mW | 125.2 mW (goal 128.0) | sign-off, power |
| Lane sequential / clock / logic | 19.60 / 5.46 / 3.29 mW | 15.91 / 4.47 / 3.51 mW | sign-off, power |
| Lane setup (slow, func) / hold (fast) | +0.886 / +0.069 ns | +0.717 / +0.063 ns | sign-off, slack |
| Top setup / hold | +1.526 / +0.090 ns | +1.080 / +0.064 ns | sign-off, slack |
| Lane cells synthesized / placed | 18,963 / 24,800 | 19,692 / 25,500 | synthesis, sign-off |
| Lane cell area | 591,338 um2 | 601,070 um2 | sign-off |
| Lane netlist with scan flops, of the frozen core | 60.19% | 61.22% (frozen netlist 57.90%) | floorplan stage |
| Mutants, lane (all, control) | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off, mutants |
| Store read latency, store and lane throughput, lost dwords | 7, 4, 1, 0 | 7, 4, 1, 0 | sign-off, bench |
| Static IR drop per rail, lane + top | VDD 0.160%, VSS 0.289% | VDD 0.130%, VSS 0.204% | `check-ir` |
| Flat timing, func (setup slow, hold fast) | +0.885 / +0.078 ns | +1.075 / +0.064 ns | `make power-checks` |
| GDS, lane / top | `fdb93afd99ce80a4...` / `96551d12ebfdbeca...` | `d2f39dead4fa88b3...` / `1c487e57ef3cfe5c...` | release run |

## Release 2.0

Release 2.0 is a derivative for analyzers that keep longer substitution
content. Its store holds 64 KiB in eight `RM_IHPSG13_1P_1024x64_c2_bm_bist`
banks, in the lane and top outlines of release 1.x, so that a chip floorplan
made for 1.x takes it in the same footprint with the same south pin order.
The lane's `st_req_addr` grows to 13 bits, with descriptor bit 29 as the
store address's top bit, and `apb_paddr` to 17 bits: the store takes 0x00000
to 0x0FFFF and every register range moves to its 1.x address plus 0x8000.
Function, throughput, the read latency (at most 7 cycles), clocks, modes,
port budgets, layers and IR shares are those of release 1.2, from which it
starts (CRC hold and delay ring). The specification derives the sizes and
risks first (*Link jammer specification*, section "Release 2.0"), and the
plan was reviewed before its RTL (*Design review*, section "Review of the
64 KiB store"); `doc/interface.rst` and `doc/integration.rst` give the 2.0
ports, map, descriptor, outline, pins, power and chains beside 1.x.

The change is the patch `eco/store64/store64.patch`, applied after the CRC
hold and delay ring patches to a copy in `build/store64/src/`. It holds the
RTL and the 2.0 bench; `rtl/`, `tb/` and both earlier patches stay as
released. The lane is laid out again on the released lane floorplan, with
`st_req_addr[12]` placed by script 0.96 um east of `st_req_addr[11]`; its
floorplan stage stops above 62.0% of the fixed core. The top has its own
floorplan, power grid, scan stitching and global route scripts in
`flow/store64/`: the banks are found by query, the strips and fences follow
from the bank's height, every released pin is placed from the released 1.2
top, and `apb_paddr[16]` goes 0.96 um east of `apb_paddr[15]`. The trial
that chose these settings, on the 1.2 netlist with 1024x64 banks, is in
`runs/pnr-store64-1.rst`, rejected runs included.

![Routed top of release 2.0, lanes at the south, 1024x64 banks in two rows above](doc/images/jammer_2.0_layout.png)

| Part | Where | Target |
|---|---|---|
| Patched copy of the sources | `build/store64/src/` | `make store64-source` |
| Lane, synthesized, laid out, with its views | `build/store64/lane/` | `make store64-lane-final store64-lane-views` |
| Top, synthesized and laid out | `build/store64/jammer/` | `make store64-jammer-final` |
| Sign-off | `signoff/lane_store64.toml`, `signoff/jammer_store64.toml` | `make signoff` |
| Project checks, with the floorplan check against the 1.2 pins | `build/store64/checks/` | `make store64-checks` |
| The released-pin comparison on a moved pin, where it must fail | `build/checks/cases/` | `make check-floorplan-released-case` |
| Bench in the simulator, and the read probe on the RTL | `build/store64/bench-sim/`, `build/store64/bench-latency-rtl/` | `make store64-bench-sim store64-bench-latency-rtl` |
| Hand-off views | `build/store64/handoff/` | `make store64-handoff` |

Both configurations include the locked limits of their level unchanged.
Their `[frozen]` tables keep the outline against the released 1.2 lane and
top. The top's start is the 1.2 top's DEF without its 512x64 banks, nets and
wires (`scripts/outline_def.py`), since the 2.0 run does not load those
banks. Ports and pins grow by one at each level, so `make store64-checks`
runs the floorplan check against the 1.2 layouts: every released pin keeps
its layer, shape and place, and the new pin is listed. The lane adds the
bench goals and keeps release 1.2's power goal of 25.5 mW; the top's power
goal is 133.0 mW, release 1.2's 128.0 mW and 5.0 mW for the larger banks.

The 2.0 bench lives in the patch. Its `apb` run writes and reads back the
first and last word of every bank, both halves, reads every range's and
hole's edges (PSLVERR in the holes, and no change to any word that a wrong
decode could reach), sends descriptors with bit 29 set and clear, and bodies
across word 4,095 and from word 8,191 round to 0. The `workload` run
substitutes from both halves on all four lanes at once, and the reset runs
cut traffic above word 4,095. The read probe covers all 32 lane and bank
pairs and checks that each lane read both halves.

Release 2.0 is commit 45a0333. The figures below come from its release
run, recorded in `runs/release-2.0.rst`: at that commit, from clean
checkouts with empty build folders, `make signoff` gave SIGNOFF PASS for all
eight configurations (30 checks for `lane_store64`, 32 for
`jammer_store64`), the project's checks of all four releases passed (16 of
16 for 2.0), the hand-off of all four read back with manifests naming the
commit and the sign-off runs, and the GDS of releases 1.0, 1.1 and 1.2 were
rebuilt byte for byte; `signoff run --release` then passed for
`lane_store64` (30) and `jammer_store64` (32). The 2.0 GDS are those of the
whole runs with `--record` before it (`runs/signoff-store64-1.rst`). A first
release run at commit c3ad0ff lost its 2.0 top's run when four top runs at
once ran out of memory; commit 45a0333 runs at most two tops or checks at
once. Commits after 45a0333 add records and documents, the store path
report `make store64-paths`, the 2.0 levels of `make antenna-strict`, and a
comment in the Makefile; none changes the RTL, the constraints, a flow
stage, a sign-off configuration or a check that `make signoff` runs.

| Target | Specification | Release 1.2 | Release 2.0 | From |
|---|---|---|---|---|
| Setup slack, slow corner (func) | met | lane +0.717, top +1.080 ns | lane +0.975, top +0.722 ns | sign-off, slack |
| Hold slack, fast corner | met | lane +0.063, top +0.064 ns | lane +0.071, top +0.016 ns | sign-off, slack |
| Worst SRAM read path, slow corner | met (budget +0.49 ns) | +1.46 ns | +0.796 ns | `make store64-paths` |
| Longest return path (bank 7 to lane 0), slow corner | met | +1.08 ns (worst, lane 3) | +0.898 ns (also the worst) | `make store64-paths` |
| Flat timing, func (setup slow, hold fast) | met | +1.075 / +0.064 ns | +0.721 / +0.016 ns | `make store64-checks` |
| Store read latency, all 32 lane and bank pairs | at most 7 cycles | 7 | 7, on the RTL, synthesized and routed netlists | `make store64-checks` |
| Store and lane throughput, lost dwords | 4, 1, 0 | 4, 1, 0 | 4, 1, 0 | sign-off, bench |
| Lane cells synthesized / flops | limit 34,000 | 19,692 / 6,466 | 19,745 / 6,478 | synthesis |
| Top's own cells synthesized / flops | limit 22,000 | 20,383 / 4,979 | 20,654 / 5,047 | synthesis |
| Lane netlist with scan flops, of the fixed core | at most 62.0% (2.0 floorplan stage) | 61.22% | 61.38% | floorplan stage |
| Top's own cells in its rows, with scan flops, at the floorplan / placed | at most 60% at the floorplan | 16.1% (1.0 netlist) / not read | 24.0% / 29.4% | floorplan stage, floorplan check |
| Outlines | 830.40 x 1,073.52 um, 3,461.28 x 2,305.80 um | as specified | as specified, frozen against 1.2 | sign-off, frozen |
| Released pins in their place, south pin order | unchanged | | 364 of 364 lane, 590 of 590 top; 0 crossings | `make store64-checks` |
| Power, typical corner, sustained window | lane 25.5, top 133.0 mW | lane 23.90, top 125.2 mW | lane 23.78, top 131.1 mW (banks about 19.2 mW: macro power 114.4 mW less four lanes of 23.78 mW) | sign-off, power |
| Static IR drop, lane + top | 3% per rail | VDD 0.130%, VSS 0.204% | VDD 0.111%, VSS 0.209% | `check-ir` |
| Mutants (all, control) | 85%, 70% | lane 28/30, 18/20 | lane 28/30, 18/20; top 28/30, 19/20 | sign-off, mutants |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% at both levels | sign-off, coverage |
| Global route overflow, detailed route violations | 0 | 0, 0 | 0, 0 at both levels | layout flow |
| DRC, LVS, antennas | clean | clean | clean at both levels; with a diode counted per layer, no antenna item at either level (run `antenna-strict-3`) | sign-off; `make antenna-strict` |
| GDS, lane / top | | `d2f39dead4fa88b3...` / `1c487e57ef3cfe5c...` | `28dd18866769e7e9...` / `03fe059f83d2d13d...` | record |

Closed for release 2.0: the specification of the store, map, descriptor,
ports, sizes and risks; the review of the plan before the RTL and the
changes it asked for (*Design review*, section "Resolution of the review of
the 64 KiB store"); the patch with its RTL and bench; both levels laid out
and signed off; the project's checks and the hand-off of 2.0; CI with the
2.0 bench and function runs; the release run at 45a0333. Open for release
2.0: the points under "Open items and known weaknesses".

## Targets and results

Every figure comes from the release run `release-1.0` (commit be53270,
record `runs/release-1.0.rst`): sign-off's whole runs of both levels, the
project's checks and the hand-off of `make signoff`, on one build.

| Target | Specification | Measured in release-1.0 | From |
|---|---|---|---|
| core_clk at the slow corner (1.08 V, 125 C, 5% OCV, 0.3 ns setup uncertainty) | 9.411 ns | lane +1.044 ns; top +1.526 ns (func) | sign-off, slack |
| Hold at the fast corner (0.05 ns uncertainty) | met | lane +0.065 ns; top +0.090 ns | sign-off, slack |
| apb_clk | 20 ns | met at all corners | sign-off, slack |
| PHY, capture tap and APB port budgets | 3.3, 4.7 and 9.0 ns | met in both modes at all corners | sign-off, slack |
| Flat timing across both levels, per-corner parasitics | met | func: setup +1.526 ns slow, hold +0.085 ns fast; shift: setup +7.248 ns slow, hold +0.085 ns fast | `check-flat-func`, `check-flat-shift` |
| Store read latency, every lane and bank | at most 7 cycles | 4 to 7 cycles at all 32 pairs, on the RTL, the synthesized and the routed netlists (sign-off's own bench figure is the bound from zero underruns, 7) | `make bench-latency` |
| Store throughput, four lanes substituting | 4 dwords per cycle | 4 | sign-off, bench |
| Lane throughput | 1 dword per cycle | 1 | sign-off, bench |
| Lost dwords | 0 | 0 | sign-off, bench |
| Sustained window of the workload | at least 20,000 cycles | 20,619 cycles (135.06 to 329.12 us) | sign-off, bench |
| Lane size | about 17,000 cells (limit 34,000) | 17,535 cells synthesized, 6,305 flops; 23,034 placed | synthesis, sign-off |
| Top's own size | about 11,000 cells (limit 22,000) | 20,371 cells synthesized, 4,979 flops; 34,090 placed | synthesis, sign-off |
| Lane outline | at most 891,500 um2 | 830.40 x 1,073.52 um, 891,451 um2 | sign-off, goals |
| Top outline | at most 7,981,100 um2 | 3,461.28 x 2,305.80 um, 7,981,019 um2 | sign-off, goals |
| Lane utilization at RTL freeze (frozen netlist, scan flops, over the core) | 58% within half a point | 57.90% (placed 60.30%, routed 63.71%, no limit) | `check-utilization` |
| Channels between lanes | at most 20 um, empty | 19.68 um, no cells | `check-channels` |
| Static IR drop per rail | 3% (1% lane, 2% top) | VDD 0.092% + 0.069%, VSS 0.226% + 0.063% | sign-off, ir; `check-ir` |
| Power over the sustained window (typical corner) | reported | lane 27.22 mW; top 137.9 mW with its four lanes (own cells and banks 29.0 mW) | sign-off, power |
| South pin order against the PHY quad | 0 crossings | 0 of 476 pins | `check-crossings` |
| Global route overflow | 0 | 0 at both levels | layout flow |
| DRC, LVS, antennas | clean | both levels clean; with a diode counted per layer, no antenna item on either level of releases 1.0 and 1.1 (run `antenna-strict-1`, record `runs/release-1.1.rst`) nor of release 1.2 (run `antenna-strict-2`, record `runs/release-1.2.rst`) | sign-off; `make antenna-strict` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off, coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 and 17 at both levels | sign-off, mutants |

The flow's own final figures agree with sign-off's to 1 ps at both levels
once the scan controls are held as in `func` (`make lane-func-slack
jammer-func-slack`); the record gives them side by side.

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, the tools named in
`tools/README.rst`, and the sign-off command `signoff`, which is the project's
sign-off and a tool that the project needs; it is not part of this
repository.

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run` calls it). Release 1.0: the bench in the simulator, the store read latency on the RTL and the synthesized netlists, lock, design, bench, mutants and coverage at both levels, the lane through placement with its checks, equivalence of that netlist, the early sign-off of both levels and the floorplan check. Releases 1.1 and 1.2: the bench in the simulator on each patched copy, and lock, design, bench, mutants and coverage of `lane_crc` and of `lane_power`. Release 2.0: the bench in the simulator on its patched copy, the store read latency on its RTL, and lock, design, bench, mutants and coverage of `lane_store64` and `jammer_store64`. The six sign-off function runs go side by side |
| `make lane-final jammer-final` | both levels from the RTL to GDS |
| `make signoff` | both levels of all four releases (1.0, 1.1, 1.2 and 2.0) to GDS, then the four releases side by side, each with the whole sign-off of its lane and then its top and then its project checks (`doc/checks.rst`), and last the hand-off of all four; the tops and checks take one of `SIGNOFF_HEAVY` slots (2 by default, since a top's run holds about 14 GB); `SIGNOFF_FLAGS=--record` or `--release` passes options to every sign-off run |
| `make checks` | the project's own checks alone |
| `make check-cases` | each project check on a bad input, where it must fail |
| `make antenna-strict` | the kit's antenna rules with a diode counted per layer, on the GDS of both levels of all four releases (about half an hour); `ANTENNA_STRICT_NAMES` picks some, for example `"lane_store64 jammer_store64"` |
| `make store64-paths` | the 2.0 top's worst SRAM read, return and request paths at the slow corner, with the router's timer on the routed top |
| `make antenna-strict-case` | the same rules on the 1.1 top with its antenna cells removed, where they must fail |
| `make handoff` | the hand-off views of both levels of release 1.0 in `build/handoff/` (`make handoff-base`), of release 1.1 in `build/eco/handoff/` (`make eco-handoff`), of release 1.2 in `build/power/handoff/` (`make power-handoff`) and of release 2.0 in `build/store64/handoff/` (`make store64-handoff`), read back, each with its pin-order file and manifest |
| `make handoff-cases` | each hand-off read-back on a bad view, where it must fail |
| `make bench-sim` | the twelve bench runs in the simulator, four-state |
| `make bench-latency` | the workload and slots runs with the store read probe, on the RTL and the synthesized and routed netlists |

`build/` holds every generated file. A stage is redone when the content of its
inputs changes.

## Open items and known weaknesses

Nothing is in `signoff/pending` or `tb/pending`. These points are open or
weak, and listed so that they are not lost:

* Release 2.0: the top's hold slack at the fast corner is +0.016 ns, on a
  scan hop inside the descriptor table, against +0.064 ns in release 1.2.
  It passes, with little margin for a chip-level clock.
* Release 2.0: the reset runs cut store writes above and below word 4,095,
  but no cut register write (review finding M9), so a lost `apb_paddr[16]`
  in a write cut by a reset is covered only by the decode cases of the `apb`
  run.
* Release 2.0: the 58% target belongs to the RTL freeze netlist
  (`check-utilization`, 57.90%). The 2.0 lane netlist fills 61.38% of the
  core and is held only by its floorplan stage's 62.0% limit (review
  finding M12).
* Release 2.0: its global route keeps no track in reserve on any layer
  (`flow/store64/jammer_groute.tcl`), where the 1.x top held 5% to 10% back
  on three layers. Detailed routing finished with no violation.
* Release 2.0: a 1.x driver does not work on it, since the register ranges
  moved, and `ID` cannot tell the two maps apart from software alone
  (*Link jammer specification*, section "Address map of release 2.0").
* Release 2.0: the hole checks of the bench compare a fixed list of words
  that a wrong decode of `apb_paddr[16:15]` could reach; a stray write
  elsewhere would show only later. No mutant of sign-off's draw landed on a
  line that 2.0 changed, so the new cases rest on faults put in by hand on
  a scratch copy (store row bits, descriptor bit 29, decode of 0x10100 and
  of the top registers, a performed hole write, a 12-bit body wrap), each of
  which failed the runs.

* Release 1.2: the locked testbench does not see the length of the lane's
  delay line. With rings of 19 and 21 entries in place of 20, all twelve runs
  pass. Only the delay ring proof (`make check-delay-ring`) covers it, and
  only with `scan_en` at 0.
* Release 1.2: mutants on the ring that change only idle data, or that the
  open gates mend in reset (a lost reset of a valid bit, the scan enable of
  a gate held at 0), cannot be caught by the locked testbench. None was drawn
  by sign-off's mutant check, whose four survivors are those of release 1.1
  (`runs/mutants-2.rst`).
* Release 1.2: the lane's floorplan stage takes the released floorplan and
  so does not apply the 58.5% margin of the released stage. The 1.2 netlist
  fills 61.22% of the core. The routed top's own power rose from 29.0 to
  29.6 mW, mostly in its clock tree (3.19 to 3.70 mW), since it was routed
  again.

* Sign-off's bench figure `read_latency_cycles` is not a measurement: it is
  7 when no dword underran at the pins. Sign-off's design check refuses a
  bench that binds inside the design, so the measured latency comes from
  `make bench-latency` with a probe beside the bench, and not from sign-off's
  own run. The measured worst case is 7 cycles.
* Release 1.0's bench does not count a frame without an EOF as a frame
  error, and no case sends a primitive rule that replaces a primitive inside
  a frame. The release 1.1 bench in the patch models and sends both
  (`runs/bench-3.rst`); on the released RTL they pass, so no design defect
  was found.
* Mutants that no input of the bench separates, or that need a model that
  times the primitive loader, are listed with their reasons in
  `runs/mutants-2.rst`. The APB ready mutant still survives. It changes an
  outcome only when a store access cut by an APB reset waits 5 cycles or
  more at its bank, and this RTL's primitive loader reads at least 10 cycles
  apart, so four substituting lanes hold a bank for 4 cycles at most. The
  specification's own wait bound (16 cycles) does not rule the case out.
* In release 1.0 an XOR frame with the `crc` bit whose EOF leaves more than
  8 cycles after its CRC dword keeps the received CRC, and the lane reports
  it on event 7. Release 1.1 closes this for SATA. SAS keeps it, because its
  primitives inside a frame each count.
* Release 1.1: a held dword whose run ends before it can leave (outside the
  input limits that the specification states) is lost, and event 7 pulses.
  No bench case sends it. A frame aborted by SYNC leaves its held dword
  before the SYNC.
* Release 1.1: the lane's ECO classifies registers by random patterns and a
  list read from the patch, and only equivalence finds a register that both
  miss. Changed cones are copied whole. New loads on a buffer tree without a
  net that has room go on its root. Antennas on the new wires are checked
  and not repaired (none were found). Of the cone script's stops, only the
  two on the list of changed registers have bad-input cases (`make
  check-cases`); those on new ports, new clock gates and changed clocks
  have none.
* The top's own logic is about 20,400 cells against the plan's 11,000. The
  specification gives the corrected size and its cause.
* The flow's final report leaves `scan_en` free and so times it into the
  lanes at the functional period (+1.286 ns at the slow corner), a path that
  sign-off holds constant in `func` and times at 40 ns in `shift`.
* At the fast corner the flow reads the capture outputs 79 ps worse than
  sign-off (+3.771 against +3.850 ns). The flow loads both corners in one
  session, and its port delays take the clock arrival that the constraints
  find when they are read, where sign-off times one corner at a time.
* Figures at the bank pins rest on the SRAM's abstract and on its fast view
  at -55 C (see `doc/integration.rst`, "Estimates").
* Sign-off checked no metal density at either level (its note: "density was
  not checked"), so density and fill are left to the chip. DRC and LVS take
  the SRAM as the kit's black box, and the top takes each lane as a black box
  that its own run passed. The release runs leave out the kit's extra DRC
  rules, as sign-off does for a release of over 10,000 cells; the whole runs
  of `make signoff` ran them and passed.
* The project's port-register skew check repeats what sign-off's clock check
  measures on the routed level; it is kept for the placed stage, where
  sign-off does not look.
