# TESTBENCH BUILD AND RUNS

PDK_ROOT ?= /opt/pdk
BENCH_BUILD ?= build/bench
BENCH_PERIOD_NS ?= 9.09
BENCH_JOBS ?= 8

BENCH_SOURCES := tb/trg_bench_if.sv model/trg_model.sv tb/trg_bench_pkg.sv tb/marina_trg_tb.sv tb/trg_backdoor.sv
BENCH_RTL ?= $(sort $(wildcard rtl/*.sv))
BENCH_KIT := $(PDK_ROOT)/sky130A/libs.ref
BENCH_KIT_MODELS := tb/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	$(BENCH_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	$(BENCH_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# The sign-off bench chains some of these runs (design.json); delay_clamp and time_wrap need deposits into the
# design, which only this build compiles in (tb/trg_backdoor.sv), and +backdoor turns them on.
BENCH_RUNS := workload ring sequencer delay_align delay_offset reset_clk reset_ring reset_both capture qualifier random \
	slow_clock scan abort_read busy_end delay_clamp time_wrap
BENCH_ARGS_random := +seed=7
BENCH_ARGS_slow_clock := +clock_ns=20 +seed=3
BENCH_ARGS_busy_end := +clock_ns=40 +seed=3

BENCH_FLAGS := --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	-DFUNCTIONAL -DUNIT_DELAY=\#0 --top-module marina_trg_tb

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BUILD)/marina_trg_tb

$(BENCH_BUILD)/marina_trg_tb: $(BENCH_SOURCES) $(BENCH_RTL)
	@mkdir -p $(BENCH_BUILD)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_BUILD)/obj -o ../marina_trg_tb \
		$(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_KIT_MODELS) > $(BENCH_BUILD)/build.log 2>&1 \
		|| { tail -n 30 $(BENCH_BUILD)/build.log; exit 1; }

# A run passes when its own last line is BENCH PASS; the simulator's closing report lines start with "- ".
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BUILD)/marina_trg_tb
	@start=$$(date +%s.%N); \
	$(BENCH_BUILD)/marina_trg_tb +test=$* $(BENCH_ARGS_$*) +backdoor +period_ns=$(BENCH_PERIOD_NS) \
		> $(BENCH_BUILD)/$*.log 2>&1; \
	code=$$?; \
	seconds=$$(awk -v end=$$(date +%s.%N) -v start=$$start 'BEGIN { print end - start }'); \
	last=$$(grep -v '^- ' $(BENCH_BUILD)/$*.log | tail -n 1); \
	cycles=$$(sed -n 's/^FIGURE cycles //p' $(BENCH_BUILD)/$*.log); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_BUILD)/$*.log; then \
		printf '%-14s pass  %8s cycles  %6.2f s\n' $* "$$cycles" $$seconds; \
	else \
		printf '%-14s FAIL  %8s cycles  %6.2f s  (%s)\n' $* "$$cycles" $$seconds $(BENCH_BUILD)/$*.log; \
		exit 1; \
	fi

bench: $(BENCH_BUILD)/marina_trg_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run || failed=1; \
	done; \
	exit $$failed
