# Testbench builds and runs, included by the top Makefile or used with make -f tb/bench.mk

BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 0.9434
VERILATOR ?= verilator
BENCH_JOBS ?= 4

BENCH_RTL := $(filter-out rtl/tcm_defaults.vh,$(wildcard rtl/*.v))
BENCH_SOURCES := tb/fakeram7_256x34.v tb/tcm_model.sv tb/tcm_tb.sv
BENCH_FLAGS := --binary --timing -j $(BENCH_JOBS) -Irtl -Itb --top-module tcm_tb \
	--timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style

BENCH_RUNS := \
	"+test=workload" \
	"+test=random +seed=1" \
	"+test=random +seed=2" \
	"+test=gather" \
	"+test=dma" \
	"+test=registers" \
	"+test=reset_core" \
	"+test=reset_rp" \
	"+test=reset_cold"

BENCH_SHORT_RUNS := \
	"+test=workload +short" \
	"+test=random +seed=1 +short" \
	"+test=gather +short" \
	"+test=dma +short" \
	"+test=registers +short" \
	"+test=reset_core +short" \
	"+test=reset_rp +short" \
	"+test=reset_cold +short"

# build_bench DIRECTORY, EXTRA_FLAGS
define build_bench
	mkdir -p $(1)
	$(VERILATOR) $(BENCH_FLAGS) $(2) --Mdir $(1) -o tcm_tb $(BENCH_RTL) $(BENCH_SOURCES) > $(1)/build.log 2>&1 \
		|| (tail -40 $(1)/build.log; exit 1)
endef

# run_bench DIRECTORY, RUNS: every run of one build, setting failed when one
# fails. Lines starting with "- " are Verilator's own report after $finish.
define run_bench
	for run in $(2); do \
		name=$$(echo $$run | sed 's/+//g; s/ /,/g'); \
		start=$$(date +%s.%N); \
		$(1)/tcm_tb $$run +verilator+rand+reset+2 +period_ns=$(BENCH_PERIOD_NS) > $(1)/$$name.log 2>&1; \
		end=$$(date +%s.%N); \
		result=$$(grep -v '^- ' $(1)/$$name.log | tail -n 1); \
		printf '%-36s %6.1f s  %s\n' "$(notdir $(1)) $$name" $$(awk "BEGIN { print $$end - $$start }") "$$result"; \
		grep '^FIGURE' $(1)/$$name.log | sed 's/^/    /'; \
		if [ "$$result" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(1)/$$name.log; then \
			grep -m 3 'BENCH FAIL' $(1)/$$name.log | sed 's/^/    /'; failed=1; fi; \
	done
endef

.PHONY: bench bench-banks

bench:
	$(call build_bench,$(BENCH_DIR)/banks8,)
	@failed=0; $(call run_bench,$(BENCH_DIR)/banks8,$(BENCH_RUNS)); exit $$failed

bench-banks:
	$(call build_bench,$(BENCH_DIR)/banks6,+define+TCM_BANKS_PER_PART=6)
	$(call build_bench,$(BENCH_DIR)/banks10,+define+TCM_BANKS_PER_PART=10)
	@failed=0; \
	$(call run_bench,$(BENCH_DIR)/banks6,$(BENCH_SHORT_RUNS)); \
	$(call run_bench,$(BENCH_DIR)/banks10,$(BENCH_SHORT_RUNS)); \
	exit $$failed
