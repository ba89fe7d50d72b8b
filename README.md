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

![Top, ninth placement, repaired](runs/pictures/tcm_top_place11.png)

**Status: not signed off.** The partition is routed, has a GDS and has had
its first full `signoff run`: 25 checks pass, and setup (-17.9 ps at SS on
three endpoints) and slew (1,104 pins over 90 ps) fail and stand in
`signoff/pending` (`runs/10_partition_signoff_and_top_repair.rst`). The top's
ninth placement, with signal wires estimated on M5 and slew repaired after
legalization, comes within 1 ps of its placed target (-48.0 ps against
-47 ps). Its first clock tree is built but far over the insertion budget
(register clock arrivals up to 948 ps against 595 ps), and the top has no
route, GDS or full `signoff run` yet
(`runs/11_top_repair_and_first_tree.rst`). The table below says which run
gave each figure; all figures come from commits up to the README's own.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector accesses per thousand cycles | at least 2,000 | 2,000 | testbench `+test=workload` (signoff bench) |
| Load latency, conflict-free | at most 10 cycles | 10 | testbench `+test=workload` |
| Bench runs on the RTL | all pass | 9 of 9 at B = 8 (with the lane sweep); 8 of 8 short runs at B = 6 and 10 before the lane sweep and the error log change, not finished since | signoff bench, `make banks-check` |
| Mutants | 26 of 30, 14 of 20 control | passed at both levels; top 28 of 30 after the lane sweep, survivors listed in `runs/05_mutants.rst` | signoff mutants |
| Setup at SS with derates, partition placed | no worse than -47 ps | -1.7 ps setup, -5.4 ps hold (density 0.48 with the comb) | `runs/08_crossbar_comb_and_top_legal.rst` |
| Setup and hold, partition after the tree | no worse than -47 ps, hold met | setup +2.6 ps, hold +9.9 ps against a 10 ps margin (flow figures, placement parasitics) | `runs/10_partition_signoff_and_top_repair.rst` |
| Partition detailed route | no violations | 4 after 21 passes (68 min), 0 after the route ECO | `runs/10_partition_signoff_and_top_repair.rst` |
| Partition sign-off | SIGNOFF PASS | 25 checks pass; slack (-17.9 ps setup at SS) and electrical (1,104 slew misses) fail, both pending | `signoff run signoff/tcm_part.toml --record`, `runs/10_partition_signoff_and_top_repair.rst` |
| Setup at SS with derates, top scheduler stages | no worse than -47 ps | AG +4.7, MX +4.0, RC +0.8, GR +0.7 ps placed and repaired (ninth placement) | `runs/11_top_repair_and_first_tree.rst` |
| Setup at SS with derates, top whole | no worse than -47 ps | -48.0 ps placed and repaired (MG -48.0, out of the partitions -48.0, LD +23.1), RTL before the error log change; -184.0 ps with it, on `core_reset`'s fanout | `runs/11_top_repair_and_first_tree.rst` |
| Top cells at synthesis | 51,000 logic cells (1.5 x 34,000) | 73,304 after the split merge (78,399 in all), open | signoff size (`--only size` on the fifth placement's netlist) |
| Partition cells at synthesis | 72,000 logic cells (1.5 x 48,000) | 17,098 | signoff size |
| SLVT share per level | at most 35% | partition 14.3% routed, top 5.1% after resize | `scripts/layout_checks.sh`, `doc/layout_checks.rst` |
| Line and branch coverage | at least 90% | 100% and 100% at both levels | signoff coverage, `doc/coverage.rst` |
| Control outputs after reset | none unknown | none unknown | `scripts/reset_x_check.sh`, `doc/checks.rst` |
| Scan chains shift | every chain | 8 of 8 partition chains (placed and after the tree), 88 of 88 top chains (global placement) | `scripts/scan_shift.sh`, `doc/checks.rst` |
| Insertion delay, skew | 595 ps, 100 ps | partition alone: skew 81 ps setup, 111 ps hold (flow's final report); top's first tree: register clock arrivals 81 to 948 ps (median 771), partition pins 505 to 593 ps, not measured flat | `runs/11_top_repair_and_first_tree.rst` |
| Static IR drop (partition 0.5%, top 2.0%) | 2.5% per rail | partition passes sign-off's ir check with ideal supplies at its M6 pins; combined drop not run | signoff ir |
| Clock nets above leaf level | M5/M6 partition, M6/M7 top | partition routed, but the check had not finished after 56 minutes and was stopped; top not routed | `scripts/layout_checks.sh` |
| Top global route | no overflow | 6,391 in 2,998 gcells at the middle channel's mouth on the ninth placement (5,694 on the eighth), signals on M2 to M8 with M7 raised over the partitions; band centre line at 49 to 64% of its tracks | `runs/11_top_repair_and_first_tree.rst` |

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
setup and slew after the route. An electrical repair in the route ECO mended
a quarter of the slew misses but cost 4 ps of setup, so it is not switched
on. The top's placement misses by 1 ps, and with the error log change by
184 ps on `core_reset`'s fanout, which needs its own copies. The top's clock
tree needs the planned trunk: its first tree spends 370 ps from the pin to
the register tree's root and about 400 ps in ten BUFx24 levels. The top's global route overflow,
route and GDS with the routed partition's views, its full sign-off, flat
timing, insertion and skew across both levels and the combined IR drop are
not done. RTL is not frozen.
