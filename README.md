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
placed; clock trees, routing and GDS have not been run yet, so no full
`signoff run` exists. The table below says which run gave each figure.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector accesses per thousand cycles | at least 2,000 | 2,000 | testbench `+test=workload` |
| Load latency, conflict-free | at most 10 cycles | 10 | testbench `+test=workload` |
| Clock | 943.4 ps | placed, see below | `runs/` |
| Setup at SS with derates, partition placed | within 47 ps of the period | −5.7 ps | `runs/02_partition_placement.rst` |
| Setup at SS with derates, top placed | within 47 ps of the period | see `runs/04_top_placement.rst` | `runs/04_top_placement.rst` |
| Top cells at synthesis (planned size 34,000, 1.5 times allowed) | 51,000 logic cells | about 60,000 (66,294 with buffers) | `runs/01_first_synthesis.rst` |
| Partition cells at synthesis (planned 48,000) | 72,000 logic cells | 17,106 (20,630 with buffers) | `runs/01_first_synthesis.rst` |
| SLVT share per level | at most 35% | partition 28.3%, top 12.0% at synthesis | `runs/01_first_synthesis.rst` |
| Insertion delay, skew | 595 ps, 100 ps | not built yet | |
| Static IR drop (partition 0.5%, top 2.0%) | 2.5% per rail | not run yet | |
| Clock nets above leaf level | M5/M6 partition, M6/M7 top | not built yet | |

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
