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

![Top after its clock tree, with the port hold buffers](runs/pictures/tcm_top_tree19.png)

**Status: not signed off.** The partition passes its full `signoff run`
(`SIGNOFF PASS`, 27 checks) on a rebuild from an empty build folder, with
power (48.6 mW) and IR drop (0.25% of 0.63 V) judged at SS, and no clock
path pin over the SDC's 45 ps clock limit by our own check (see Known
issues). `make tcm_part-handoff` writes its hand-off views. The top was rebuilt through
its clock tree with a hold budget of -100 ps at every core, DMA and
register port, which covers the SoC's 100 ps of skew that the integration
notes allow. Its tree stage put in 11,244 hold buffers and still left hold
at -145.7 ps, and its database reads -133.6 ps at FF timed on its own,
because our tree is balanced at SS only: its gated branch, much of it wire,
is 133 ps early at SS and 78 ps late at FF against the tap branch that sets
the ports' reference (review D13). The top has not been routed on the
present RTL, tree and pins. Its route is now set for sign-off (no overflow,
the detailed route to its end, the route ECO and the swap to SLVT), while
its last global route after the tree ended with 375 overflow after 3.5
hours. The first pass's route settings ran at commit 9e07f41. So `make
signoff` has not run to its end, and the top's hand-off views, flat timing,
combined IR drop and sign-off are open. The top's clock tree's upper levels
are our own: a trunk to the band's centre, eight taps, a branch for the
clock gates and a driver above each partition pin, balanced by delay
buffers to about 740 ps with placement RC, against 595 ps. The top's
signals are held to M7, as the specification asks, on a 130 um band (die
460.6 by 354.2 um). The top's only full `signoff run`, on its first route
of the old RTL, ended `SIGNOFF FAIL` with 17 checks passing. The latest run
records are *Hand-off views, sign-off checks, port hold and IR at SS* and
*Clock slew on the partition's tree*.
The table below says which run gave each figure; all figures come from
commits up to the README's own.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector accesses per thousand cycles | at least 2,000 | 2,000 | testbench `+test=workload` (signoff bench) |
| Load latency, conflict-free | at most 10 cycles | 10 | testbench `+test=workload` |
| Bench runs on the RTL | all pass | 13 of 13 bench items at B = 8 with the reset copies; 16 of 16 short runs at B = 6 and 10 | signoff bench, `make banks-check` (`runs/03_other_bank_counts.rst`) |
| Mutants | 26 of 30, 14 of 20 control | passed at both levels; top passed after the reset copies with survivors 11, 22 and control 111, listed in `runs/05_mutants.rst` | signoff mutants |
| Setup at SS with derates, partition placed | no worse than -47 ps | -1.7 ps setup, -5.4 ps hold (density 0.48 with the comb) | `runs/08_crossbar_comb_and_top_legal.rst` |
| Setup and hold, partition after the tree | no worse than -47 ps, hold met | setup +19.6 ps against a 20 ps margin, hold +9.9 ps against 10 ps (flow figures, placement parasitics) | `runs/12_reset_copies_and_clock_root.rst` |
| Partition detailed route | no violations | 0 after the route with the DMA pins spread (41 min for the route stage on 8 threads on the rebuild), 0 after the route ECO (830 nets routed again, 3,110 markers to none in seven iterations); 2 after the route with slew margin on the old pins | `make tcm_part-final`, `runs/18_partition_eco_on_extracted_routes.rst`, `runs/17_dma_pins_and_stale_partition_master.rst` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS on the rebuild from an empty build folder with the bank branches and split clock nets: 27 checks pass, setup +3.2 ps at SS, hold +6.4 ps at FF, 48.6 mW at SS; before them, setup +5.3 ps and hold +3.9 ps, and `make -k signoff-tcm_part` passed its `signoff run` with the record (28 checks); before the ECO's port buffer moves and the swap to SLVT, setup -4.9 ps and 25 slew pins | `signoff run signoff/tcm_part.toml -j 8 --record`, `make -k signoff-tcm_part`, `runs/20_partition_clock_slew.rst`, `runs/19_handoff_views_port_hold_ir_at_ss.rst`, `runs/18_partition_eco_on_extracted_routes.rst` |
| Setup at SS with derates, top scheduler stages | no worse than -47 ps | AG +7.9, MX +0.2, RC +19.6, GR +15.6 ps placed and repaired (strip-top trial); AG +7.7, MX +13.2, RC +26.6, GR +38.4 ps on the flow's placement | `runs/15_crossing_registers_and_first_top_signoff.rst` |
| Setup at SS with derates, top whole | no worse than -47 ps | -25.1 ps placed and repaired (TNS -47.3 ps, MG -4.4, LD -25.1) with the crossing registers at the strip tops (trial); +1.7 ps, TNS 0 (MG +319.6, LD +1.7, DMA +9.1) on the flow's placement with the error registers there too and a second repair, +0.3 ps, TNS 0 on its rerun in the main build; +0.4 ps, TNS 0 with the 130 um band; +0.4 ps, TNS 0 with the DMA pins spread; +0.6 ps, TNS 0 on the signed-off partition's views, and the same on the rebuild | `runs/15_crossing_registers_and_first_top_signoff.rst`, `runs/16_top_clock_trunk_and_signal_layers.rst`, `runs/17_dma_pins_and_stale_partition_master.rst`, `runs/18_partition_eco_on_extracted_routes.rst` |
| Setup and hold, top after the tree | no worse than -47 ps, hold met | with the -100 ps port hold budget on the rebuild: setup -35.1 ps and hold -145.7 ps after the repair (hold -228.1 ps at 16,952 endpoints before it, 11,244 hold buffers), then delay cells at 1,650 pins, and the stage's database timed on its own reads setup -36.6 ps at SS and hold -133.6 ps at FF (DMA unit and request registers), from the tree's skew between corners; with the budget at 0 ps setup -35.1 ps and hold -57.3 ps after the repair (setup -99.6 ps before it, 6,811 hold buffers), then delay cells at 1,643 pins, and the whole stage's database reads setup -200.8 ps at SS and hold -194.6 ps at FF by `flow/report_timing.tcl` with the platform's clock wire estimate, the same pattern as below; on the previous views, setup -31.4 ps and hold -59.3 ps after the repair (setup -89.0 ps before it, 12,712 hold buffers), then delay cells at 2,095 hold pins; the whole stage's database read by `flow/report_timing.tcl` with the tree's port budgets and the platform's clock wire estimate: setup -160.7 ps at SS (merge error registers clocked at 1,109.9 ps into the load queue at 768.8 ps) and hold -198.2 ps at FF (load queue into `v0_data_r`, 352 ps of skew); setup -44.4 ps, hold -46.8 ps (TNS -10,902 ps) after 2,713 hold cells and 1,054 resizes, with our own trunk and taps on the 130 um band (flow estimates); -39.3 and -58.7 ps on the 100 um band | `make tcm_top-cts`, `flow/report_timing.tcl`, `runs/19_handoff_views_port_hold_ir_at_ss.rst`, `runs/16_top_clock_trunk_and_signal_layers.rst`, `runs/17_dma_pins_and_stale_partition_master.rst`, `runs/18_partition_eco_on_extracted_routes.rst` |
| Top cells at synthesis | 51,000 logic cells (1.5 x 34,000) | 74,832 logic cells with the rotate select copies (79,551 in all), open | signoff size (first full sign-off) |
| Partition cells at synthesis | 72,000 logic cells (1.5 x 48,000) | 17,098 | signoff size |
| SLVT share per level | at most 35% | partition 14.3% after the swap to SLVT, top 7.1% on its first route | `scripts/layout_checks.sh`, `doc/layout_checks.rst`, `runs/18_partition_eco_on_extracted_routes.rst` |
| Line and branch coverage | at least 90% | 100% and 100% at both levels | signoff coverage, `doc/coverage.rst` |
| Control outputs after reset | none unknown | none unknown | `scripts/reset_x_check.sh`, `doc/checks.rst` |
| Scan chains shift | every chain | 8 of 8 partition chains (placed, after the tree, routed after the ECO, and after the swap to SLVT, longest 316 flops), 88 of 88 top chains on the first route (longest 410 flops) | `scripts/scan_shift.sh`, `doc/checks.rst` |
| Insertion delay, skew | 595 ps, 100 ps | flat on the first route: insertion 569.9 ps at SS (met), skew 260.0 ps at SS and 163.5 ps at FF (missed); our own tree on the 130 um band with placement RC: registers 722.3 to 772.9 ps (1% to 99%), latest 777.6 ps, partition pins 518.0 to 528.6 ps (their registers about 215 ps later), not yet routed | `scripts/flat_timing.sh`, `doc/checks.rst`, `runs/16_top_clock_trunk_and_signal_layers.rst` |
| Static IR drop (partition 0.5%, top 2.0%) | 2.5% per rail | at SS: partition 1.59 mV VDD, 1.42 mV VSS (0.252%, 0.226% of 0.63 V); top and combined drop not run on the present layout, since the top is not routed; `scripts/combined_ir.py` now judges the corner's supply | signoff ir, `scripts/combined_ir.py`, `runs/19_handoff_views_port_hold_ir_at_ss.rst` |
| Clock nets above leaf level | M5/M6 partition, M6/M7 top | partition fails: 7 of 42 nets over their allowance, 142.7 of 1,536.7 um off M5 and M6 with the split clock nets (run record *Clock slew on the partition's tree*); top fails on its first route: 96 of 368 nets over, 4,151.5 of 24,750.8 um off M6 and M7 | `scripts/layout_checks.sh`, `doc/layout_checks.rst` |
| Clock path slew | 45 ps at every corner, both modes | partition: 0 of 3,135 clock path pins over, worst 37.2 ps at SS, 32.7 ps at TT and 30.6 ps at FF, with the bank branches and split clock nets (34, 20 and 12 pins over, worst 80.1 ps, without them); top not checked, since it is not routed | `scripts/layout_checks.sh`, `doc/layout_checks.rst`, `runs/20_partition_clock_slew.rst` |
| Top global route | no overflow, signals on M2 to M7 | with the sign-off settings and the port hold budget: 3,331 congestion markers at extra iteration 15 (357 at that point in record 18's route), stopped there unfinished; with M8 closed to signals and overflow allowed (commit 9e07f41): 375 after the tree (M6 247, M7 128, 3.5 hours), then the stage stopped in ORFS's incremental route (GRT-0116) before writing its database; before the tree 722 with the DMA pins spread (mostly M6, over the north partitions' inner corners); 12,405 on the 130 um band and 21,415 on the 100 um band with the old pins; the earlier routes without overflow used M8 for signals | `make tcm_top-route`, `make tcm_top-early-route`, `runs/18_partition_eco_on_extracted_routes.rst`, `runs/17_dma_pins_and_stale_partition_master.rst`, `runs/16_top_clock_trunk_and_signal_layers.rst` |
| Top detailed route | no violations | 61,710 after two iterations on 8 threads (first pass, ECO left out), 146,568 after the first; 40.5 GB; 6,877 nets had signal wire on M8 (sign-off routing check) | `make -o tcm_top-place tcm_top-final`, `runs/14_top_route_and_select_copies.rst` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL on the first route (old RTL): 17 checks pass; slack, electrical, clocks, macros, routing, drc, lvs and record fail, and structure, crossings and exceptions were fixed and pass on a rerun of those checks | `signoff run signoff/tcm_top.toml -j 8`, `runs/15_crossing_registers_and_first_top_signoff.rst` |
| Hand-off views | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of each level | partition's written by `make tcm_part-handoff`; top's not built, since it needs the routed top | `make views`, `runs/19_handoff_views_port_hold_ir_at_ss.rst` |
| Port hold budget | cover the SoC's 100 ps skew | -100 ps on every `rq`, `ld`, `rq_ready`, `dma` and `rp` port in the SDC and the integration notes; hold at FF after the top's tree -133.6 ps (missed) | `constraints/tcm_top.sdc`, `runs/19_handoff_views_port_hold_ir_at_ss.rst` |
| Flat timing across the levels | setup and hold met | hold -127.3 ps at SS and -92.8 ps at FF on the first route; setup -417.3 ps on scan paths that functional mode now times over ten cycles | `scripts/flat_timing.sh`, `doc/checks.rst` |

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
| `make signoff` | both levels to GDS, each followed by its full `signoff run` and our own checks (scan shift, reset check, layout checks, and at the top flat timing and the combined IR drop); every check runs, and the target fails if one fails; `make -k signoff-tcm_part` is the partition's half |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at each corner, netlist, SPEF, functional SDC) in `build/views/LEVEL`; `make tcm_part-handoff` writes the partition's alone |
| `scripts/reset_x_check.sh`, `scripts/scan_shift.sh LEVEL DB [PART_DB]` | the four-state reset check and the scan shift simulation (`doc/checks.rst`) |
| `scripts/layout_checks.sh LEVEL DB` | SLVT share, clock wire length by layer, derated slack and clock path slew in both modes (`doc/layout_checks.rst`) |
| `scripts/flat_timing.sh`, `scripts/combined_ir.py PART_RUN TOP_RUN` | flat timing with clock insertion and skew, and the combined IR drop, once the top is routed (`doc/checks.rst`) |
| `make tcm_top-early-route`, `scripts/congestion_map.py REPORT W H PNG [BOX ...]` | the top's global route before the tree, and a picture of a global route's overflow |
| `IR_ODB=DB IR_TOML=FILE openroad -no_init -exit scripts/ir_sources.tcl` | the top's IR feed points, to paste into `signoff/tcm_top.toml` when the floorplan changes |

`build/` is scratch and never committed. Point it at a cache folder by hand
(`ln -s /var/cache/copperhead/build build`) to keep results across checkouts.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: pipeline, floorplan, clocking, sizes |
| `doc/interface.rst` | ports, registers, ordering rules and resets, to verify from |
| `doc/integration.rst` | what the SoC must provide: clock reference edge, resets, scan, supply feed |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `doc/models.rst` | the protocol models and what they found |
| `doc/testbench.rst` | the testbench runs |
| `doc/coverage.rst` | what the coverage check counts and what it found |
| `doc/checks.rst`, `doc/layout_checks.rst` | the project's own checks, their bad inputs and results |
| `runs/` | one record per run that decided something, with the run table |

## Known issues

The SDC holds every clock path transition to 45 ps
(`set_max_transition -clock_path`, the specification's clock slew limit).
`signoff`'s electrical check and OpenROAD's `report_check_types -max_slew`
don't judge clock pins against that limit, so it is held by our own check,
`scripts/clock_slew.tcl`, which `scripts/layout_checks.sh` runs in both
modes at SS, TT and FF on the routed database with its SPEF. On the
partition rebuilt from an empty build folder (run record *Clock slew on the
partition's tree*) no clock path pin is over the limit, so none of these
items is a miss now.

| Item | Now | Check |
|---|---|---|
| `tcm_part:electrical:slew/func/SS` | 0 of 3,135 pins over, worst 37.2 ps | `clock_slew_func` |
| `tcm_part:electrical:slew/func/TT` | 0 pins over, worst 32.7 ps | `clock_slew_func` |
| `tcm_part:electrical:slew/func/FF` | 0 pins over, worst 30.6 ps | `clock_slew_func` |
| `tcm_part:electrical:slew/shift/SS` | 0 pins over, worst 37.2 ps | `clock_slew_shift` |
| `tcm_part:electrical:slew/shift/TT` | 0 pins over, worst 32.7 ps | `clock_slew_shift` |
| `tcm_part:electrical:slew/shift/FF` | 0 pins over, worst 30.6 ps | `clock_slew_shift` |

Two weaknesses stay. On the layout before the tree's bank branches, the
figures reported at TT and FF (20 pins at both, worst 78.3 and 80.6 ps) were
higher than our check reads on a rebuild of it (20 and 12 pins, worst 75.3
and 72.9 ps), while SS agreed pin for pin. We don't know how those corners
were timed, so our TT and FF figures may read up to about 10% low. The
top's clock path slew is not checked at all, since the top is not routed
on its present tree. Its tree stage places the same bank buffers as the
partition's but has not been run with them, and it doesn't split clock
nets that are over the limit.

## Open items

Every sign-off miss stands in `signoff/pending` with its figure. The top's
size is over its planned cell count (its register count, with four request
copies). The top's clock tree (review D13) is the next work: it is about
145 ps deeper than the plan allows with placement RC, and it is balanced at SS only, so its
gated branch and its tap branches part by 78 to 133 ps at the other
corner, which the port hold budget now shows at the ports and which hold
repair can't buffer away without breaking setup. A tree balanced at both corners comes before the
top's next route. The global route on the present tree, with its extra
hold buffers, was converging far more slowly than the last one, which
ended with 375 overflow, and the flow now stops on any overflow. The top's IR share, flat
timing, hand-off views and sign-off need that route. Both levels' clock nets above the leaf level stray from
their layers near the buffers. The top's detailed route needs the machine
to itself (41.5 GB at its peak), and its full sign-off takes over three
hours, most of it in the routing check. RTL is not frozen.
