# Copperhead-TCM

Copperhead-TCM is the 512-bit vector tightly coupled data memory of a VLIW DSP
core, built for ASAP7 at 1.06 GHz under a ten-year automotive grade. Each cycle
it takes a bundle of two 512-bit vector accesses (contiguous at any halfword
alignment, strided, or 16-lane gather and scatter) and one scalar access,
serializes bank conflicts as extra passes while `rq_ready` is low, and returns
load data ten ready cycles later. Vector data lives in 32 banks
(`fakeram7_256x34`), eight in each of four copies of the hardened partition
`tcm_part`. The top, `tcm_top`, holds the ten-stage scheduler and merge
pipeline, four scalar banks, a 128-bit DMA write port and a register port on
its own clock.

![Top after its first detailed route](runs/pictures/tcm_top_route14.png)

**Status: not signed off.** The partition is routed, has a GDS and has had
its fourth full `signoff run`, with a strong buffer at its clock pin and a
route ECO that repairs slew, setup and hold. It ends `SIGNOFF OPEN`: 27
checks pass, setup is met (+2.1 ps at SS), and only slew is open, with 78
pins over 90 ps at SS (worst 117.4 ps) in `signoff/pending`. The top's
tenth placement misses its placed target by 142 ps (-189.1 ps against
-47 ps) on the column merges' cross-die path (review D14). A trial with a
copy of the rotate select for every load lane reached -57.4 ps in its
repair but -196.9 ps after the repair's buffers were moved off the
partitions, so it is not in the flow. The top's clock tree is in the flow.
It clocks the registers at a median of 694 ps against 595 ps, setup stands
at -177.2 ps after the tree's repair, and hold at -89.2 ps (TNS -52,931 ps)
after a pass of its own with the platform's HB delay cells (review D13).
On that tree the top's global route ends without overflow, and its first
detailed route, stopped after two iterations as a first pass, left
61,710 violations (146,568 after the first). The top has its first GDS,
from that route, but no full `signoff run` yet (`runs/14_top_route_and_select_copies.rst`). The
table below says which run gave each figure; all figures come from commits
up to the README's own.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector accesses per thousand cycles | at least 2,000 | 2,000 | testbench `+test=workload` (signoff bench) |
| Load latency, conflict-free | at most 10 cycles | 10 | testbench `+test=workload` |
| Bench runs on the RTL | all pass | 13 of 13 bench items at B = 8 with the reset copies; 16 of 16 short runs at B = 6 and 10 | signoff bench, `make banks-check` (`runs/03_other_bank_counts.rst`) |
| Mutants | 26 of 30, 14 of 20 control | passed at both levels; top passed after the reset copies with survivors 11, 22 and control 111, listed in `runs/05_mutants.rst` | signoff mutants |
| Setup at SS with derates, partition placed | no worse than -47 ps | -1.7 ps setup, -5.4 ps hold (density 0.48 with the comb) | `runs/08_crossbar_comb_and_top_legal.rst` |
| Setup and hold, partition after the tree | no worse than -47 ps, hold met | setup +19.6 ps against a 20 ps margin, hold +9.9 ps against 10 ps (flow figures, placement parasitics) | `runs/12_reset_copies_and_clock_root.rst` |
| Partition detailed route | no violations | 2 after the route with slew margin (75 min), 0 after the route ECO with repair (one round) | `runs/12_reset_copies_and_clock_root.rst`, `runs/13_route_eco_and_top_tree.rst` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, setup +2.1 ps and hold +5.7 ps at sign-off; electrical open with 78 slew misses at SS (worst 117.4 ps, 34 on scan enable pins), 21 at TT, 17 at FF | `signoff run signoff/tcm_part.toml -j 4`, `runs/13_route_eco_and_top_tree.rst` |
| Setup at SS with derates, top scheduler stages | no worse than -47 ps | AG -32.3, MX -51.0, RC +12.8, GR -37.1 ps placed and repaired (tenth placement); AG +4.7, MX +4.0, RC +0.8, GR +0.7 on the ninth | `runs/12_reset_copies_and_clock_root.rst` |
| Setup at SS with derates, top whole | no worse than -47 ps | -189.1 ps placed and repaired (MG -189.1, LD -70.1, DMA -51.0), tenth placement with the reset copies; -48.0 ps on the ninth, before the error log change; -196.9 ps on a trial with rotate select copies, not in the flow | `runs/12_reset_copies_and_clock_root.rst`, `runs/14_top_route_and_select_copies.rst` |
| Setup and hold, top after the tree | no worse than -47 ps, hold met | setup -177.2 ps after the repair (1,098 endpoints, worst `dma_valid` to `u_dma.idle`); hold -89.2 ps, TNS -52,931 ps after its own pass with HB delay cells (flow estimates) | `make tcm_top-cts`, `runs/13_route_eco_and_top_tree.rst` |
| Top cells at synthesis | 51,000 logic cells (1.5 x 34,000) | 73,304 after the split merge (78,399 in all), open | signoff size (`--only size` on the fifth placement's netlist) |
| Partition cells at synthesis | 72,000 logic cells (1.5 x 48,000) | 17,098 | signoff size |
| SLVT share per level | at most 35% | partition 14.4% routed after the ECO, top 7.1% on its first route | `scripts/layout_checks.sh`, `doc/layout_checks.rst` |
| Line and branch coverage | at least 90% | 100% and 100% at both levels | signoff coverage, `doc/coverage.rst` |
| Control outputs after reset | none unknown | none unknown | `scripts/reset_x_check.sh`, `doc/checks.rst` |
| Scan chains shift | every chain | 8 of 8 partition chains (placed, after the tree, and routed after the ECO, longest 316 flops), 88 of 88 top chains (global placement) | `scripts/scan_shift.sh`, `doc/checks.rst` |
| Insertion delay, skew | 595 ps, 100 ps | partition alone: skew 81 ps setup, 111 ps hold (flow's final report); top's tree in the flow, with M6 clock wires at placement: registers 675 to 720 ps (5% to 95%), median 694 ps, partition pins 485 to 537 ps; not measured flat | `runs/13_route_eco_and_top_tree.rst` |
| Static IR drop (partition 0.5%, top 2.0%) | 2.5% per rail | partition passes sign-off's ir check with ideal supplies at its M6 pins; combined drop not run | signoff ir |
| Clock nets above leaf level | M5/M6 partition, M6/M7 top | partition fails: 6 of 30 nets over their allowance, 137.0 of 1,267.3 um on M4 (route with the clock pin buffer); top fails on its first route: 96 of 368 nets over, 4,151.5 of 24,750.8 um off M6 and M7 | `scripts/layout_checks.sh`, `doc/layout_checks.rst` |
| Top global route | no overflow | none on the tenth placement after the tree (33 min); band centre line at 47 to 63% of its tracks, M7 at the middle channel's mouth 225 guides on 188 tracks (6,391 overflow on the ninth placement before the tree) | `make tcm_top-route`, `runs/13_route_eco_and_top_tree.rst` |
| Top detailed route | no violations | 61,710 after two iterations on 8 threads (first pass, ECO left out), 146,568 after the first; 40.5 GB | `make -o tcm_top-place tcm_top-final`, `runs/14_top_route_and_select_copies.rst` |

## Running it

The tools the project needs are the machine's EDA installation (OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus) and the sign-off command `signoff`, which is
the project's sign-off. Only `SIGNOFF PASS` is signed off.

| Command | What it does |
|---|---|
| `make test` | CI's checks (`scripts/ci_test.sh`): sign-off lock, design, bench, coverage and mutants at both levels, the partition's flow through placement with its floorplan check and timing, the top's synthesis, and early sign-off of both levels |
| `make bench` | build the testbench and run all nine runs |
| `make banks-check` | the same design at 6 and 10 banks per partition |
| `make model` | the two Murphi models (outside CI; needs Debian's `rumur`) |
| `make tcm_part-place`, `make tcm_top-place` | the flow of one level through placement; stages rebuild when the content of their inputs changes |
| `signoff run signoff/tcm_top.toml` | the full sign-off of a level, once it is routed |
| `make tcm_part-final` | the partition through clock tree, route, route ECO (`make tcm_part-eco`) and GDS |
| `make signoff` | both levels to GDS, each followed by its full `signoff run` |
| `scripts/reset_x_check.sh`, `scripts/scan_shift.sh LEVEL DB [PART_DB]` | the four-state reset check and the scan shift simulation (`doc/checks.rst`) |
| `scripts/layout_checks.sh LEVEL DB` | SLVT share, clock wire length by layer and derated slack (`doc/layout_checks.rst`) |
| `scripts/flat_timing.sh`, `scripts/combined_ir.py PART_IR TOP_IR` | flat timing with clock insertion and skew, and the combined IR drop, once the top is routed (`doc/checks.rst`) |

`build/` is scratch and never committed. Point it at a cache folder by hand
(`ln -s /var/cache/copperhead/build build`) to keep results across checkouts.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: pipeline, floorplan, clocking, sizes |
| `doc/interface.rst` | ports, registers, ordering rules and resets, to verify from |
| `doc/integration.rst` | what the SoC must provide: clock reference edge, resets, scan |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `doc/models.rst` | the protocol models and what they found |
| `doc/testbench.rst` | the testbench runs |
| `doc/coverage.rst` | what the coverage check counts and what it found |
| `doc/checks.rst`, `doc/layout_checks.rst` | the project's own checks, their bad inputs and results |
| `runs/` | one record per run that decided something, with the run table |

## Open items

Every sign-off miss stands in `signoff/pending` with its figure: the top's
size (its register count, with four request copies), and the partition's
slew after the route ECO, whose 78 pins are mostly scan enable and logic
inputs that the ECO's repair on global-route estimates does not see. The
partition's
clock nets above the leaf level take M4 near their buffers, which the clock
layer check fails. The top's placement misses by 142 ps because half of
each column merge's registers end up in the other strip, so a partition pin
drives a net across the die inside the merge cycle (review D14). The top's
tree is about 100 ps deeper than the plan allows, and we think that under
the derates its depth makes most of its 20,698 hold misses; repairing them
takes about 20,000 delay cells (review D13). The top's detailed route needs
the machine to itself (40.5 GB at its peak). Its first pass left
61,710 violations, with many shorts on M7 over the partitions and on
M8 beside the power mesh. The top's route ECO, GDS and full sign-off, flat
timing, insertion and skew across both levels and the combined IR drop are
not done. RTL is not frozen.
