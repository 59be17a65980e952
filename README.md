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
with a 64 KiB store in eight 1024x64 banks, in the same outlines,
release 2.1 lays it out again as a base for metal-only fixes, release 2.2
corrects the lane's Fibre Channel delimiters on it in metal alone,
release 2.3 mends four lane defects in the RTL and lays both levels out
again, and release 2.4 mends the lane's SAS byte order in the RTL and lays
both levels out once more.

![Routed top of release 2.4](doc/images/jammer_2.4_layout.png)

*Routed top of release 2.4, whose GDS is that of its release run W at 700cbc1,
with the lanes at the south and the banks in two rows above.*

The [documents](doc/index.rst) give the specification, the ports and
registers, the integration notes, the design review, the project's own checks
and every [release](doc/releases.rst) in detail. The tools and the step each
one runs are listed in `tools/README.rst`. Runs are recorded in `runs/`.

## Targets and results

Slack is in ns at the slow corner for setup and the fast corner for hold.

| Target | Specification | 1.0 | 1.1 | 1.2 | 2.0 | 2.1 | 2.2 | 2.3 | 2.4 |
|---|---|---|---|---|---|---|---|---|---|
| Setup slack, lane / top | met | +1.044 / +1.526 | +0.886 / +1.526 | +0.717 / +1.080 | +0.975 / +0.722 | +0.972 / +0.282 | +0.534 / +0.282 | +0.938 / +0.096 | +0.959 / +0.205 |
| Hold slack, lane / top | met | +0.065 / +0.090 | +0.069 / +0.090 | +0.063 / +0.064 | +0.071 / +0.016 | +0.105 / +0.106 | +0.105 / +0.106 | +0.090 / +0.102 | +0.114 / +0.096 |
| Flat timing, func, setup / hold | met | +1.526 / +0.085 | +0.885 / +0.078 | +1.075 / +0.064 | +0.721 / +0.016 | +0.280 / +0.107 | +0.280 / +0.107 | +0.093 / +0.103 | +0.203 / +0.100 |
| Store read latency, 32 lane and bank pairs | at most 7 cycles | 7 | 7 | 7 | 7 | 7 | 7 | 7 | 7 |
| Store and lane throughput, lost dwords | 4, 1, 0 | 4, 1, 0 | 4, 1, 0 | 4, 1, 0 | 4, 1, 0 | 4, 1, 0 | 4, 1, 0 | 4, 1, 0 | 4, 1, 0 |
| Lane cells synthesized | limit 34,000 | 17,535 | 18,963 | 19,692 | 19,745 | 19,745 | 2.1's, fixed in metal | 19,949 | 19,999 |
| Lane netlist with scan flops, of the core | 58% at RTL freeze | 57.90% | 60.19% | 61.22% | 61.38% (floorplan stage stops above 62.0%) | 61.38%, 61.90% with spares (stop 62.0%) | as 2.1 | 61.56%, 62.08% with spares (stop 62.2%); placed 63.9% | 61.71%, 62.23% with spares (stop 62.3%); placed 63.99% |
| Static IR drop, lane + top | 3% per rail | VDD 0.160%, VSS 0.289% | VDD 0.160%, VSS 0.289% | VDD 0.130%, VSS 0.204% | VDD 0.111%, VSS 0.209% | VDD 0.127%, VSS 0.277% | VDD 0.127%, VSS 0.277% | VDD 0.138%, VSS 0.222% | VDD 0.144%, VSS 0.389% |
| Power, typical, sustained window, lane / top | reported, goals from 1.2 | 27.22 / 137.9 mW | 28.36 / 142.4 mW | 23.90 / 125.2 mW (goals 25.5 / 128.0) | 23.78 / 131.1 mW (goals 25.5 / 133.0) | 24.04 / 132.55 mW (goals 25.5 / 133.0) | 24.15 / 132.96 mW (same goals) | 24.01 / 132.79 mW (same goals) | 23.88 / 131.94 mW (same goals) |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants killed, all and control, lane | 85%, 70% | 28/30, 17/20 | 28/30, 18/20 | 28/30, 18/20 | 28/30, 18/20 | 28/30, 18/20 | 28/30, 18/20 | 28/30, 18/20 | 28/30, 18/20 |
| Outlines, lane and top (um) | 830.40 x 1,073.52, 3,461.28 x 2,305.80 | as specified | as specified | as specified | as specified | as specified | as specified | as specified | as specified |
| South pin order, crossings | 0 | 0 of 476 pins | as 1.0, frozen | as 1.0, frozen | 0 | 0, frozen against 2.0 | 0, frozen against 2.1 | 0, frozen against 2.0 | 0, frozen against 2.0 |
| Spare cells, lane / top | an island within 172 / 300 um of every register | none | none | none | none | 320 cells in 16 islands / 528 in 26 islands and 8 revision ties, worst 167 / 256 um | 2.1's; the fix takes 63 gates, 7 ties and 11 freed cells | 2.1's islands, all free, worst 169 / 283 um | 2.1's islands, all free, worst 167 / 280 um |
| Free tracks per gcell beside an island, least | 4 | | | | | 6.2 lane, 4.8 top | | 5.2 lane, 5.1 top | 4.8 lane, 5.0 top |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | clean | clean | clean |

