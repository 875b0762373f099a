# TESTBENCH BUILD AND RUNS

PDK_ROOT ?= /opt/pdk
BENCH_BUILD ?= build/bench
BENCH_PERIOD_NS ?= 9.09
BENCH_JOBS ?= 8
# Line depth in words: 512 for marina_trg, 256 for marina_trg_d256
BENCH_DEPTH ?= 512

BENCH_SOURCES := tb/trg_bench_if.sv model/trg_model.sv tb/trg_bench_pkg.sv tb/marina_trg_tb.sv tb/trg_backdoor.sv
BENCH_RTL ?= $(sort $(wildcard rtl/*.sv))
BENCH_KIT := $(PDK_ROOT)/sky130A/libs.ref
# Both macro models are compiled at either depth, because the simulator resolves the deposits' paths into the
# delay line's macros in both branches of its generate block before it picks one.
BENCH_MACROS := tb/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/sky130_sram_1kbyte_1rw1r_32x256_8.v
BENCH_KIT_MODELS := $(BENCH_MACROS) \
	$(BENCH_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	$(BENCH_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# The sign-off bench chains some of these runs (design.json); delay_clamp and time_wrap need deposits into the
# design, which only this build compiles in (tb/trg_backdoor.sv), and +backdoor turns them on.
BENCH_RUNS := workload ring sequencer rearm control_edge delay_align delay_offset reset_clk reset_ring reset_both \
	reset_transfer reset_outputs capture qualifier random slow_clock scan abort_read abort_write status_order busy_end \
	delay_clamp time_wrap read_repeat reset_last_access read_spacing line_wrap
BENCH_ARGS_random := +seed=7
BENCH_ARGS_slow_clock := +clock_ns=20 +seed=3
BENCH_ARGS_busy_end := +clock_ns=40 +seed=3
BENCH_ARGS_read_spacing := +clock_ns=40 +seed=3

BENCH_FLAGS := --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	-DFUNCTIONAL -DUNIT_DELAY=\#0 -DTRG_LINE_DEPTH=$(BENCH_DEPTH) --top-module marina_trg_tb

.PHONY: bench bench-build FORCE $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BUILD)/marina_trg_tb

# The depth of the last build, rewritten only when it changes, so that a build folder follows BENCH_DEPTH
$(BENCH_BUILD)/line_depth: FORCE
	@mkdir -p $(@D)
	@echo $(BENCH_DEPTH) | cmp -s - $@ || echo $(BENCH_DEPTH) > $@

$(BENCH_BUILD)/marina_trg_tb: $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_BUILD)/line_depth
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
		printf '%-18s pass  %8s cycles  %6.2f s\n' $* "$$cycles" $$seconds; \
	else \
		printf '%-18s FAIL  %8s cycles  %6.2f s  (%s)\n' $* "$$cycles" $$seconds $(BENCH_BUILD)/$*.log; \
		exit 1; \
	fi

bench: $(BENCH_BUILD)/marina_trg_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run || failed=1; \
	done; \
	exit $$failed
