# Copperhead-TCM build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD := build/flow
PLATFORM := asap7

# The platform overwrites DONT_USE_CELLS, so it is given on make's command line.
# DFFHQx4 has no scan twin. The platform's list also bars ICG, which would keep
# repair from sizing the top's clock gates. ABC can't map to an ICG anyway,
# because its output has only a state function.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

.PHONY: all test clean-flow
all: tcm_top-place

# Reference model and testbench
# Their rules live beside them and add to the test target.
-include model/model.mk
-include tb/bench.mk

# CI's checks, as the README names them
test::
	scripts/ci_test.sh

# Other bank counts: synthesis at 6 and 10 banks per partition and the
# bench's short runs there
.PHONY: banks-check
banks-check:
	scripts/banks_check.sh
	$(MAKE) --no-print-directory bench-banks

# ORFS on one level
orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
    NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS='$(DONT_USE)' \
    $(2)

results = $(BUILD)/$(1)/results/$(PLATFORM)/$(1)/base
stamps = $(BUILD)/$(1)/stamps
stage = flow/stage.sh $(stamps)/$(2) $(3) -- $(4) "dont_use=$(DONT_USE)" --

# Synthesis inputs of each level, as flow/LEVEL/config.mk reads them
part_rtl := $(addprefix rtl/,tcm_part.v tcm_crossbar.v tcm_lane_select.v tcm_bank.v tcm_defaults.vh)
synth_inputs_tcm_part := $(part_rtl)
synth_inputs_tcm_top := $(filter-out $(part_rtl),$(sort $(wildcard rtl/*.v rtl/*.vh))) \
    rtl/tcm_bank.v rtl/tcm_defaults.vh flow/synth_clock_gates.tcl
floorplan_hooks = flow/$(1)/config.mk $(filter-out %/registers.tcl %/release.tcl %/requests.tcl %/keepouts.tcl %/place_repair.tcl %/eco.tcl %/route.tcl %/layer_rc.tcl %/columns.tcl %/selects.tcl %/clock_trunk.tcl %/clock_balance.tcl %/detail_route.tcl,$(wildcard flow/$(1)/*.tcl)) flow/pins.tcl flow/scan_swap.tcl
place_hooks = flow/$(1)/config.mk flow/scan_stitch.tcl $(wildcard flow/$(1)/registers.tcl flow/$(1)/release.tcl flow/$(1)/requests.tcl flow/$(1)/keepouts.tcl \
    flow/$(1)/place_repair.tcl flow/$(1)/columns.tcl flow/$(1)/selects.tcl)
cts_hooks = flow/$(1)/config.mk flow/$(1)/late.mk flow/$(1)/cts.mk flow/pre_cts.tcl flow/post_cts.tcl \
    $(wildcard constraints/$(1)*.sdc flow/$(1)/clock_*.tcl flow/$(1)/keepouts.tcl) flow/grade.tcl
route_hooks = flow/$(1)/route.mk $(wildcard flow/$(1)/route.tcl flow/$(1)/detail_route.tcl flow/$(1)/layer_rc.tcl)

# Stages of a level
# Synthesis keys on the RTL and constraints, and the floorplan on the netlist
# that yosys wrote, so a change elsewhere in rtl/ that leaves the netlist alone
# stops there. Synthesis writes the constraints out in full (1_synth.sdc), and
# placement reads that copy, so a change that only the later stages read
# restarts the flow at the clock tree.
define level_stages
.PHONY: $(1)-synth $(1)-synth-run $(1)-eco-run $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-check $(1)-timing $(1)-early-route

# Scan flops replace the plain ones right after synthesis. The floorplan
# takes the partition's LEF from 1_synth.odb, not from the views, so the top's
# synthesis keys on the views too, and the floorplan on 1_synth.odb.
$(1)-synth: $(2)
	@$(call stage,$(1),synth,$(call results,$(1))/1_synth.odb,$(synth_inputs_$(1)) $(wildcard constraints/$(1)*.sdc) flow/grade.tcl flow/scan_swap.tcl flow/$(1)/config.mk $(3)) \
	    $(MAKE) --no-print-directory $(1)-synth-run

$(1)-synth-run:
	$(call orfs,$(1),do-yosys-canonicalize do-yosys do-1_synth)
	$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scan_swap.tcl)

$(1)-floorplan: $(1)-synth
	@$(call stage,$(1),floorplan,$(call results,$(1))/2_floorplan.odb,$(call results,$(1))/1_2_yosys.v $(call results,$(1))/1_synth.odb $(call results,$(1))/1_synth.sdc $(call floorplan_hooks,$(1)) $(3)) \
	    $(call orfs,$(1),do-floorplan)

$(1)-place: $(1)-floorplan
	@$(call stage,$(1),place,$(call results,$(1))/3_place.odb,$(stamps)/floorplan $(call place_hooks,$(1))) \
	    $(call orfs,$(1),do-place)

$(1)-cts: $(1)-place
	@$(call stage,$(1),cts,$(call results,$(1))/4_cts.odb,$(stamps)/place $(call cts_hooks,$(1))) \
	    $(call orfs,$(1),do-cts)

$(1)-route: $(1)-cts
	@$(call stage,$(1),route,$(call results,$(1))/5_route.odb,$(stamps)/cts $(call route_hooks,$(1))) \
	    $(call orfs,$(1),do-route)

$(1)-check: $(1)-place
	$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_ODB=$(CURDIR)/$(call results,$(1))/3_place.odb)

$(1)-timing: $(1)-place
	$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl TCM_STAGE=3_place)

# Global route of the placed level, for its congestion before the tree is built
$(1)-early-route: $(1)-place
	$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/early_route.tcl)

# The route ECO rewrites 5_route.odb from the router's filled database, with
# the parasitics that extract.tcl writes in a session of its own, and
# eco_swap.tcl then swaps cells of paths still short to SLVT.
$(1)-eco: $(1)-route
	@$(call stage,$(1),eco,$(call results,$(1))/5_route.odb,$(stamps)/route flow/extract.tcl flow/eco_route.tcl flow/eco_swap.tcl $(wildcard flow/$(1)/eco.tcl)) \
	    $(MAKE) --no-print-directory $(1)-eco-run

# The detailed router can stop on a pin of an untouched net that it finds no
# access point for (DRT-1231). The ECO then runs again with that pin's net
# rerouted too, up to three times.
$(1)-eco-run:
	$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract)
	rm -f $(call results,$(1))/5_eco_pins.txt
	for attempt in 1 2 3; do \
	    if $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco); then \
	        break; \
	    fi; \
	    pin=$$$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	        $(BUILD)/$(1)/logs/$(PLATFORM)/$(1)/base/5_5_eco.log | tail -1); \
	    if [ -z "$$$$pin" ] || [ $$$$attempt -eq 3 ]; then \
	        exit 1; \
	    fi; \
	    echo "$$$$pin" >> $(call results,$(1))/5_eco_pins.txt; \
	done
	$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_6_extract TCM_EXTRACT_STAGE=5_route)
	$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_7_swap)

$(1)-final: $(1)-eco
	@$(call stage,$(1),final,$(call results,$(1))/6_final.gds,$(stamps)/eco $(call route_hooks,$(1)) $(4)) \
	    $(call orfs,$(1),do-finish do-gds)
endef

# Partition abstract
# Read by the top as a macro. PART_VIEW_STAGE picks the partition's database
# it comes from: 6_final is the routed partition with its extracted
# parasitics, and 3_place lets CI synthesize the top without routing the
# partition. A placement view has no clock tree, and the top's tree stage
# stops on it.
PART_VIEW_STAGE ?= 6_final
part_view_step = $(if $(filter 3_place,$(PART_VIEW_STAGE)),place,final)
part_abstract := $(BUILD)/tcm_part/abstract
part_views := $(part_abstract)/tcm_part.lef $(addprefix $(part_abstract)/tcm_part_,slow.lib typical.lib fast.lib)

# One view of a level in a session of its own (flow/views.tcl): a Liberty
# corner, with the LEF at the slow one, or the SDC
level_view = $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/views.tcl TCM_VIEW_OUT=$(CURDIR)/$(2) \
    TCM_VIEW_SOURCE=$(3) TCM_VIEW_CORNER=$(4) RUN_LOG_NAME_STEM=7_view_$(4))

.PHONY: tcm_part-abstract tcm_part-views
tcm_part-abstract: tcm_part-$(part_view_step)
	@$(call stage,tcm_part,abstract,$(part_abstract)/tcm_part_fast.lib,$(BUILD)/tcm_part/stamps/$(part_view_step) flow/views.tcl constraints/tcm_part.sdc constraints/tcm_part_func.sdc flow/grade.tcl) \
	    $(MAKE) --no-print-directory tcm_part-views

tcm_part-views:
	mkdir -p $(part_abstract)
	$(call level_view,tcm_part,$(part_abstract),$(PART_VIEW_STAGE),slow)
	$(call level_view,tcm_part,$(part_abstract),$(PART_VIEW_STAGE),typical)
	$(call level_view,tcm_part,$(part_abstract),$(PART_VIEW_STAGE),fast)

# Hand-off views of a routed level in build/views/LEVEL: GDS, LEF, Liberty at
# each corner, netlist, SPEF and the functional SDC
define level_handoff
.PHONY: $(1)-handoff $(1)-handoff-run
$(1)-handoff: $(1)-final
	@$(call stage,$(1),handoff,build/views/$(1)/$(1).sdc,$(stamps)/final flow/views.tcl $(wildcard constraints/$(1)*.sdc) flow/grade.tcl) \
	    $(MAKE) --no-print-directory $(1)-handoff-run

$(1)-handoff-run:
	mkdir -p build/views/$(1)
	cp $(call results,$(1))/6_final.gds build/views/$(1)/$(1).gds
	cp $(call results,$(1))/6_final.v build/views/$(1)/$(1).v
	cp $(call results,$(1))/6_final.spef build/views/$(1)/$(1).spef
	$(call level_view,$(1),build/views/$(1),6_final,slow)
	$(call level_view,$(1),build/views/$(1),6_final,typical)
	$(call level_view,$(1),build/views/$(1),6_final,fast)
	$(call level_view,$(1),build/views/$(1),6_final,sdc)
endef

$(eval $(call level_stages,tcm_part,,))
$(eval $(call level_stages,tcm_top,tcm_part-abstract,$(part_views),$(call results,tcm_part)/6_final.gds))
$(eval $(call level_handoff,tcm_part))
$(eval $(call level_handoff,tcm_top))

.PHONY: views
views: tcm_part-handoff tcm_top-handoff

# Checks in CI
# The partition through global placement with its floorplan check and timing,
# and the top's netlist for its early sign-off.
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory tcm_part-check tcm_part-timing tcm_top-synth PART_VIEW_STAGE=3_place

# Sign-off of both levels from their GDS
# Each level's flow, its full signoff run and the project's own checks of it:
# scan shift, the four-state reset check, layout checks, and at the top flat
# timing and the combined IR drop. Every check runs even when another one
# fails (make -k), and the target fails when any of them does. Each signoff
# run gets its own folder, since signoff empties the folder it writes.
part_db := $(call results,tcm_part)/6_final.odb
top_db := $(call results,tcm_top)/6_final.odb

.PHONY: signoff signoff-tcm_part signoff-tcm_top
signoff:
	$(MAKE) --no-print-directory -k signoff-tcm_part; part=$$?; \
	$(MAKE) --no-print-directory -k signoff-tcm_top; top=$$?; \
	[ $$part -eq 0 ] && [ $$top -eq 0 ]

signoff-tcm_part: run-tcm_part scan-tcm_part layout-tcm_part reset-x
signoff-tcm_top: run-tcm_top scan-tcm_top layout-tcm_top flat-timing combined-ir

.PHONY: run-tcm_part run-tcm_top scan-tcm_part scan-tcm_top layout-tcm_part layout-tcm_top reset-x flat-timing combined-ir
run-tcm_part: tcm_part-final
	signoff run signoff/tcm_part.toml -j $(NUM_CORES) --out build/signoff/tcm_part

scan-tcm_part: tcm_part-final
	scripts/scan_shift.sh tcm_part $(part_db)

layout-tcm_part: tcm_part-final
	scripts/layout_checks.sh tcm_part $(part_db)

reset-x:
	scripts/reset_x_check.sh

run-tcm_top: tcm_top-final
	signoff run signoff/tcm_top.toml -j $(NUM_CORES) --out build/signoff/tcm_top

scan-tcm_top: tcm_top-final
	scripts/scan_shift.sh tcm_top $(top_db) $(part_db)

layout-tcm_top: tcm_top-final
	scripts/layout_checks.sh tcm_top $(top_db)

flat-timing: tcm_top-final
	scripts/flat_timing.sh

# The drops of both levels' sign-off runs add up.
combined-ir: run-tcm_part run-tcm_top
	scripts/combined_ir.py build/signoff/tcm_part build/signoff/tcm_top

clean-flow:
	rm -rf $(BUILD)/tcm_part $(BUILD)/tcm_top