Each column comes from that release's release run, where sign-off's whole
runs and `signoff run --release` passed at both levels:
1.0 at be53270 ([runs/release-1.0.rst](runs/release-1.0.rst)),
1.1 at 950a4eb ([runs/release-1.1.rst](runs/release-1.1.rst)),
1.2 at 16ab050 and 46dabaf with the same figures
([runs/release-1.2.rst](runs/release-1.2.rst),
[runs/pnr-power-1.rst](runs/pnr-power-1.rst)),
2.0 at 45a0333 ([runs/release-2.0.rst](runs/release-2.0.rst)),
2.1 at 972974c ([runs/release-2.1.rst](runs/release-2.1.rst)),
2.2 at 67bc360 and 8037667 ([runs/release-2.2.rst](runs/release-2.2.rst)), and
2.3 at cc1ee53 and b8848b1, whose build inputs are the same (run V of
[runs/release-2.3.rst](runs/release-2.3.rst)), and
2.4 at 700cbc1 and 78294b6, whose build inputs are the same (run W of
[runs/release-2.4.rst](runs/release-2.4.rst)).
The 1.1 utilization is the one that the 1.2 records give for it.

## Releases

| Release | Commit | What changed | State |
|---|---|---|---|
| 1.0 | be53270 | first release, 32 KiB store | signed off |
| 1.1 | 950a4eb | CRC recomputed behind a SATA run of primitives, as an ECO (`eco/crc_hold/`) | signed off |
| 1.2 | 46dabaf | lane delay line as a clock-gated ring, for power (`eco/delay_ring/`) | signed off |
| 2.0 | 45a0333 | 64 KiB store in eight 1024x64 banks, 17-bit APB map (`eco/store64/`) | signed off |
| 2.1 | 972974c | 2.0 laid out again as a metal-fix base: spare cell islands, a metal revision code, hold margin, room beside the islands (`eco/spares/`) | signed off |
| 2.2 | 8037667 | the lane's Fibre Channel delimiter table corrected against FC-FS as a metal-only fix of 2.1, `REVISION` 32'h00000101 (`eco/delimiters/`) | signed off |
| 2.3 | b8848b1 | four lane defects mended in the RTL (FC CRC bit order, hit event of unchanged primitives, FIFO high-water mark, lost held dword) and both levels laid out again, `REVISION` 32'h00000200 (`eco/fixes/`) | signed off |
| 2.4 | 78294b6 | the lane's SAS byte order mended in the RTL (descrambler, rescrambler and both CRCs) and both levels laid out again, `REVISION` 32'h00000300 (`eco/sasorder/`) | signed off |

