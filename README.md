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
partition placed four times and the top `jammer`.

![Routed top level, lanes at the south, banks in two rows above](doc/images/jammer_layout.png)

The documents are in `doc/`: the specification (`doc/specification.rst`),
ports and registers (`doc/interface.rst`), integration notes, the design
review and the project's own checks. The tools and the step each one runs are
listed in `tools/README.rst`.

## Status

Both levels are signed off: SIGNOFF PASS on the lane (run `signoff-lane-4`,
commit cda89d4) and on the top (run `signoff-jammer-3`, RTL of commit
cda89d4 with the ECO stage of commit b9c1c4c), each a whole run in both
modes at all three corners. The project's own checks pass on the routed
levels (`make checks`, 14 of 14, flat timing and the IR sum of both levels
included). The RTL of commit cda89d4 is proposed for freeze, with the lane
outline 830.40 um x 1,073.52 um (891,451 um2, 60.2% placed utilization) and
the top outline 3,461.28 um x 2,305.80 um (7.98 mm2). A limit of the
CRC recompute and a few weaker points are still listed at the end.

## Targets and results

Figures come from the runs named in `runs/runs.csv`. The sign-off runs are
`signoff-lane-4` (lane, whole run, SIGNOFF PASS, commit cda89d4) and
`signoff-jammer-3` (top, whole run, RTL of commit cda89d4 with the ECO stage
of commit b9c1c4c); the bench figures come from the workload run of the
bench of commit 8630316.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at the slow corner (1.08 V, 125 C, 5% OCV, 0.3 ns setup uncertainty) | 9.411 ns | lane +1.20 ns; top +1.25 ns | signoff-lane-4, signoff-jammer-3 |
| hold at the fast corner (0.05 ns uncertainty) | met | lane +0.037 ns; top +0.060 ns | same |
| apb_clk | 20 ns | met at all corners | signoff-jammer-3 |
| PHY, capture tap and APB port budgets | 3.3, 4.7 and 9.0 ns | met (slack check at both modes and corners) | signoff-jammer-3 |
| Flat timing across both levels, extracted parasitics | met | setup and hold met in func and shift, slow and fast | `make checks` (check-flat-func, check-flat-shift) |
| Substitution read, farthest bank, no contention | at most 7 cycles | 4 to 7 at every lane and bank, with contention, on the RTL and both netlists; 7 from zero underruns at the pins in sign-off's bench | `make bench-latency` (run bench-2), bench workload |
| Store throughput with four lanes substituting | 4 dwords per cycle | 4.00 | bench workload |
| Lane throughput | 1 dword per cycle | 1.000 | bench workload |
| Lost dwords | 0 | 0 | bench workload |
| Lane size | about 17,000 cells (limit 34,000) | 17,497 cells, 6,301 flops | synthesis at cda89d4 |
| Top's own size | about 11,000 cells (limit 22,000) | 20,410 cells, 4,979 flops; 84,242 cells over both levels | signoff-jammer-3 |
| Lane utilization at RTL freeze | 58% | 60.2% placed, 63.3% routed | check-utilization, signoff-lane-4 |
| Channels between lanes | at most 20 um, empty | 19.68 um, no cells | check-channels |
| Static IR drop per rail | 3% (1% lane, 2% top) | lane 0.05%, top 0.05%, fed at each level's supply pins | signoff-lane-4, signoff-jammer-3 |
| Power of the workload (typical corner) | reported | lane 16.5 mW; top 75.5 mW with its four lanes | signoff-lane-4, signoff-jammer-3 |
| South pin order against the PHY quad | 0 crossings | 0 | check-crossings |
| DRC, LVS | clean | both levels clean, with the kit's extra rules | signoff-lane-4, signoff-jammer-3 |
| Coverage | 90% of lines and branches | lane 99.5% and 96.9%; top 99.7% and 98.1% | signoff-lane-4, signoff-jammer-3 |
| Mutants | 26 of 30, 14 of 20 in control | lane 26 and 15; top 27 and 17 | signoff-lane-4, signoff-jammer-3 |

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, the tools named in
`tools/README.rst`, and the sign-off command `signoff`, which is the project's
sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run` calls it): the bench in the simulator, the store read latency on the RTL and the synthesized netlists, lock, design, bench and mutants at both levels, the lane through placement with its checks, equivalence of that netlist, the early sign-off of both levels and the floorplan check |
| `make lane-final jammer-final` | both levels from the RTL to GDS |
| `make signoff` | both levels to GDS, the whole sign-off of each, then the project's own checks (`doc/checks.rst`) |
| `make checks` | the project's own checks alone |
| `make bench-sim` | the twelve bench runs in the simulator, four-state |
| `make bench-latency` | the workload and slots runs with the store read probe, on the RTL and the synthesized and routed netlists (Design checks, "Store read latency") |

`build/` holds every generated file. A stage is redone when the content of its
inputs changes. Runs are recorded in `runs/`.

## Open items

The pending list (`signoff/pending`) holds one item, a limit of the design
that the reference model does not model yet. The other points below are
known weaknesses, listed so that they are not lost.

* A SATA frame corrupted by XOR with a recomputed CRC keeps the received CRC
  when more than 7 cycles of HOLD, CONT and filler lie between its CRC and
  EOF. The specification states this look-ahead limit, but the reference
  model does not model it yet, so the bench keeps its cases inside it.
* Six mutants survive at the top (listed in `runs/signoff-jammer-1.rst`);
  the bars are met.
* The top's own logic is about 20,400 cells against the plan's 11,000. The
  specification gives the corrected size and its cause.
* The project's port-register skew check repeats what sign-off's clock check
  measures on the routed level; it is kept for the placed stage, where
  sign-off does not look.
