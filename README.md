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

![Top after global placement](runs/pictures/tcm_top_place.png)

**Status: not signed off.** Both levels are synthesized at full size and
placed. The top's placement is legal only with a 250 um displacement limit and
is far from clean (see `runs/04_top_placement.rst`). Clock trees, routing and
GDS have not been run, so no full `signoff run` exists. The table below says
which run gave each figure; all figures come from commit history up to the
README's own commit.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector accesses per thousand cycles | at least 2,000 | 2,000 | testbench `+test=workload` (signoff bench) |
| Load latency, conflict-free | at most 10 cycles | 10 | testbench `+test=workload` |
| Bench runs on the RTL | all pass | 9 of 9 at B = 8, 8 of 8 short runs at B = 6 and 10 | signoff bench, `make banks-check` |
| Mutants | 26 of 30, 14 of 20 control | passed at both levels; survivors listed in `runs/05_mutants.rst` | signoff mutants |
| Setup at SS with derates, partition placed | no worse than -47 ps | -5.7 ps (a scan output), +26.6 ps functional | `runs/02_partition_placement.rst` |
| Setup at SS with derates, top scheduler stages | no worse than -47 ps | AG -6.5, MX -9.8, RC +29.6, MG +34.4 ps after resize | `runs/04_top_placement.rst` |
| Setup at SS with derates, top whole | no worse than -47 ps | -356.8 ps after resize (test_mode and hash-mode paths, since fixed, not re-placed) | `runs/04_top_placement.rst` |
| Top cells at synthesis | 51,000 logic cells (1.5 x 34,000) | 61,157, open | signoff size, `runs/01_first_synthesis.rst` |
| Partition cells at synthesis | 72,000 logic cells (1.5 x 48,000) | 17,098 | signoff size |
| SLVT share per level | at most 35% | partition 28.3%, top 12.0% at first synthesis | `runs/01_first_synthesis.rst` |
| Insertion delay, skew | 595 ps, 100 ps | not built yet | |
| Static IR drop (partition 0.5%, top 2.0%) | 2.5% per rail | not run yet | |
| Clock nets above leaf level | M5/M6 partition, M6/M7 top | not built yet | |
| Top global route | no overflow | overflows; of the first 20,000 congested gcells 90% lie over the partitions, 2% in the band | `runs/04_top_placement.rst` |

## Running it

The tools the project needs are the machine's EDA installation (OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus) and the sign-off command `signoff`, which is
the project's sign-off. Only `SIGNOFF PASS` is signed off.

| Command | What it does |
|---|---|
| `make test` | CI's checks (`scripts/ci_test.sh`): sign-off lock, design, bench and mutants at both levels, synthesis and short runs at 6 and 10 banks per partition, the partition's flow through placement with its floorplan check, and early sign-off of both levels |
| `make bench` | build the testbench and run all nine runs |
| `make banks-check` | the same design at 6 and 10 banks per partition |
| `make model` | the two Murphi models (outside CI; needs Debian's `rumur`) |
| `make tcm_part-place`, `make tcm_top-place` | the flow of one level through placement; stages rebuild when the content of their inputs changes |
| `signoff run signoff/tcm_top.toml` | the full sign-off of a level, once it is routed |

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
| `runs/` | one record per run that decided something, with the run table |

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones are the
top's size (its register count), the flow after placement (clock trees,
routing, GDS, hand-off views), and the project's own scripts that need a
routed design (scan shift simulation, four-state reset check, flat timing,
clock insertion and skew, combined IR drop).