`make signoff` builds and signs off release 2.4 from its RTL. Releases 1.0
to 2.3 keep their targets, and their ECO, metal-fix and layout flows (among
them `flow/eco.mk`, `flow/eco_jammer.mk`, `flow/delimiters.mk` with
`flow/delimiters/` and `eco/delimiters/lane_fix.txt`, and `flow/fixes.mk`)
stay in the tree, but the build and CI no longer run them. Releases 1.0 to
2.2 were built and signed off together, with the GDS of 1.0 to 2.1 byte for
byte, by `make signoff` at 8037667, and release 2.3 by `make signoff` at
b8848b1; run them at those commits.

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, the tools named in
`tools/README.rst`, and the sign-off command `signoff`, which is the project's
sign-off and a tool that the project needs; it is not part of this
repository.

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run` calls it). Release 1.0: the bench in the simulator, the store read latency on the RTL and the synthesized netlists, lock, design, bench, mutants and coverage at both levels, the lane through placement with its checks, equivalence of that netlist, the early sign-off of both levels and the floorplan check. Releases 1.1 to 2.1: the bench in the simulator on each patched copy, and the store read latency on the 2.0 RTL. Release 2.3: the bench in the simulator on its patched copy and its four new cases on the 2.2 RTL, where each must fail. Release 2.4: the bench in the simulator on its patched copy, its new case on the 2.3 RTL, where it must fail, and lock, design, bench, mutants and coverage of `lane_sasorder` and `jammer_sasorder`. The four function runs go side by side |
| `make lane-final jammer-final` | both levels of release 1.0 from the RTL to GDS |
| `make signoff` | both levels of release 2.4 to GDS, the whole sign-off of its lane, then its top, then its project checks, and last its hand-off. The tops and checks share `SIGNOFF_HEAVY` slots (2 by default, since a top's run holds about 14 GB). `SIGNOFF_FLAGS=--record` or `--release` is passed to every sign-off run |
| `make checks` | the project's own checks alone |
| `make check-cases` | each project check on a bad input, where it must fail |
| `make handoff` | the hand-off views of both levels of release 2.4, read back, with its pin-order file and manifest |
| `make handoff-cases` | each hand-off read-back on a bad view, where it must fail |
| `make bench-sim` | the twelve bench runs in the simulator, four-state |
| `make bench-latency` | the workload and slots runs with the store read probe, on the RTL and the synthesized and routed netlists |
| `make antenna-strict` | the kit's antenna rules with a diode counted per layer, on the GDS of both levels of release 2.4 (about half an hour). `ANTENNA_STRICT_NAMES` picks others, for example `"lane_store64 jammer_store64"` |

`build/` holds every generated file. A stage is redone when the content of its
inputs changes. The targets of each release are listed in
[Releases](doc/releases.rst).

## Open items

`signoff/pending` and `tb/pending` hold nothing. The main open points are
below, and the full list of open items and known weaknesses is in
[Releases](doc/releases.rst#open-items-and-known-weaknesses).

* Release 2.4: the placed lane fills 63.99% of its rows, 0.01 point under
  the floorplan check's 64%, after its repair gives back area on paths with
  0.2 ns of setup slack to spare, so the lane is full. The top keeps
  +0.205 ns of setup slack and +0.096 ns of hold slack at the fast corner.
* Release 2.4: before detailed routing the estimates time the top's clock
  tree up to 0.35 ns later than the final extraction, so the top's output
  ports are left to the ECO for hold; the estimate itself was not corrected.
  The top's global route also reads the descriptor table's long read wires
  at about half their extracted capacitance, and the ECO repairs that.
* Release 2.4: the new bench case rests on the published scrambled example
  for six dwords and on the CRC-32 check value of "123456789"; no published
  SAS CRC of the example frame was at hand. It runs on lane 0 alone.
* Releases 1.0 to 2.3 take SAS dwords in SATA's byte order: their SAS rules
  never match a real frame and their SAS CRCs and rescrambled dwords are
  wrong (errata in [Releases](doc/releases.rst)).
* Release 2.3: the top keeps +0.096 ns of setup slack (2.1: +0.282 ns) and
  draws 0.21 mW under its power goal, and the lane keeps +0.090 ns of hold
  slack at the fast corner (2.1: +0.105 ns).
* Release 2.2: each lane draws 0.10 mW more than in 2.1, which leaves the
  top 0.04 mW under its power goal, and the FIFO decoders' fixes leave
  +0.53 to +0.83 ns of setup slack and two free gates in the islands beside
  them.
* Releases 1.0 to 2.1 have the wrong Fibre Channel delimiter table, and
  releases 1.0 to 2.2 take the FC CRC in the wrong bit order, miss the hit
  event of primitives that a rule leaves unchanged, show a FIFO high-water
  mark below the level and recompute the CRC of a frame that lost a held
  dword (errata in [Releases](doc/releases.rst)).
* Release 2.1: a revision bit takes a Via1 and a Metal2 jog at least, and
  the router routes the bit's whole net again (Metal1 to Metal3 in 2.2).
* Release 2.1: the top's setup slack is +0.282 ns and its power 132.55 mW
  against a 133.0 mW goal.
* Release 2.0: the top's hold slack at the fast corner is +0.016 ns, which
  leaves little margin for a chip-level clock (2.1: +0.106 ns).
* Release 2.0: the lane netlist fills 61.38% of the core against the 57.90%
  of the RTL freeze netlist, and is held only by the floorplan stage's 62.0%
  stop.
* Release 2.0: a 1.x driver does not work on it, and `ID` cannot tell the two
  address maps apart.
* In SAS, an XOR frame with the `crc` bit whose EOF leaves more than 8 cycles
  after its CRC dword keeps the received CRC and pulses event 7.
* Release 1.1: a held dword whose run ends before it can leave is lost. From
  release 2.3 its frame keeps the received CRC and event 7 pulses, and the
  2.3 bench sends one such frame.
* Sign-off checked no metal density, so density and fill are left to the
  chip.
