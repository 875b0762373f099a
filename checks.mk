# OWN CHECKS
# The checks judge the databases that the flow has left in the build folder and build no stage themselves
CHECKS := $(BUILD)/checks
# Each top other than marina_trg keeps the records of its own checks in a folder of its name
top_checks = $(CHECKS)$(if $(filter-out marina_trg,$(1)),/$(1))
PYTHON ?= python3
CHECK_TIME_LIMIT ?= 600
# Sign-off's folder of a level: $(2)/LEVEL, where make signoff leaves it under BUILD/signoff, unless SIGNOFF_RUNS
# gives the level a folder of its own (LEVEL=FOLDER), such as a run of some groups alone. $(1) level, $(2) the
# report's folder of runs.
SIGNOFF_RUNS ?=
signoff_run = $(or $(patsubst $(1)=%,%,$(filter $(1)=%,$(SIGNOFF_RUNS))),$(2)/$(1))
PLACED_STAGE ?= 5_place
CLOCK_TREE_STAGE ?= 6_cts
ROUTED_STAGES ?= 8_route 9_final

.PHONY: checks check-floorplan check-floorplan-case check-scan check-scan-case check-reset check-clocks check-flat check-hold-buffers pending-rows-case pending-rows-analysis-case
.PHONY: check-gatesim check-gatesim-case path-classes check-levels check-parasitics check-flat-timing flat-report flat-report-case level-slack level-slack-case hold-classes sram-pin-slew power-current power-current-case
.PHONY: power-area power-area-case check-bench-lists check-bench-lists-case check-bench-lists-derivative-case wire-estimate wire-estimate-case
.PHONY: macro-pin-sides macro-pin-sides-case bus-repeaters bus-repeaters-case
.PHONY: tree-layers tree-layers-case tree-rows-case tree-blockage-case tree-coupling tree-coupling-case tree-coupling-page

# Every check runs, also after one has failed
checks:
	@status=0; \
	for targets in check-floorplan check-scan check-reset "check-clocks check-flat" check-hold-buffers power-current check-gatesim check-bench-lists \
		tree-layers "tree-coupling tree-coupling-case" bus-repeaters "wire-current wire-current-case" \
		"glitch glitch-case" "crosstalk crosstalk-case" pending-rows-analysis-case; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $$targets || status=1; \
	done; \
	exit $$status

# FLOORPLAN
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --routed-stages "$(ROUTED_STAGES)" \
		$(foreach level,$(LEVELS),$(level):placed:$(BUILD)/$(level)/$(PLACED_STAGE).def)

# The check must fail on a copy of the derivative's settings that gives its 1 KB macro the 2 KB macro's pin sides
# and lowers its bank until the die's middle falls in a row gap
FLOORPLAN_CASE := tests/cases/floorplan_d256_settings.sed
FLOORPLAN_SCRATCH := $(CHECKS)/floorplan_case
check-floorplan-case:
	@rm -rf $(FLOORPLAN_SCRATCH)
	@mkdir -p $(FLOORPLAN_SCRATCH)
	@cp -r flow tools $(FLOORPLAN_SCRATCH)/
	@sed -i -f $(FLOORPLAN_CASE) $(FLOORPLAN_SCRATCH)/flow/marina_trg_d256.tcl
	@if cmp -s flow/marina_trg_d256.tcl $(FLOORPLAN_SCRATCH)/flow/marina_trg_d256.tcl; then \
		echo "check-floorplan-case: FAIL, the case changed nothing in the settings"; exit 1; fi
	@$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --flow-root $(FLOORPLAN_SCRATCH) \
		marina_trg_d256:placed:$(BUILD)/marina_trg_d256/$(PLACED_STAGE).def > $(FLOORPLAN_SCRATCH)/check.log; \
	status=$$?; \
	grep '^FAIL' $(FLOORPLAN_SCRATCH)/check.log | sed 's/^/$@, from the check: /'; \
	if [ $$status -eq 1 ] && grep -q '^FAIL marina_trg_d256 SRAM pin sides: .*/clk0 on west, not north' \
			$(FLOORPLAN_SCRATCH)/check.log && grep -q '^FAIL marina_trg_d256 bank rows: ' $(FLOORPLAN_SCRATCH)/check.log; then \
		echo "check-floorplan-case: PASS, the check failed on the 1 KB macro's pin sides and the bank rows"; \
	else \
		echo "check-floorplan-case: FAIL, the check ended with $$status"; \
		exit 1; \
	fi

# LATEST DATABASE OF EACH LEVEL
# Its netlist, and for timing its parasitics: extracted once routed, the placement estimate before
check-levels:
	LAYOUT="$(LAYOUT)" $(PYTHON) scripts/prepare_levels.py --build $(BUILD) --out $(CHECKS)/level --levels $(LEVELS) \
		--routed-stages "$(ROUTED_STAGES)" --clock-tree-stage $(CLOCK_TREE_STAGE) --time-limit $(CHECK_TIME_LIMIT)

# A routed level is extracted as sign-off extracts it (tools/README.rst), each top with its own delay-line macro
LEVEL_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
check-parasitics:
	LAYOUT="$(LAYOUT)" EXTRACTOR="$(OPENROAD) -no_splash -exit" $(PYTHON) scripts/prepare_levels.py --build $(BUILD) \
		--out $(CHECKS)/level --levels $(LEVELS) --parasitics --routed-stages "$(ROUTED_STAGES)" \
		--clock-tree-stage $(CLOCK_TREE_STAGE) --time-limit $(CHECK_TIME_LIMIT) \
		--rules max=$(call rc_rules,ss_100C_1v60) --rules min=$(call rc_rules,ff_n40C_1v95) --lefs trg_group="$(LEVEL_LEFS)" \
		$(foreach top,$(TOPS),--lefs $(top)="$(LEVEL_LEFS) $(filter %.lef,$(call kit_views,$(sram_$(top))) $(GROUP_VIEWS))" \
			--macro-libs $(top)=$(BUILD)/kit/$(sram_$(top)).lib)

# SCAN
# A shift through every chain of the partition alone and of each top with its four partitions. SCAN_NETLISTS can
# put other netlists in place of the recorded ones (--trg_group-netlist FILE, --marina_trg-netlist FILE and so on).
SCAN_NETLISTS ?=

check-scan: check-levels
	$(PYTHON) scripts/check_scan.py prepare --build $(BUILD) --out $(CHECKS)/scan --levels $(CHECKS)/level/levels.json \
		--tops $(TOPS) $(SCAN_NETLISTS)
	@for level in $(LEVELS); do \
		echo "simulating the scan chains of $$level"; \
		timeout $(CHECK_TIME_LIMIT) $(call SIMULATE_4STATE,$(CHECKS)/scan/$$level.f,scan_shift_tb) \
			> $(CHECKS)/scan/$$level.log 2>&1; \
		echo $$? > $(CHECKS)/scan/$$level.status; \
	done
	$(PYTHON) scripts/check_scan.py judge --out $(CHECKS)/scan

# The check must fail on each kind of broken chain of the partition: a copy of its chain record with a flip-flop
# left out of chain 5, its netlist with a flip-flop of chain 3 bypassed, and with the lockup latch of chain 3 left out
SCAN_CASE := $(CHECKS)/scan_case
SCAN_CASE_NETLIST = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(CHECKS)/level/levels.json"))["trg_group"]["netlist"])')
check-scan-case: check-levels
	@rm -rf $(SCAN_CASE)
	@mkdir -p $(SCAN_CASE)/netlists
	@$(PYTHON) tests/cases/scan_faults.py $(SCAN_CASE_NETLIST) $(SCAN_CASE)/netlists
	@cp $(SCAN_CASE_NETLIST) $(SCAN_CASE)/netlists/intact.v
	@awk '/^chain 5 /{cut=1; print; next} cut && /^  /{cut=0; next} {print}' $(BUILD)/trg_group/scan_chains.txt \
		> $(SCAN_CASE)/record.txt
	@if cmp -s $(BUILD)/trg_group/scan_chains.txt $(SCAN_CASE)/record.txt; then \
		echo "check-scan-case: FAIL, the record copy lost no flip-flop"; exit 1; fi
	@status=0; \
	for fault in record:intact bypass:bypass no_latch:no_latch; do \
		name=$${fault%%:*}; netlist=$(SCAN_CASE)/netlists/$${fault#*:}.v; out=$(SCAN_CASE)/$$name; \
		record=$$( [ $$name = record ] && echo --chain-record trg_group=$(SCAN_CASE)/record.txt ); \
		$(PYTHON) scripts/check_scan.py prepare --build $(BUILD) --out $$out --tops --trg_group-netlist $$netlist $$record \
			> $(SCAN_CASE)/$$name.log 2>&1 && \
		{ timeout $(CHECK_TIME_LIMIT) $(call SIMULATE_4STATE,$$out/trg_group.f,scan_shift_tb) > $$out/trg_group.log 2>&1; \
		  echo $$? > $$out/trg_group.status; \
		  $(PYTHON) scripts/check_scan.py judge --out $$out >> $(SCAN_CASE)/$$name.log 2>&1; }; \
		case $$name in \
			record) expected='^FAIL trg_group chain 5 order: .*differs from the flow.s record' ;; \
			bypass) expected='^FAIL trg_group flip-flops off the chains: .* and 1 others' ;; \
			no_latch) expected='^FAIL trg_group chain 3 exit latches: 1 exits without a lockup latch' ;; \
		esac; \
		if grep -q "$$expected" $(SCAN_CASE)/$$name.log && grep -q '^check-scan: FAIL' $(SCAN_CASE)/$$name.log; then \
			echo "check-scan-case $$name: PASS, $$(grep -m1 "$$expected" $(SCAN_CASE)/$$name.log | cut -c1-150)"; \
		else \
			echo "check-scan-case $$name: FAIL, the check did not fail as expected, log in $(SCAN_CASE)/$$name.log"; status=1; \
		fi; \
	done; \
	exit $$status

# RESET
# Four-state simulation of each synthesized top with its partitions, from an unknown state through both resets, with
# the kit's model of the top's own SRAM
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_verilog = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(sram_$(1)).v
RESET_TOPS ?= $(TOPS)
RESET_NETLISTS ?= $(BUILD)/trg_group/1_synth.v $(BUILD)/marina_trg/1_synth.v
reset_netlists = $(if $(filter marina_trg,$(1)),$(RESET_NETLISTS),$(BUILD)/trg_group/1_synth.v $(BUILD)/$(1)/1_synth.v)

# The simulation of one top: $(1) top, $(2) its folder
define reset_run
mkdir -p $(2); \
printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	$(call sram_verilog,$(1)) $(call reset_netlists,$(1)) tests/reset_xcheck_tb.sv > $(2)/files.f; \
echo "simulating $(call reset_netlists,$(1))"; \
timeout $(CHECK_TIME_LIMIT) $(call SIMULATE_4STATE,$(2)/files.f,reset_xcheck_tb) > $(2)/sim.log 2>&1; \
code=$$?; \
grep -E '^(first unknown|reset released|[a-z_]+ +unknown in|ring_out carried|the frame|reset check)' $(2)/sim.log \
	| sed 's/^/$(1) /'; \
if [ $$code -ne 0 ] || ! grep -q '^reset check: PASS' $(2)/sim.log; then \
	echo "check-reset $(1): FAIL, simulation ended with $$code, log in $(2)/sim.log"; \
	status=1; \
else \
	echo "check-reset $(1): PASS"; \
fi;
endef

check-reset:
	@status=0; \
	$(foreach top,$(RESET_TOPS),$(call reset_run,$(top),$(call top_checks,$(top))/reset)) \
	exit $$status

# CLOCKS AND FLAT TIMING
# One session for each top, mode and corner times the top with the partition's netlist under each instance, the slow
# corner with maximum wires and the fast corner with minimum ones. Each top other than marina_trg keeps its records
# in a folder of its own name.
FLAT_RUNS := func_ss_100C_1v60 func_ff_n40C_1v95 shift_ss_100C_1v60 shift_ff_n40C_1v95
FLAT_TOPS ?= $(TOPS)
FLAT_DATA ?= $(CHECKS)/flat
FLAT_GROUP_NETLIST ?= $(CHECKS)/level/trg_group.v
FLAT_TOP_NETLIST ?= $(CHECKS)/level/marina_trg.v
FLAT_CONSTRAINTS ?= constraints
flat_data = $(if $(filter marina_trg,$(1)),$(FLAT_DATA),$(CHECKS)/$(1)/flat)
flat_top_netlist = $(if $(filter marina_trg,$(1)),$(FLAT_TOP_NETLIST),$(CHECKS)/level/$(1).v)

# The sessions of one top: $(1) top
define flat_sessions
mkdir -p $(call flat_data,$(1)); \
rm -f $(call flat_data,$(1))/*.txt; \
for run in $(FLAT_RUNS); do \
	mode=$${run%%_*}; \
	corner=$${run#*_}; \
	case $$corner in ss*) bound=max;; *) bound=min;; esac; \
	echo "timing $(1) in $$mode at $$corner"; \
	LEVEL=$(1) MODE=$$mode CORNER=$$corner THREADS=$(THREADS) BUILD_ROOT=$(BUILD) DATA=$(call flat_data,$(1))/$$run.txt \
	CLASS_DATA=$(call flat_data,$(1))/$$run.classes.txt SRAM_LIB=$(BUILD)/kit/$(sram_$(1)).lib \
	CONSTRAINTS=$(FLAT_CONSTRAINTS) GROUP_NETLIST=$(FLAT_GROUP_NETLIST) TOP_NETLIST=$(call flat_top_netlist,$(1)) \
	GROUP_SPEF=$(CHECKS)/level/trg_group_$$bound.spef TOP_SPEF=$(CHECKS)/level/$(1)_$$bound.spef \
	timeout $(CHECK_TIME_LIMIT) $(LAYOUT) scripts/flat_timing.tcl > $(call flat_data,$(1))/$$run.log 2>&1 \
		|| echo "the session ended with $$?, log in $(call flat_data,$(1))/$$run.log"; \
done;
endef

check-flat-timing: check-parasitics
	@$(foreach top,$(FLAT_TOPS),$(call flat_sessions,$(top)))

check-clocks: check-flat-timing
	@status=0; \
	$(foreach top,$(FLAT_TOPS),$(PYTHON) scripts/check_clocks.py --top $(top) --data $(call flat_data,$(top)) \
		--levels $(CHECKS)/level/levels.json --constraints $(FLAT_CONSTRAINTS) || status=1;) \
	exit $$status

check-flat: check-flat-timing
	@status=0; \
	$(foreach top,$(FLAT_TOPS),$(PYTHON) scripts/check_flat.py --top $(top) --data $(call flat_data,$(top)) \
		--levels $(CHECKS)/level/levels.json || status=1;) \
	exit $$status

# FLAT TIMING REPORT
# Endpoints and worst slack by class of path, the ten worst paths of each class and the tap spread, for each top,
# mode and corner from the same sessions. The excerpts for the run records and the budgets carry REPORT_RUN as the
# run's name. Each top other than marina_trg has excerpts of its own, named by the end of its name (the derivative's
# runs/flat_timing_d256.rst and doc/budgets_flat_d256.inc).
FLAT_REPORT := $(CHECKS)/flat_report
FLAT_RST ?= runs/flat_timing.rst
FLAT_BUDGET_RST ?= doc/budgets_flat.inc
REPORT_RUN ?= the current build
top_suffix = $(patsubst marina_trg_%,%,$(1))
flat_report_folder = $(if $(filter marina_trg,$(1)),$(FLAT_REPORT),$(CHECKS)/$(1)/flat_report)
flat_rst = $(if $(filter marina_trg,$(1)),$(FLAT_RST),runs/flat_timing_$(call top_suffix,$(1)).rst)
flat_budget_rst = $(if $(filter marina_trg,$(1)),$(FLAT_BUDGET_RST),doc/budgets_flat_$(call top_suffix,$(1)).inc)

flat-report: check-flat-timing
	@status=0; \
	$(foreach top,$(FLAT_TOPS),$(PYTHON) scripts/flat_report.py --top $(top) --data $(call flat_data,$(top)) \
		--levels $(CHECKS)/level/levels.json --out $(call flat_report_folder,$(top)) --rst $(call flat_rst,$(top)) \
		--budget-rst $(call flat_budget_rst,$(top)) --run "$(REPORT_RUN)" || status=1;) \
	exit $$status

# The report must fail on a copy of the sessions' records whose classes stop halfway through the last session
FLAT_REPORT_CASE := tests/cases/flat_report_truncated.sed
flat-report-case: check-flat-timing
	@rm -rf $(FLAT_REPORT)/case
	@mkdir -p $(FLAT_REPORT)/case/data
	@cp $(FLAT_DATA)/*.txt $(FLAT_REPORT)/case/data/
	@sed -i -f $(FLAT_REPORT_CASE) $(FLAT_REPORT)/case/data/shift_ff_n40C_1v95.classes.txt
	@$(PYTHON) scripts/flat_report.py --data $(FLAT_REPORT)/case/data --levels $(CHECKS)/level/levels.json \
		--out $(FLAT_REPORT)/case --rst $(FLAT_REPORT)/case/flat_timing.rst \
		--budget-rst $(FLAT_REPORT)/case/budgets_flat.inc > $(FLAT_REPORT)/case/report.log; \
	status=$$?; \
	cat $(FLAT_REPORT)/case/report.log | sed 's/^/$@, from the check: /'; \
	if [ $$status -eq 1 ] && grep -q '^FAIL flat-report marina_trg: cannot report: .*shift_ff_n40C_1v95.classes.txt ends early' \
			$(FLAT_REPORT)/case/report.log && [ ! -e $(FLAT_REPORT)/case/flat_timing.rst ]; then \
		echo "flat-report-case: PASS, the report failed on the truncated record"; \
	else \
		echo "flat-report-case: FAIL, the report ended with $$status"; \
		exit 1; \
	fi

# LEVEL SLACK
# Each level alone in each mode and corner, each top with the partition's timing views and its own delay-line macro,
# the slow corner with maximum wires and the fast one with minimum ones. The worst slack at flip-flops, SRAM pins and
# output ports is judged apart from the lockup latches, which borrow time and end at exactly zero slack. The
# partition's slack at each group of its pins goes to the budgets. Each top other than marina_trg has an excerpt of
# its own beside LEVEL_RST (the derivative's runs/level_slack_d256.rst).
LEVEL_SLACK := $(CHECKS)/level_slack
LEVEL_CONSTRAINTS ?= constraints
LEVEL_RST ?= runs/level_slack.rst
LEVEL_BUDGET_RST ?= doc/budgets_partition.inc
level_rst = $(dir $(LEVEL_RST))level_slack_$(call top_suffix,$(1)).rst

# The sessions of one level: $(1) level
define level_sessions
for run in $(FLAT_RUNS); do \
	mode=$${run%%_*}; \
	corner=$${run#*_}; \
	case $$corner in ss*) bound=max;; *) bound=min;; esac; \
	echo "timing $(1) in $$mode at $$corner"; \
	LEVEL=$(1) MODE=$$mode CORNER=$$corner THREADS=$(THREADS) BUILD_ROOT=$(BUILD) \
	DATA=$(LEVEL_SLACK)/$(1)_$$run.txt NETLIST=$(CHECKS)/level/$(1).v \
	SPEF=$(CHECKS)/level/$(1)_$$bound.spef GROUP_LIB=$(BUILD)/trg_group/trg_group_$$corner.lib \
	$(if $(sram_$(1)),SRAM_LIB=$(BUILD)/kit/$(sram_$(1)).lib) CONSTRAINTS=$(LEVEL_CONSTRAINTS) \
	timeout $(CHECK_TIME_LIMIT) $(LAYOUT) scripts/level_timing.tcl > $(LEVEL_SLACK)/$(1)_$$run.log 2>&1 \
		|| echo "the session ended with $$?, log in $(LEVEL_SLACK)/$(1)_$$run.log"; \
done;
endef

level-slack: check-parasitics
	@mkdir -p $(LEVEL_SLACK)
	@rm -f $(LEVEL_SLACK)/*.txt
	@$(foreach level,$(LEVELS),$(call level_sessions,$(level)))
	$(PYTHON) scripts/level_slack.py --data $(LEVEL_SLACK) --levels $(CHECKS)/level/levels.json \
		$(addprefix --level ,$(LEVELS)) --table $(LEVEL_SLACK)/level_slack.txt --rst $(LEVEL_RST) \
		$(foreach top,$(filter-out marina_trg,$(TOPS)),--own-rst $(top)=$(call level_rst,$(top))) \
		--budget-rst $(LEVEL_BUDGET_RST) --run "$(REPORT_RUN)"

# The check must fail on the partition's functional constraints with 1.0 ns of setup uncertainty, and on the
# derivative's with 1.5 ns
LEVEL_SLACK_CASE := tests/cases/level_slack_uncertainty.sed
LEVEL_SLACK_DERIVATIVE_CASE := tests/cases/level_slack_uncertainty_d256.sed
level-slack-case: check-parasitics
	@rm -rf $(LEVEL_SLACK)/case
	@mkdir -p $(LEVEL_SLACK)/case/constraints
	@cp $(LEVEL_CONSTRAINTS)/*.sdc $(LEVEL_SLACK)/case/constraints/
	@sed -i -f $(LEVEL_SLACK_CASE) $(LEVEL_SLACK)/case/constraints/trg_group_func.sdc
	@sed -i -f $(LEVEL_SLACK_DERIVATIVE_CASE) $(LEVEL_SLACK)/case/constraints/marina_trg_d256_func.sdc
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) level-slack LEVEL_SLACK=$(LEVEL_SLACK)/case \
		LEVEL_CONSTRAINTS=$(LEVEL_SLACK)/case/constraints LEVEL_RST=$(LEVEL_SLACK)/case/level_slack.rst \
		LEVEL_BUDGET_RST=$(LEVEL_SLACK)/case/budgets_partition.inc \
		> $(LEVEL_SLACK)/case/check.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|level-slack)' $(LEVEL_SLACK)/case/check.log | sed 's/^/$@, from the check: /'; \
	if [ $$status -ne 0 ] && grep -q '^FAIL trg_group func ss_100C_1v60 flip-flops: .*setup -' $(LEVEL_SLACK)/case/check.log \
			&& grep -q '^FAIL marina_trg_d256 func ss_100C_1v60 flip-flops: .*setup -' $(LEVEL_SLACK)/case/check.log; then \
		echo "level-slack-case: PASS, the check failed on the negative setup slack of the partition and the derivative"; \
	else \
		echo "level-slack-case: FAIL, the check ended with $$status"; \
		exit 1; \
	fi

# BENCH ON THE TOP'S NETLISTS IN TEST MODE
# Sign-off's gate-level runs of capture,scan failed on the top's netlists from 2.0 to 3.0, whose clk and cfg reset
# bypasses shared a product that its simulator held at its value from time zero once test_mode rose (run 32). The
# same run of the bench goes here through the synthesized and the final top, with the partition's RTL under each
# instance as sign-off takes it, in the project's simulator, every register of the netlist from a random known state.
GATESIM_RUN ?= capture,scan
GATESIM_TOPS ?= $(TOPS)
GATESIM := $(CHECKS)/gatesim
GATESIM_NETLISTS ?= synth:$(BUILD)/marina_trg/1_synth.v final:$(CHECKS)/level/marina_trg.v
GATESIM_GROUP_RTL := $(addprefix rtl/,trg_clock_gate.sv trg_sync.sv trg_ring_node.sv trg_qualifier_unit.sv \
	trg_term_plane.sv trg_group_regs.sv trg_group.sv)
GATESIM_BENCH := tb/trg_bench_if.sv model/trg_model.sv tb/trg_bench_pkg.sv tb/marina_trg_tb.sv
gatesim_folder = $(if $(filter marina_trg,$(1)),$(GATESIM),$(CHECKS)/$(1)/gatesim)
gatesim_netlists = $(if $(filter marina_trg,$(1)),$(GATESIM_NETLISTS),synth:$(BUILD)/$(1)/1_synth.v final:$(CHECKS)/level/$(1).v)
# Each top's bench takes the SRAM model that its sign-off bench takes and the defines of its design description
design_file = $(if $(filter marina_trg,$(1)),design.json,designs/$(1).json)
design_defines = $(shell $(PYTHON) -c 'import json; print(" ".join(f"-D{name}={value}" for name, value in json.load(open("$(call design_file,$(1))")).get("defines", {}).items()))')

# The runs of one top: $(1) top, $(2) its folder
define gatesim_run
mkdir -p $(2); \
for item in $(call gatesim_netlists,$(1)); do \
	name=$${item%%:*}; \
	netlist=$${item#*:}; \
	missing=$$(for file in $$netlist tb/$(sram_$(1)).v; do [ -s $$file ] || echo $$file; done); \
	if [ -n "$$missing" ]; then \
		echo "FAIL $(1) $$name netlist, run $(GATESIM_RUN) at $(CLK_PERIOD_NS) ns: cannot run, missing" $$missing; \
		status=1; \
		continue; \
	fi; \
	printf '%s\n' --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $(call design_defines,$(1)) +incdir+tb +incdir+model \
		$(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $$netlist $(GATESIM_GROUP_RTL) tb/$(sram_$(1)).v \
		$(GATESIM_BENCH) > $(2)/$$name.f; \
	timeout $(CHECK_TIME_LIMIT) $(call SIMULATE_BENCH,$(2)/$$name.f,marina_trg_tb,marina_trg,\
		+test=$(GATESIM_RUN) +period_ns=$(CLK_PERIOD_NS)) > $(2)/$$name.log 2>&1; \
	code=$$?; \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$name.log | tail -n 1); \
	cycles=$$(sed -n 's/^FIGURE cycles //p' $(2)/$$name.log); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
		echo "PASS $(1) $$name netlist, run $(GATESIM_RUN) at $(CLK_PERIOD_NS) ns: $$cycles cycles"; \
	else \
		echo "FAIL $(1) $$name netlist, run $(GATESIM_RUN) at $(CLK_PERIOD_NS) ns: ended with $$code, '$${last:-no verdict}', log in $(2)/$$name.log"; \
		status=1; \
	fi; \
done;
endef

check-gatesim: check-levels
	@status=0; \
	$(foreach top,$(GATESIM_TOPS),$(call gatesim_run,$(top),$(call gatesim_folder,$(top)))) \
	if [ $$status -eq 0 ]; then echo "check-gatesim: PASS"; else echo "check-gatesim: FAIL"; fi; \
	exit $$status

# The check must fail on a synthesized top whose clk reset bypass takes 0 in place of rst_n
GATESIM_CASE := tests/cases/gatesim_reset_bypass.sed
check-gatesim-case:
	@rm -rf $(GATESIM)/case
	@mkdir -p $(GATESIM)/case
	@sed -f $(GATESIM_CASE) $(BUILD)/marina_trg/1_synth.v > $(GATESIM)/case/1_synth.v
	@if cmp -s $(BUILD)/marina_trg/1_synth.v $(GATESIM)/case/1_synth.v; then \
		echo "check-gatesim-case: FAIL, the case changed nothing in the netlist"; exit 1; fi
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-gatesim GATESIM=$(GATESIM)/case \
		GATESIM_TOPS=marina_trg GATESIM_NETLISTS=synth:$(GATESIM)/case/1_synth.v > $(GATESIM)/case/check.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL)' $(GATESIM)/case/check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL marina_trg synth netlist' $(GATESIM)/case/check.log; then \
		echo "check-gatesim-case: PASS, the check failed on the broken reset bypass"; \
	else \
		echo "check-gatesim-case: FAIL, the check ended with $$status"; \
		exit 1; \
	fi

# PATH CLASSES
# The worst setup path of each pair of register groups on a sign-off run's layout and parasitics, in func at ss,
# with its depth in cells, its time in cells and in wires, and the wires' share of the load that its cells drive.
# Each level's run is PATH_CLASSES_RUN/LEVEL unless SIGNOFF_RUNS gives it another folder, and each top reads the
# kit's Liberty of its own delay-line macro, as sign-off does.
PATH_CLASSES_RUN ?= $(BUILD)/signoff
PATH_CLASSES_SLACK ?= 0.6

# The session of one level: $(1) level
define path_class_run
echo "path classes of $(1) within $(PATH_CLASSES_SLACK) ns"; \
LEVEL=$(1) SIGNOFF_RUN=$(call signoff_run,$(1),$(PATH_CLASSES_RUN)) CORNER=ss_100C_1v60 MODE=func CONSTRAINTS=constraints \
$(if $(sram_$(1)),SRAM_LIB=$(SRAM_DIR)/lib/$(sram_$(1))_TT_1p8V_25C.lib) \
GROUP_LIB=$(BUILD)/trg_group/trg_group_ss_100C_1v60.lib SLACK_LIMIT=$(PATH_CLASSES_SLACK) \
DATA=$(CHECKS)/path_classes/$(1).txt timeout $(CHECK_TIME_LIMIT) $(OPENROAD) -exit -no_splash \
	-threads $(THREADS) scripts/path_classes.tcl > $(CHECKS)/path_classes/$(1).log 2>&1 \
	|| { echo "path-classes: FAIL, the session ended with $$?, log in $(CHECKS)/path_classes/$(1).log"; exit 1; }; \
sort -t'|' -k3 -g $(CHECKS)/path_classes/$(1).txt | column -t -s'|' | sed 's/^/$(1)  /';
endef

path-classes:
	@mkdir -p $(CHECKS)/path_classes
	@$(foreach level,$(LEVELS),$(call path_class_run,$(level)))

# POWER AND AREA BY GROUP
# Where each level's power on sign-off's workload goes by group of cells, and where its cell area goes by class on
# its final layout, with the tops side by side. The groups must add up to sign-off's power and cell area within
# 0.1%. Each level's run is POWER_AREA_RUN/LEVEL unless SIGNOFF_RUNS gives it another folder.
POWER_AREA := $(CHECKS)/power_area
POWER_AREA_RUN ?= $(BUILD)/signoff
power_area_runs = $(foreach level,$(LEVELS),--run $(level)=$(call signoff_run,$(level),$(1)))

power-area:
	@mkdir -p $(POWER_AREA)
	@rm -f $(POWER_AREA)/report.txt
	$(PYTHON) scripts/power_area.py --build $(BUILD) --signoff $(POWER_AREA_RUN) $(call power_area_runs,$(POWER_AREA_RUN)) \
		--out $(POWER_AREA)/report.txt $(LEVELS)

# The report must fail on a copy of the partition's power table without the root buffer of its clk tree, and on
# one of the derivative's without the row of its first SRAM
POWER_AREA_CASE := tests/cases/power_area_row.sed
POWER_AREA_DERIVATIVE_CASE := tests/cases/power_area_sram_row.sed
power-area-case:
	@rm -rf $(POWER_AREA)/case
	@$(foreach level,$(LEVELS),mkdir -p $(POWER_AREA)/case/$(level)/power $(POWER_AREA)/case/$(level)/activity; \
		cp $(call signoff_run,$(level),$(POWER_AREA_RUN))/report.json $(POWER_AREA)/case/$(level)/; \
		cp $(call signoff_run,$(level),$(POWER_AREA_RUN))/power/instances.tsv $(POWER_AREA)/case/$(level)/power/; \
		cp $(call signoff_run,$(level),$(POWER_AREA_RUN))/activity/activity.tcl $(POWER_AREA)/case/$(level)/activity/;)
	@sed -i -f $(POWER_AREA_CASE) $(POWER_AREA)/case/trg_group/power/instances.tsv
	@sed -i -f $(POWER_AREA_DERIVATIVE_CASE) $(POWER_AREA)/case/marina_trg_d256/power/instances.tsv
	@if cmp -s $(call signoff_run,trg_group,$(POWER_AREA_RUN))/power/instances.tsv $(POWER_AREA)/case/trg_group/power/instances.tsv \
			|| cmp -s $(call signoff_run,marina_trg_d256,$(POWER_AREA_RUN))/power/instances.tsv \
				$(POWER_AREA)/case/marina_trg_d256/power/instances.tsv; then \
		echo "power-area-case: FAIL, the case changed nothing in a power table"; exit 1; fi
	@$(PYTHON) scripts/power_area.py --build $(BUILD) --signoff $(POWER_AREA)/case --out $(POWER_AREA)/case/report.txt \
		$(LEVELS) > $(POWER_AREA)/case/report.log; \
	status=$$?; \
	grep '^FAIL' $(POWER_AREA)/case/report.log | sed 's/^/$@, from the check: /'; \
	if [ $$status -eq 1 ] && grep -q '^FAIL power-area: trg_group power does not reconcile' $(POWER_AREA)/case/report.log \
			&& grep -q '^FAIL power-area: marina_trg_d256: 1 cell(s) of the layout without a row' $(POWER_AREA)/case/report.log \
			&& [ ! -e $(POWER_AREA)/case/report.txt ]; then \
		echo "power-area-case: PASS, the report failed on the missing rows of the partition and the derivative"; \
	else \
		echo "power-area-case: FAIL, the report ended with $$status"; \
		exit 1; \
	fi

# HOLD BUFFERS
check-hold-buffers:
	$(PYTHON) scripts/check_hold_buffers.py --build $(BUILD) --repair-stage $(CLOCK_TREE_STAGE) --levels $(LEVELS)

# PENDING ROWS
# Each check that takes rows of signoff/pending must fail on a row under which nothing fails. The crosstalk check
# judges the runs that make crosstalk left in CROSSTALK, and the wire-current check the partition's final DEF.
PENDING_CASE := tests/cases/pending_stale_rows
pending-rows-case:
	@mkdir -p $(CHECKS)/pending_case
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --routed-stages "$(ROUTED_STAGES)" --pending $(PENDING_CASE) \
		$(foreach level,$(LEVELS),$(level):placed:$(BUILD)/$(level)/$(PLACED_STAGE).def) > $(CHECKS)/pending_case/floorplan.log; \
	[ $$? -eq 1 ] && grep -q '^FAIL pending row floorplan_trg_group_pin_sides: nothing fails under it' \
		$(CHECKS)/pending_case/floorplan.log || status=1; \
	$(PYTHON) scripts/check_hold_buffers.py --build $(BUILD) --repair-stage $(CLOCK_TREE_STAGE) --pending $(PENDING_CASE) \
		> $(CHECKS)/pending_case/hold_buffers.log; \
	[ $$? -eq 1 ] && grep -q '^FAIL pending row hold_buffers_trg_group: nothing fails under it' \
		$(CHECKS)/pending_case/hold_buffers.log || status=1; \
	$(PYTHON) flow/flow_gate.py --build $(BUILD) --pending $(PENDING_CASE) > $(CHECKS)/pending_case/flow_gate.log; \
	[ $$? -eq 1 ] && grep -q '^FAIL pending row marina_trg:slack:hold/fast: nothing fails under it' \
		$(CHECKS)/pending_case/flow_gate.log || status=1; \
	$(PYTHON) scripts/tree_layers.py --build $(BUILD) --level marina_trg --pending $(PENDING_CASE) \
		> $(CHECKS)/pending_case/tree_layers.log; \
	[ $$? -eq 1 ] && grep -q '^FAIL tree-layers marina_trg pending row tree_layers_bus_clearance_marina_trg: nothing fails under it' \
		$(CHECKS)/pending_case/tree_layers.log || status=1; \
	grep -h '^FAIL .*pending row' $(CHECKS)/pending_case/*.log | sed 's/^/$@, from the check: /'; \
	if [ $$status -eq 0 ]; then \
		echo "pending-rows-case: PASS, each check failed on its row under which nothing fails"; \
	else \
		echo "pending-rows-case: FAIL, a check did not fail on its row, logs in $(CHECKS)/pending_case"; \
		exit 1; \
	fi

# The same for the checks of crosstalk, wire current and glitches, on the runs that make checks has just made, so it
# runs there and not in CI
PENDING_ANALYSIS_CASE := tests/cases/pending_stale_analysis_rows
pending-rows-analysis-case:
	@mkdir -p $(CHECKS)/pending_case
	@status=0; \
	$(PYTHON) scripts/crosstalk_report.py --root $(CROSSTALK) --scopes "$(CROSSTALK_SCOPES)" --runs "$(CROSSTALK_RUNS)" \
		--levels $(CHECKS)/level/levels.json --tops "$(TOPS)" \
		$(foreach top,$(TOPS),--flat-record $(top)=$(call flat_data,$(top))) --pending $(PENDING_ANALYSIS_CASE) \
		--report $(CHECKS)/pending_case/crosstalk.txt > $(CHECKS)/pending_case/crosstalk.log; \
	[ $$? -eq 1 ] && grep -q '^FAIL pending row crosstalk_insertion: nothing fails under it' \
		$(CHECKS)/pending_case/crosstalk.log || status=1; \
	mkdir -p $(CHECKS)/pending_case/wire_current; \
	$(call wire_current_run,trg_group,$(BUILD)/trg_group/9_final.def,$(CHECKS)/pending_case/wire_current) \
		--pending $(PENDING_ANALYSIS_CASE) > $(CHECKS)/pending_case/wire_current.log 2>&1; \
	[ $$? -eq 1 ] && grep -q '^FAIL wire-current trg_group pending row wire_current_trg_group_data: nothing fails under it' \
		$(CHECKS)/pending_case/wire_current.log || status=1; \
	$(PYTHON) scripts/glitch.py judge --sessions $(GLITCH)/sessions $(call glitch_options,trg_group) \
		--runs func_ss_100C_1v60 $(call glitch_spefs,trg_group) --thresholds $(GLITCH_TABLE) --pending $(PENDING_ANALYSIS_CASE) \
		> $(CHECKS)/pending_case/glitch.log; \
	[ $$? -eq 1 ] && grep -q '^FAIL pending row glitch_trg_group_reset: nothing fails under it' \
		$(CHECKS)/pending_case/glitch.log || status=1; \
	grep -h '^FAIL .*pending row' $(CHECKS)/pending_case/crosstalk.log $(CHECKS)/pending_case/wire_current.log \
		$(CHECKS)/pending_case/glitch.log | sed 's/^/$@, from the check: /'; \
	if [ $$status -eq 0 ]; then \
		echo "pending-rows-analysis-case: PASS, each check failed on its row under which nothing fails"; \
	else \
		echo "pending-rows-analysis-case: FAIL, a check did not fail on its row, logs in $(CHECKS)/pending_case"; \
		exit 1; \
	fi

# BENCH LISTS
# The partition's sign-off bench must run the top's list on the same sources and settings, and each derivative top's
# bench every run of that list, on the same sources but for its own macro's wrapper
BENCH_DERIVATIVES := $(filter-out marina_trg,$(TOPS))
check-bench-lists:
	$(PYTHON) scripts/check_bench_lists.py --top design.json --partition designs/trg_group.json \
		$(foreach top,$(BENCH_DERIVATIVES),--derivative $(top)=designs/$(top).json)

# The check must fail on a copy of the partition's design without the qualifier run
BENCH_LISTS_CASE := tests/cases/bench_list_run.sed
BENCH_LISTS_SCRATCH := $(CHECKS)/bench_lists_case
check-bench-lists-case:
	@rm -rf $(BENCH_LISTS_SCRATCH)
	@mkdir -p $(BENCH_LISTS_SCRATCH)
	@sed -f $(BENCH_LISTS_CASE) designs/trg_group.json > $(BENCH_LISTS_SCRATCH)/trg_group.json
	@if cmp -s designs/trg_group.json $(BENCH_LISTS_SCRATCH)/trg_group.json; then \
		echo "check-bench-lists-case: FAIL, the case changed nothing in the partition's design"; exit 1; fi
	@$(PYTHON) scripts/check_bench_lists.py --top design.json --partition $(BENCH_LISTS_SCRATCH)/trg_group.json \
		> $(BENCH_LISTS_SCRATCH)/check.log; \
	status=$$?; \
	cat $(BENCH_LISTS_SCRATCH)/check.log | sed 's/^/$@, from the check: /'; \
	if [ $$status -eq 1 ] && grep -q '^FAIL bench plusargs: +test=qualifier is in design.json only$$' \
			$(BENCH_LISTS_SCRATCH)/check.log && grep -q '^check-bench-lists: FAIL$$' $(BENCH_LISTS_SCRATCH)/check.log; then \
		echo "check-bench-lists-case: PASS, the check failed on the missing run"; \
	else \
		echo "check-bench-lists-case: FAIL, the check ended with $$status"; \
		exit 1; \
	fi

# The check must fail on a copy of the derivative's design that names the 2 KB macro's wrapper and leaves out the
# qualifier run
BENCH_DERIVATIVE_CASE := tests/cases/bench_list_d256.sed
check-bench-lists-derivative-case:
	@rm -rf $(BENCH_LISTS_SCRATCH)/marina_trg_d256
	@mkdir -p $(BENCH_LISTS_SCRATCH)/marina_trg_d256
	@sed -f $(BENCH_DERIVATIVE_CASE) designs/marina_trg_d256.json > $(BENCH_LISTS_SCRATCH)/marina_trg_d256/design.json
	@if cmp -s designs/marina_trg_d256.json $(BENCH_LISTS_SCRATCH)/marina_trg_d256/design.json; then \
		echo "check-bench-lists-derivative-case: FAIL, the case changed nothing in the derivative's design"; exit 1; fi
	@$(PYTHON) scripts/check_bench_lists.py --top design.json --partition designs/trg_group.json \
		--derivative marina_trg_d256=$(BENCH_LISTS_SCRATCH)/marina_trg_d256/design.json \
		> $(BENCH_LISTS_SCRATCH)/marina_trg_d256/check.log; \
	status=$$?; \
	cat $(BENCH_LISTS_SCRATCH)/marina_trg_d256/check.log | sed 's/^/$@, from the check: /'; \
	if [ $$status -eq 1 ] && grep -q '^FAIL marina_trg_d256 bench plusargs: +test=qualifier is in design.json only$$' \
			$(BENCH_LISTS_SCRATCH)/marina_trg_d256/check.log && grep -q \
			'^FAIL marina_trg_d256 bench files: the delay-line wrapper is rtl/trg_sram_512x32.sv in ' \
			$(BENCH_LISTS_SCRATCH)/marina_trg_d256/check.log; then \
		echo "check-bench-lists-derivative-case: PASS, the check failed on the 2 KB wrapper and the missing run"; \
	else \
		echo "check-bench-lists-derivative-case: FAIL, the check ended with $$status"; \
		exit 1; \
	fi

# HOLD NEED AND HOLD CELLS BY PATH CLASS
# Each top before hold repair at ff and ss, and the cells that the repairs left in the routed top, in both modes.
# Each top other than marina_trg keeps its records in a folder of its own name.
HOLD_CLASSES := $(CHECKS)/hold_classes
HOLD_CLASS_RUNS := 6_cts_tree:ff_n40C_1v95 6_cts_tree:ss_100C_1v60 9_final:ff_n40C_1v95
hold_classes_folder = $(if $(filter marina_trg,$(1)),$(HOLD_CLASSES),$(CHECKS)/$(1)/hold_classes)

# The sessions and the table of one top: $(1) top, $(2) its folder
define hold_class_runs
mkdir -p $(2); \
for run in $(HOLD_CLASS_RUNS); do \
	stage=$${run%%:*}; \
	corner=$${run#*:}; \
	echo "hold classes of $(1) $$stage at $$corner"; \
	LEVEL=$(1) BUILD_ROOT=$(BUILD) THREADS=$(THREADS) STAGE=$$stage CORNER=$$corner \
	RC_RULES=$$(case $$corner in ss*) echo $(call rc_rules,ss_100C_1v60);; *) echo $(call rc_rules,ff_n40C_1v95);; esac) \
	DATA=$(2)/$${stage}_$$corner.txt timeout $(CHECK_TIME_LIMIT) $(LAYOUT) scripts/hold_classes.tcl \
		> $(2)/$${stage}_$$corner.log 2>&1 \
		|| { echo "hold-classes: FAIL, the session ended with $$?, log in $(2)/$${stage}_$$corner.log"; exit 1; }; \
done; \
$(PYTHON) scripts/hold_classes.py --level $(1) --need ff=$(2)/6_cts_tree_ff_n40C_1v95.txt \
	ss=$(2)/6_cts_tree_ss_100C_1v60.txt --cells $(2)/9_final_ff_n40C_1v95.txt > $(2)/table.txt \
	|| { cat $(2)/table.txt; exit 1; }; \
cat $(2)/table.txt;
endef

hold-classes:
	@$(foreach top,$(TOPS),$(call hold_class_runs,$(top),$(call hold_classes_folder,$(top))))

# SRAM PIN SLEW
# Each routed top's transitions at the SRAM address and mask pins at each corner, against the macro's 0.04 ns, which
# both the 2 KB and the 1 KB macro give
sram-pin-slew:
	@$(foreach top,$(TOPS),$(foreach corner,$(CORNERS),\
		LEVEL=$(top) BUILD_ROOT=$(BUILD) THREADS=$(THREADS) CORNER=$(corner) RC_RULES=$(call rc_rules,$(corner)) \
		timeout $(CHECK_TIME_LIMIT) $(LAYOUT) scripts/sram_pin_slew.tcl 2>&1 | grep '^sram pin slew' \
			|| { echo "sram-pin-slew: FAIL, no figure of $(top) at $(corner)"; exit 1; };))

# SUPPLY CURRENT DENSITY
# The currents of sign-off's IR drop run of each level against the technology LEF's average current limits, and
# the current that each top takes in at its west and east strap ends. Each level's run is POWER_IR/LEVEL unless
# SIGNOFF_RUNS gives it another folder.
POWER_TLEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
POWER_IR ?= $(BUILD)/signoff
power-current:
	@status=0; \
	$(foreach level,$(LEVELS),$(PYTHON) scripts/power_current.py --level $(level) \
		--ir $(call signoff_run,$(level),$(POWER_IR))/ir --def $(BUILD)/$(level)/final.def --tlef $(POWER_TLEF) \
		--sources signoff/$(level).sources.toml $(if $(filter $(TOPS),$(level)),--edges) || status=1;) \
	exit $$status

# The check must fail on a copy of each top's VDD currents with 3 mA a cut through one via4 array, the one that
# carries the most current a cut in sign-off's run, so that the fault lands on a via of the current layout
POWER_CURRENT_CASE := $(CHECKS)/power_current_case
power-current-case:
	@rm -rf $(POWER_CURRENT_CASE)
	@status=0; \
	$(foreach top,$(TOPS),mkdir -p $(POWER_CURRENT_CASE)/$(top)/ir; \
		$(PYTHON) tests/cases/power_current_via.py --def $(BUILD)/$(top)/final.def --tlef $(POWER_TLEF) \
			$(call signoff_run,$(top),$(POWER_IR))/ir/VDD.current.csv $(POWER_CURRENT_CASE)/$(top)/ir/VDD.current.csv \
			> $(POWER_CURRENT_CASE)/$(top)/planted.txt || status=1; \
		cp $(call signoff_run,$(top),$(POWER_IR))/ir/VSS.current.csv $(POWER_CURRENT_CASE)/$(top)/ir/;) \
	if [ $$status -ne 0 ]; then echo "power-current-case: FAIL, no via4 segment to plant the fault on"; exit 1; fi
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-current LEVELS="$(TOPS)" \
		POWER_IR=$(POWER_CURRENT_CASE) SIGNOFF_RUNS= > $(POWER_CURRENT_CASE)/check.log 2>&1; \
	status=$$?; \
	grep '^FAIL' $(POWER_CURRENT_CASE)/check.log | sed 's/^/$@, from the check: /'; \
	found=0; \
	$(foreach top,$(TOPS),read x y cuts before < $(POWER_CURRENT_CASE)/$(top)/planted.txt; \
		echo "$(top): planted at ($$x, $$y), $$before mA a cut in sign-off's run"; \
		grep -q "^FAIL $(top) VDD via4: 3.0000 mA/cut (limit 2.49) at ($$x, $$y)" $(POWER_CURRENT_CASE)/check.log \
			&& found=$$((found + 1));) \
	if [ $$status -ne 0 ] && [ $$found -eq $(words $(TOPS)) ]; then \
		echo "power-current-case: PASS, the check failed on the via over its limit at every top"; \
	else \
		echo "power-current-case: FAIL, the check ended with $$status and failed at $$found of $(words $(TOPS)) tops"; \
		exit 1; \
	fi

# WIRE ESTIMATES
# Wire delays along each top's long buses and on each level's worst setup paths at ss, with the placement estimate
# on the platform's wire values and on those of the routed layer mix, and with the global routes on the final
# placement, each against sign-off's extraction, and the cells that each stage added, removed and resized. The
# partition is measured with marina_trg, and each other top alone in a folder of its own name. Each level's run is
# WIRE_ESTIMATE_SIGNOFF/LEVEL unless SIGNOFF_RUNS gives it another folder. The sessions run two at a time.
WIRE_ESTIMATE := $(CHECKS)/wire_estimate
WIRE_ESTIMATE_SIGNOFF ?= $(BUILD)/signoff
WIRE_ESTIMATE_SESSIONS ?= 2
wire_estimate_folder = $(if $(filter marina_trg,$(1)),$(WIRE_ESTIMATE),$(CHECKS)/$(1)/wire_estimate)
wire_estimate_levels = $(if $(filter marina_trg,$(1)),$(filter trg_group,$(LEVELS)) $(1),$(1))

wire-estimate wire-estimate-case: THREADS = 4
wire-estimate:
	@status=0; \
	$(foreach top,$(TOPS),LAYOUT="$(LAYOUT)" $(PYTHON) scripts/wire_estimate.py --build $(BUILD) \
		--signoff $(WIRE_ESTIMATE_SIGNOFF) $(foreach level,$(call wire_estimate_levels,$(top)),\
			--run $(level)=$(call signoff_run,$(level),$(WIRE_ESTIMATE_SIGNOFF))) \
		--levels "$(call wire_estimate_levels,$(top))" --tops $(top) --out $(call wire_estimate_folder,$(top)) \
		--rc-script $(PLATFORM_DIR)/setRC.tcl --threads $(THREADS) --sessions $(WIRE_ESTIMATE_SESSIONS) \
		--time-limit $(CHECK_TIME_LIMIT) || status=1;) \
	exit $$status

# The check must fail on a copy of sign-off's parasitics whose top SPEF stops halfway, after the last whole net of
# its first half, so that the copy still reads and the nets after it have no parasitics
WIRE_ESTIMATE_CASE := $(WIRE_ESTIMATE)/case
wire-estimate-case:
	@rm -rf $(WIRE_ESTIMATE_CASE)
	@for level in trg_group marina_trg; do mkdir -p $(WIRE_ESTIMATE_CASE)/signoff/$$level/parasitics; done
	@cp $(call signoff_run,trg_group,$(WIRE_ESTIMATE_SIGNOFF))/parasitics/ss_100C_1v60.spef \
		$(WIRE_ESTIMATE_CASE)/signoff/trg_group/parasitics/
	@spef=$(call signoff_run,marina_trg,$(WIRE_ESTIMATE_SIGNOFF))/parasitics/ss_100C_1v60.spef; \
		last=$$(head -n $$(( $$(wc -l < $$spef) / 2 )) $$spef | grep -n '^\*END' | tail -n 1 | cut -d: -f1); \
		head -n $$last $$spef > $(WIRE_ESTIMATE_CASE)/signoff/marina_trg/parasitics/ss_100C_1v60.spef
	@LAYOUT="$(LAYOUT)" $(PYTHON) scripts/wire_estimate.py --build $(BUILD) --signoff $(WIRE_ESTIMATE_CASE)/signoff \
		--levels "trg_group marina_trg" --tops marina_trg --out $(WIRE_ESTIMATE_CASE) \
		--rc-script $(PLATFORM_DIR)/setRC.tcl --threads $(THREADS) --sessions $(WIRE_ESTIMATE_SESSIONS) \
		--time-limit $(CHECK_TIME_LIMIT) > $(WIRE_ESTIMATE_CASE)/check.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|wire-estimate)' $(WIRE_ESTIMATE_CASE)/check.log | sed 's/^/$@, from the check: /'; \
	if [ $$status -eq 1 ] && grep -q '^FAIL wire-estimate: cannot measure: marina_trg: [0-9]* measured nets have no' \
			$(WIRE_ESTIMATE_CASE)/check.log && [ ! -e $(WIRE_ESTIMATE_CASE)/report.rst ]; then \
		echo "wire-estimate-case: PASS, the check failed on the cut SPEF"; \
	else \
		echo "wire-estimate-case: FAIL, the check ended with $$status"; \
		exit 1; \
	fi

# LONG BUSES AND THEIR REPEATERS
# Each routed top's capture, sample, read and trace buses traced bit by bit through their repeaters: repeaters per
# bit, where they sit, the routed layers, slew, load, slack and power, on sign-off's timing and power of the top and
# its own sessions with the hand-off SDC of each corner. The report fails where no repeater plan of a bus, the
# chains as built among them, keeps the limits with their margins. Each top's run is BUS_REPEATERS_SIGNOFF/TOP unless
# SIGNOFF_RUNS gives it another folder, and the report goes to bus_repeaters/report.md in the top's folder of checks.
BUS_REPEATERS_SIGNOFF ?= $(BUILD)/signoff
# The report times each corner on the final layout's own extraction and the hand-off SDC, which make signoff builds
# ahead of the checks
BUS_REPEATERS_CORNERS := ss_100C_1v60 ff_n40C_1v95
BUS_REPEATERS_INPUTS := $(foreach top,$(TOPS),$(foreach corner,$(CORNERS),$(BUILD)/$(top)/final_$(corner).spef) \
	$(foreach corner,$(BUS_REPEATERS_CORNERS),$(HANDOFF)/$(top)/$(top)_func_$(corner).sdc))

bus-repeaters:
	@status=0; \
	$(foreach top,$(TOPS),mkdir -p $(call top_checks,$(top))/bus_repeaters; \
		$(PYTHON) scripts/bus_repeaters.py --build $(BUILD) --level $(top) \
			--power $(call signoff_run,$(top),$(BUS_REPEATERS_SIGNOFF))/power/instances.tsv \
			--timing $(call signoff_run,$(top),$(BUS_REPEATERS_SIGNOFF))/timing/func --openroad $(OPENROAD) \
			--threads $(THREADS) --time-limit $(CHECK_TIME_LIMIT) --work $(call top_checks,$(top))/bus_repeaters \
			--report $(call top_checks,$(top))/bus_repeaters/report.md > $(call top_checks,$(top))/bus_repeaters/report.log; \
		code=$$?; \
		grep -E '^(FAIL|bus-repeaters)' $(call top_checks,$(top))/bus_repeaters/report.log | sed 's/^/$(top) /'; \
		[ $$code -eq 0 ] || status=1;) \
	exit $$status

# The report must fail on marina_trg when a plan has to keep 90% of the slew limit free (0.075 ns), which neither
# the built chains nor any repeater across a long met5 stage reach
BUS_REPEATERS_CASE := $(CHECKS)/bus_repeaters_case
BUS_REPEATERS_CASE_MARGIN ?= 0.9
bus-repeaters-case:
	@rm -rf $(BUS_REPEATERS_CASE)
	@mkdir -p $(BUS_REPEATERS_CASE)
	@$(PYTHON) scripts/bus_repeaters.py --build $(BUILD) --level marina_trg \
		--power $(call signoff_run,marina_trg,$(BUS_REPEATERS_SIGNOFF))/power/instances.tsv \
		--timing $(call signoff_run,marina_trg,$(BUS_REPEATERS_SIGNOFF))/timing/func --openroad $(OPENROAD) \
		--threads $(THREADS) --time-limit $(CHECK_TIME_LIMIT) --work $(BUS_REPEATERS_CASE) \
		--slew-margin $(BUS_REPEATERS_CASE_MARGIN) --report $(BUS_REPEATERS_CASE)/report.md \
		> $(BUS_REPEATERS_CASE)/report.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|bus-repeaters)' $(BUS_REPEATERS_CASE)/report.log | sed 's/^/$@, from the check: /'; \
	if [ $$status -eq 1 ] && grep -q '^FAIL capture as built: the chains as built miss .*slew on 320 bits' \
			$(BUS_REPEATERS_CASE)/report.log && grep -q \
			'^FAIL capture plan: no plan meets the limits with their margins inside the floorplan' \
			$(BUS_REPEATERS_CASE)/report.log; then \
		echo "bus-repeaters-case: PASS, the report failed on the capture bus as built and on its plans under a $(BUS_REPEATERS_CASE_MARGIN) slew margin"; \
	else \
		echo "bus-repeaters-case: FAIL, the report ended with $$status"; \
		exit 1; \
	fi

# MACRO PIN SIDES
# The pin sides, supply ring and open met4 of a kit macro after the bank's turn
MACRO_LEF ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
MACRO_ORIENT ?= R270
macro-pin-sides:
	@$(PYTHON) scripts/macro_pin_sides.py $(MACRO_LEF) --orient $(MACRO_ORIENT)

# The report must fail on a copy of the 1 KB macro's LEF whose clk0 lies 10 um inside its outline
MACRO_PIN_SIDES_CASE := $(CHECKS)/macro_pin_sides_case
macro-pin-sides-case:
	@rm -rf $(MACRO_PIN_SIDES_CASE)
	@mkdir -p $(MACRO_PIN_SIDES_CASE)
	@sed -f tests/cases/macro_pin_off_edge.sed \
		$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
		> $(MACRO_PIN_SIDES_CASE)/macro.lef
	@$(PYTHON) scripts/macro_pin_sides.py $(MACRO_PIN_SIDES_CASE)/macro.lef > $(MACRO_PIN_SIDES_CASE)/check.log 2>&1; \
	status=$$?; \
	cat $(MACRO_PIN_SIDES_CASE)/check.log | sed 's/^/$@, from the check: /'; \
	if [ $$status -eq 1 ] && grep -q '^macro-pin-sides: FAIL, pin clk0 reaches no edge of the outline' $(MACRO_PIN_SIDES_CASE)/check.log; then \
		echo "macro-pin-sides-case: PASS, the report failed on the pin off every edge"; \
	else \
		echo "macro-pin-sides-case: FAIL, the report ended with $$status"; \
		exit 1; \
	fi

# CLOCK TREE LAYERS
# Each net of a top's scripted clock tree, its routed length by layer in the final DEF. Wire off the tree's own
# layers (clock_tree_layers) must lie within one global-route cell of one of the net's pins, where the flow's guides
# allow the lower layers for the way into the pin. A net's met5 wire must lie within one global-route row of the row
# of its tree row (the rows that the bus plan wrote to clock_rows.txt), no signal wire may run within
# capture_clock_clearance of a tree wire for over 20 um, and beside every laid run the blockages, tree wires and
# straps must leave no stretch over 20 um long where a signal wire could.
TREE_LEVELS ?= $(filter-out trg_group,$(LEVELS))
TREE_LAYERS := $(CHECKS)/tree_layers

tree-layers:
	@mkdir -p $(TREE_LAYERS)
	@status=0; \
	for level in $(TREE_LEVELS); do \
		$(PYTHON) scripts/tree_layers.py --build $(BUILD) --level $$level --table $(TREE_LAYERS)/$$level.txt || status=1; \
	done; \
	exit $$status

# The report must fail on a copy of the top's final DEF with the longest top-layer wire of a tree net moved to the
# lower layer of its direction
tree-layers-case:
	@rm -rf $(TREE_LAYERS)/case
	@mkdir -p $(TREE_LAYERS)/case
	@$(PYTHON) tests/cases/tree_layer_moved.py --build $(BUILD) --level marina_trg $(BUILD)/marina_trg/final.def \
		$(TREE_LAYERS)/case/final.def > $(TREE_LAYERS)/case/moved.txt || { echo "tree-layers-case: FAIL, no copy made"; exit 1; }
	@read net layer length < $(TREE_LAYERS)/case/moved.txt; \
	$(PYTHON) scripts/tree_layers.py --build $(BUILD) --level marina_trg --def $(TREE_LAYERS)/case/final.def \
		> $(TREE_LAYERS)/case/report.log; \
	status=$$?; \
	grep '^FAIL' $(TREE_LAYERS)/case/report.log | sed 's/^/$@, from the check: /'; \
	if [ $$status -eq 1 ] && grep -q "^FAIL tree-layers marina_trg $$net: .* um on $$layer beyond" $(TREE_LAYERS)/case/report.log; then \
		echo "tree-layers-case: PASS, the report failed on $$net's wire moved to $$layer"; \
	else \
		echo "tree-layers-case: FAIL, the report ended with $$status"; \
		exit 1; \
	fi

# The report must fail on a copy of the top's final DEF without the blockages beside the tree's longest laid run,
# and on one with the longest of them narrowed by a track on its far side
tree-blockage-case:
	@rm -rf $(TREE_LAYERS)/blockage_case
	@mkdir -p $(TREE_LAYERS)/blockage_case
	@status=0; \
	for mode in removed narrowed; do \
		$(PYTHON) tests/cases/tree_blockage_removed.py --build $(BUILD) --level marina_trg \
			$$( [ $$mode = narrowed ] && echo --narrow ) $(BUILD)/marina_trg/final.def $(TREE_LAYERS)/blockage_case/$$mode.def \
			> $(TREE_LAYERS)/blockage_case/$$mode.txt || { echo "tree-blockage-case: FAIL, no $$mode copy made"; exit 1; }; \
		read net height count < $(TREE_LAYERS)/blockage_case/$$mode.txt; \
		$(PYTHON) scripts/tree_layers.py --build $(BUILD) --level marina_trg --def $(TREE_LAYERS)/blockage_case/$$mode.def \
			> $(TREE_LAYERS)/blockage_case/$$mode.log; \
		result=$$?; \
		grep "^FAIL tree-layers marina_trg $$net: its laid run" $(TREE_LAYERS)/blockage_case/$$mode.log | sed 's/^/$@, from the check: /'; \
		if [ $$result -eq 1 ] && grep -q "^FAIL tree-layers marina_trg $$net: its laid run at $$height um has no blockage" \
				$(TREE_LAYERS)/blockage_case/$$mode.log; then \
			echo "tree-blockage-case: PASS, the report failed on $$net's run at $$height um with $$count blockages $$mode"; \
		else \
			echo "tree-blockage-case: FAIL, the report ended with $$result on the $$mode copy"; \
			status=1; \
		fi; \
	done; \
	exit $$status

# The report must fail on copies of the top's final DEF with the capture-bus wire that runs longest beside the tree's
# longest met5 wire moved to the next track beside it, and with that tree wire moved four global-route rows up
tree-rows-case:
	@rm -rf $(TREE_LAYERS)/rows_case
	@mkdir -p $(TREE_LAYERS)/rows_case
	@status=0; \
	for move in bus tree; do \
		$(PYTHON) tests/cases/tree_row_moved.py --build $(BUILD) --level marina_trg --move $$move $(BUILD)/marina_trg/final.def \
			$(TREE_LAYERS)/rows_case/$$move.def > $(TREE_LAYERS)/rows_case/$$move.txt || { echo "tree-rows-case: FAIL, no $$move copy made"; exit 1; }; \
		read net tree height < $(TREE_LAYERS)/rows_case/$$move.txt; \
		$(PYTHON) scripts/tree_layers.py --build $(BUILD) --level marina_trg --def $(TREE_LAYERS)/rows_case/$$move.def \
			> $(TREE_LAYERS)/rows_case/$$move.log; \
		result=$$?; \
		if [ $$move = bus ]; then pattern="^FAIL tree-layers marina_trg $$net: .* within .* um of $$tree,"; \
		else pattern="^FAIL tree-layers marina_trg $$net: .* more than 1 route row off its row"; fi; \
		grep "$$pattern" $(TREE_LAYERS)/rows_case/$$move.log | sed 's/^/$@, from the check: /'; \
		if [ $$result -eq 1 ] && grep -q "$$pattern" $(TREE_LAYERS)/rows_case/$$move.log; then \
			echo "tree-rows-case: PASS, the report failed on $$net's wire moved to $$height um"; \
		else \
			echo "tree-rows-case: FAIL, the report ended with $$result on the $$move copy"; \
			status=1; \
		fi; \
	done; \
	exit $$status

# CLOCK TREE COUPLING
# Each net of a top's scripted clock tree, its capacitance in sign-off's extraction split into grounded, coupling to
# signal nets and coupling to other tree nets, its largest aggressor, and the signal wire that runs beside it in the
# final DEF. The report judges none of the figures, but it fails where it cannot read them.
TREE_COUPLING := $(CHECKS)/tree_coupling
TREE_COUPLING_CORNERS ?= ss_100C_1v60 ff_n40C_1v95

tree-coupling:
	@mkdir -p $(TREE_COUPLING)
	@status=0; \
	for level in $(TOPS); do \
		for corner in $(TREE_COUPLING_CORNERS); do \
			$(PYTHON) scripts/tree_coupling.py --build $(BUILD) --level $$level --corner $$corner \
				--table $(TREE_COUPLING)/$${level}_$$corner.txt > $(TREE_COUPLING)/$${level}_$$corner.log || status=1; \
			grep '^FAIL\|^tree-coupling' $(TREE_COUPLING)/$${level}_$$corner.log; \
		done; \
	done; \
	exit $$status

# The report must fail on a copy of the top's slow extraction without the section of the tree's first net, and on
# one without any coupling capacitance
tree-coupling-case:
	@rm -rf $(TREE_COUPLING)/case
	@mkdir -p $(TREE_COUPLING)/case
	@status=0; \
	for cut in net coupling; do \
		$(PYTHON) tests/cases/tree_coupling_cut.py --build $(BUILD) --level marina_trg --cut $$cut \
			$(BUILD)/signoff/marina_trg/parasitics/ss_100C_1v60.spef $(TREE_COUPLING)/case/$$cut.spef \
			> $(TREE_COUPLING)/case/$$cut.txt || { echo "tree-coupling-case: FAIL, no $$cut copy made"; exit 1; }; \
		read kind name < $(TREE_COUPLING)/case/$$cut.txt; \
		$(PYTHON) scripts/tree_coupling.py --build $(BUILD) --level marina_trg --corner ss_100C_1v60 \
			--spef $(TREE_COUPLING)/case/$$cut.spef > $(TREE_COUPLING)/case/$$cut.log; \
		result=$$?; \
		if [ $$cut = net ]; then pattern="^FAIL tree-coupling marina_trg: cannot report: tree net $$name has no \*D_NET section"; \
		else pattern="^FAIL tree-coupling marina_trg: cannot report: .* holds no coupling capacitance at all"; fi; \
		grep '^FAIL' $(TREE_COUPLING)/case/$$cut.log | sed 's/^/$@, from the check: /'; \
		if [ $$result -eq 1 ] && grep -q "$$pattern" $(TREE_COUPLING)/case/$$cut.log; then \
			echo "tree-coupling-case: PASS, the report failed on the $$cut copy ($$kind $$name removed)"; \
		else \
			echo "tree-coupling-case: FAIL, the report ended with $$result on the $$cut copy"; \
			status=1; \
		fi; \
	done; \
	exit $$status

# The tree nets' coupling on two builds side by side for the run record: TREE_COUPLING_BEFORE names a folder of
# tree-coupling tables (LEVEL_ss_100C_1v60.txt) of the earlier build, the later is this build's
TREE_COUPLING_PAGE ?= runs/tree_coupling.rst
TREE_COUPLING_BEFORE_NAME ?= before
TREE_COUPLING_AFTER_NAME ?= after
tree-coupling-page:
	@[ -n "$(TREE_COUPLING_BEFORE)" ] || { echo "tree-coupling-page: FAIL, TREE_COUPLING_BEFORE names no folder"; exit 1; }
	@{ echo "Tree coupling"; echo "============="; echo; \
	echo "Generated by scripts/tree_coupling_table.py (make tree-coupling-page) from the tree-coupling tables of both"; \
	echo "builds at ss, on sign-off's extraction (releases $(TREE_COUPLING_BEFORE_NAME) and $(TREE_COUPLING_AFTER_NAME)). Capacitances in fF; a net"; \
	echo "that one build lacks shows a dash."; echo; \
	for level in $(TOPS); do \
		$(PYTHON) scripts/tree_coupling_table.py --title "$$level" --before $(TREE_COUPLING_BEFORE)/$${level}_ss_100C_1v60.txt \
			--after $(TREE_COUPLING)/$${level}_ss_100C_1v60.txt --before-name "$(TREE_COUPLING_BEFORE_NAME)" \
			--after-name "$(TREE_COUPLING_AFTER_NAME)" || exit 1; \
	done; } > $(TREE_COUPLING_PAGE).new && mv $(TREE_COUPLING_PAGE).new $(TREE_COUPLING_PAGE)
	@echo "tree-coupling-page: wrote $(TREE_COUPLING_PAGE)"

.PHONY: wire-current wire-current-case

# WIRE CURRENT
# Every routed signal and clock wire and every via of each level against the technology LEF's RMS and average
# current limits at ss and ff in the functional and shift modes, from the final DEF, the parasitics that make
# check-parasitics leaves (coupling kept) and a timing session of the level in each mode and corner. The partition
# is judged on the kit's technology LEF, each top on the copy that it was routed with. Each level's report goes to
# WIRE_CURRENT/LEVEL.txt and every item over its limit to WIRE_CURRENT/LEVEL_over.txt. Items of one level and class
# that signoff/pending lists as wire_current_LEVEL_CLASS stay open.
WIRE_CURRENT := $(CHECKS)/wire_current
wire_current_tech = $(if $(filter $(TOPS),$(1)),$(TOP_TECH_LEF),$(firstword $(LEVEL_LEFS)))
wire_current_lefs = $(wordlist 2,$(words $(LEVEL_LEFS)),$(LEVEL_LEFS)) \
	$(if $(filter $(TOPS),$(1)),$(filter %.lef,$(call kit_views,$(sram_$(1))) $(GROUP_VIEWS)))
# The extractions of level $(1) by corner, each prefixed with $(2)
wire_current_spefs = $(2)ss_100C_1v60=$(CHECKS)/level/$(1)_max.spef $(2)ff_n40C_1v95=$(CHECKS)/level/$(1)_min.spef
# A top also reads the partition's extraction for its input pins, and the partition reads each top for the nets on
# its output pins
wire_current_views = \
	$(foreach corner,ss_100C_1v60 ff_n40C_1v95,--group-lib $(corner)=$(BUILD)/trg_group/trg_group_$(corner).lib) \
	$(if $(filter $(TOPS),$(1)),--tree --sram-lib $(BUILD)/kit/$(sram_$(1)).lib \
		$(addprefix --group-spef ,$(call wire_current_spefs,trg_group)), \
	$(foreach top,$(TOPS),--top $(top) --top-netlist $(top)=$(CHECKS)/level/$(top).v \
		--top-sram-lib $(top)=$(BUILD)/kit/$(sram_$(top)).lib \
		$(addprefix --top-spef ,$(call wire_current_spefs,$(top),$(top):))))

# The judgement of one level: $(1) level, $(2) its DEF, $(3) folder of its report and sessions
wire_current_run = LAYOUT="$(LAYOUT)" $(PYTHON) scripts/wire_current.py --build $(BUILD) --level $(1) --def $(2) \
	--tech-lef $(call wire_current_tech,$(1)) $(addprefix --lef ,$(call wire_current_lefs,$(1))) \
	--netlist $(CHECKS)/level/$(1).v $(addprefix --spef ,$(call wire_current_spefs,$(1))) \
	$(call wire_current_views,$(1)) --work $(3)/sessions \
	--table $(3)/$(1).txt --over $(3)/$(1)_over.txt --threads $(THREADS) --time-limit $(CHECK_TIME_LIMIT)

wire-current:
	@mkdir -p $(WIRE_CURRENT)
	@status=0; \
	$(foreach level,$(LEVELS),$(call wire_current_run,$(level),$(BUILD)/$(level)/9_final.def,$(WIRE_CURRENT)) \
		> $(WIRE_CURRENT)/$(level).log 2>&1 || status=1; \
		cat $(WIRE_CURRENT)/$(level).log;) \
	if [ $$status -eq 0 ]; then echo "wire-current: PASS"; else echo "wire-current: FAIL"; fi; \
	exit $$status

# The check must fail on a copy of the top's final DEF whose widest tree wire, in the tree net nearest the clock
# port and nearest that net's driver, is narrowed, and whose via arrays at that wire's ends keep one cut. Every tree
# wire of release 3.1 already runs at its layer's minimum width on single-cut vias, and the trunk's met5 would carry
# its current even at met1's width, so the wire is narrowed to WIRE_CURRENT_CASE_WIDTH (um). The run reads no
# pending rows, so that no row of signoff/pending can hold the narrowed wire open.
WIRE_CURRENT_CASE := $(WIRE_CURRENT)/case
WIRE_CURRENT_CASE_WIDTH ?= 0.01
wire-current-case:
	@rm -rf $(WIRE_CURRENT_CASE)
	@mkdir -p $(WIRE_CURRENT_CASE)
	@$(PYTHON) tests/cases/wire_current_narrowed.py --build $(BUILD) --level marina_trg --width $(WIRE_CURRENT_CASE_WIDTH) \
		$(BUILD)/marina_trg/9_final.def $(WIRE_CURRENT_CASE)/9_final.def > $(WIRE_CURRENT_CASE)/narrowed.txt \
		|| { echo "wire-current-case: FAIL, no narrowed copy made"; exit 1; }
	@if cmp -s $(BUILD)/marina_trg/9_final.def $(WIRE_CURRENT_CASE)/9_final.def; then \
		echo "wire-current-case: FAIL, the case changed nothing in the DEF"; exit 1; fi
	@read net layer width x y before cuts < $(WIRE_CURRENT_CASE)/narrowed.txt; \
	echo "wire-current-case: $$net's $$layer wire at ($$x, $$y) narrowed from $$before to $$width um, $$cuts via array(s) cut"; \
	$(call wire_current_run,marina_trg,$(WIRE_CURRENT_CASE)/9_final.def,$(WIRE_CURRENT_CASE)) --pending /dev/null \
		> $(WIRE_CURRENT_CASE)/check.log 2>&1; \
	status=$$?; \
	pattern="^FAIL wire-current marina_trg [^ ]* [^ ]* tree: $$net wire $$layer $$width um at "; \
	grep "$$pattern" $(WIRE_CURRENT_CASE)/marina_trg_over.txt | sed 's/^/$@, from the check: /'; \
	if [ $$status -eq 1 ] && grep -q "$$pattern" $(WIRE_CURRENT_CASE)/marina_trg_over.txt; then \
		echo "wire-current-case: PASS, the check failed on $$net's narrowed $$layer wire"; \
	else \
		echo "wire-current-case: FAIL, the check ended with $$status"; \
		exit 1; \
	fi

# CROSSTALK ON TIMING
# Each flat run of the flat timing report and each level alone of the level slack, in each mode and corner, timed
# three times: as sign-off counts its couplings, with every coupling at its worst on each side (the bound), and with
# only the couplings whose aggressor can switch while its victim does (windowed). Each run has a folder under
# CROSSTALK, flat_TOP/MODE_CORNER for a flat run and LEVEL/MODE_CORNER for a level alone. The inputs are read as
# check-parasitics and check-flat-timing left them, and no stage is rebuilt. Scopes run side by side in
# CROSSTALK_JOBS sessions that share THREADS between them. Misses of one kind of figure (setup, hold, insertion,
# skew, tap spread or port registers) that signoff/pending lists as crosstalk_KIND stay open in every run.
.PHONY: crosstalk crosstalk-case crosstalk-sessions
CROSSTALK := $(CHECKS)/crosstalk
CROSSTALK_SCOPES ?= $(addprefix flat_,$(TOPS)) $(LEVELS)
CROSSTALK_RUNS ?= $(FLAT_RUNS)
CROSSTALK_PARASITICS ?= $(CHECKS)/level
CROSSTALK_JOBS ?= 2
CROSSTALK_THREADS := $(shell echo $$(( $(THREADS) / $(CROSSTALK_JOBS) > 0 ? $(THREADS) / $(CROSSTALK_JOBS) : 1 )))
CROSSTALK_KEEP_PARASITICS ?= 0
CROSSTALK_REPORT ?= $(CROSSTALK)/report.txt
CROSSTALK_GROUPS := u_group0 u_group1 u_group2 u_group3

# One session: $(1) its environment, where @PASS@ stands for the pass, $(2) the session script, $(3) the run's folder,
# $(4) the pass
crosstalk_session = if [ -z "$$failed" ]; then \
	env $(subst @PASS@,$(4),$(1)) DATA=$(3)/$(4).txt CROSSTALK_DATA=$(3)/$(4).crosstalk.txt \
		timeout $(CHECK_TIME_LIMIT) $(LAYOUT) $(2) > $(3)/$(4).log 2>&1; \
	code=$$?; echo $$code > $(3)/$(4).status; [ $$code -eq 0 ] || failed=$(4); \
fi;

# One filter of the parasitics: $(1) its inputs, $(2) the run's folder, $(3) the pass, $(4) the session it reads
crosstalk_filter = if [ -z "$$failed" ]; then \
	timeout $(CHECK_TIME_LIMIT) $(PYTHON) scripts/crosstalk_windows.py --pass $(3) $(1) --session $(2)/$(4).crosstalk.txt \
		--out $(2)/$(3) > $(2)/$(3)_filter.log 2>&1; \
	code=$$?; echo $$code > $(2)/$(3)_filter.status; [ $$code -eq 0 ] || failed=$(3)_filter; \
fi;

# The three sessions of one run: $(1) the session script, $(2) its environment, $(3) the filter's inputs, $(4) the
# environment of the late and early parasitics, $(5) the run's folder, $(6) the environment of the clock records
define crosstalk_passes
folder=$(strip $(5)); \
rm -rf $$folder; mkdir -p $$folder; failed=; \
$(call crosstalk_session,$(2) $(6),$(1),$$folder,nominal) \
$(call crosstalk_filter,$(3),$$folder,bound,nominal) \
$(call crosstalk_session,$(2) $(4) CROSSTALK_PINS=all,$(1),$$folder,bound) \
$(call crosstalk_filter,$(3),$$folder,windowed,bound) \
$(call crosstalk_session,$(2) $(4) $(6) CROSSTALK_STAGES=1 NOMINAL_RECORDS=$$folder/nominal.crosstalk.txt,$(1),$$folder,windowed) \
[ -z "$$failed" ] || echo "the $$failed step ended with $$(cat $$folder/$$failed.status), log in $$folder/$$failed.log"; \
[ "$(CROSSTALK_KEEP_PARASITICS)" = 1 ] || rm -rf $$folder/bound/late $$folder/bound/early $$folder/windowed/late \
	$$folder/windowed/early;
endef

# The runs of one top with the partition's netlist under each instance: $(1) top, $(2) the folder of the scopes,
# $(3) the folder of the parasitics, $(4) the runs
define crosstalk_flat
for run in $(4); do \
	mode=$${run%%_*}; \
	corner=$${run#*_}; \
	case $$corner in ss*) bound=max;; *) bound=min;; esac; \
	echo "crosstalk of $(1) flat in $$mode at $$corner"; \
	$(call crosstalk_passes,scripts/flat_timing.tcl,\
		LEVEL=$(1) MODE=$$mode CORNER=$$corner THREADS=$(THREADS) BUILD_ROOT=$(BUILD) \
		SRAM_LIB=$(BUILD)/kit/$(sram_$(1)).lib CONSTRAINTS=$(FLAT_CONSTRAINTS) GROUP_NETLIST=$(FLAT_GROUP_NETLIST) \
		TOP_NETLIST=$(call flat_top_netlist,$(1)) GROUP_SPEF=$(3)/trg_group_$$bound.spef \
		TOP_SPEF=$(3)/$(1)_$$bound.spef CLASS_DATA=$(2)/flat_$(1)/$$run/@PASS@.classes.txt,\
		--level $(1)=$(3)/$(1)_$$bound.spef \
		$(foreach group,$(CROSSTALK_GROUPS),--instance $(group)=$(3)/trg_group_$$bound.spef),\
		SPEF_LATE=$(2)/flat_$(1)/$$run/@PASS@/late SPEF_EARLY=$(2)/flat_$(1)/$$run/@PASS@/early,\
		$(2)/flat_$(1)/$$run,CROSSTALK_CLOCKS=1) \
done;
endef

# The runs of one level alone: $(1) level, $(2) the folder of the scopes, $(3) the folder of the parasitics, $(4) the
# runs
define crosstalk_level
for run in $(4); do \
	mode=$${run%%_*}; \
	corner=$${run#*_}; \
	case $$corner in ss*) bound=max;; *) bound=min;; esac; \
	echo "crosstalk of $(1) alone in $$mode at $$corner"; \
	$(call crosstalk_passes,scripts/level_timing.tcl,\
		LEVEL=$(1) MODE=$$mode CORNER=$$corner THREADS=$(THREADS) BUILD_ROOT=$(BUILD) \
		NETLIST=$(CHECKS)/level/$(1).v SPEF=$(3)/$(1)_$$bound.spef \
		GROUP_LIB=$(BUILD)/trg_group/trg_group_$$corner.lib $(if $(sram_$(1)),SRAM_LIB=$(BUILD)/kit/$(sram_$(1)).lib) \
		CONSTRAINTS=$(LEVEL_CONSTRAINTS),\
		--level $(1)=$(3)/$(1)_$$bound.spef,\
		SPEF_LATE=$(2)/$(1)/$$run/@PASS@/late/$(1).spef SPEF_EARLY=$(2)/$(1)/$$run/@PASS@/early/$(1).spef,\
		$(2)/$(1)/$$run,) \
done;
endef

# Scopes go round the lanes in turn, and each lane runs its scopes one after another
crosstalk_lane = $(foreach number,$(shell seq $(1) $(CROSSTALK_JOBS) $(words $(CROSSTALK_SCOPES))),$(word $(number),$(CROSSTALK_SCOPES)))
crosstalk_scope = $(if $(filter flat_%,$(1)),$(call crosstalk_flat,$(patsubst flat_%,%,$(1)),$(2),$(3),$(4)),$(call crosstalk_level,$(1),$(2),$(3),$(4)))

crosstalk-sessions: THREADS = $(CROSSTALK_THREADS)
crosstalk-sessions:
	@mkdir -p $(CROSSTALK)
	@$(foreach lane,$(shell seq 1 $(CROSSTALK_JOBS)),( true; $(foreach scope,$(call crosstalk_lane,$(lane)),$(call crosstalk_scope,$(scope),$(CROSSTALK),$(CROSSTALK_PARASITICS),$(CROSSTALK_RUNS))) ) \
		> $(CROSSTALK)/lane_$(lane).log 2>&1 &) \
	wait; \
	cat $(foreach lane,$(shell seq 1 $(CROSSTALK_JOBS)),$(CROSSTALK)/lane_$(lane).log)

crosstalk: crosstalk-sessions
	@$(PYTHON) scripts/crosstalk_report.py --root $(CROSSTALK) --scopes "$(CROSSTALK_SCOPES)" --runs "$(CROSSTALK_RUNS)" \
		--levels $(CHECKS)/level/levels.json --tops "$(TOPS)" \
		$(foreach top,$(TOPS),--flat-record $(top)=$(call flat_data,$(top))) --report $(CROSSTALK_REPORT)

# The check must fail on a copy of the partition's fast parasitics in which the net into the flip-flop with the least
# setup slack of the partition alone in shift at ff gets 1 pF of coupling to a net timed from both clocks, naming
# that flip-flop. The run's setup must pass on the parasitics as they are. Both judgements read no pending rows, so
# that no row of signoff/pending can hold the miss open.
CROSSTALK_CASE := $(CROSSTALK)/case
CROSSTALK_CASE_MODE := shift
CROSSTALK_CASE_CORNER := ff_n40C_1v95
CROSSTALK_CASE_RUN := $(CROSSTALK_CASE_MODE)_$(CROSSTALK_CASE_CORNER)
crosstalk_case_label = crosstalk trg_group $(CROSSTALK_CASE_MODE) $(CROSSTALK_CASE_CORNER)
crosstalk-case:
	@rm -rf $(CROSSTALK_CASE)
	@mkdir -p $(CROSSTALK_CASE)/parasitics
	@$(call crosstalk_level,trg_group,$(CROSSTALK_CASE)/original,$(CHECKS)/level,$(CROSSTALK_CASE_RUN))
	@$(PYTHON) scripts/crosstalk_report.py --root $(CROSSTALK_CASE)/original --scopes trg_group \
		--runs $(CROSSTALK_CASE_RUN) --levels $(CHECKS)/level/levels.json --tops "$(TOPS)" --pending /dev/null \
		--report $(CROSSTALK_CASE)/original.txt > $(CROSSTALK_CASE)/original.log; \
	grep '^crosstalk trg_group' $(CROSSTALK_CASE)/original.log | sed 's/^/$@, from the check: /'; \
	grep -q '^$(crosstalk_case_label): [A-Z]*, setup PASS ' $(CROSSTALK_CASE)/original.log || \
		{ echo "crosstalk-case: FAIL, setup does not pass on the parasitics as they are"; exit 1; }
	@$(PYTHON) tests/cases/crosstalk_coupling.py --run $(CROSSTALK_CASE)/original/trg_group/$(CROSSTALK_CASE_RUN) \
		$(CHECKS)/level/trg_group_min.spef $(CROSSTALK_CASE)/parasitics/trg_group_min.spef \
		> $(CROSSTALK_CASE)/coupled.txt || { echo "crosstalk-case: FAIL, no copy made"; exit 1; }
	@if cmp -s $(CHECKS)/level/trg_group_min.spef $(CROSSTALK_CASE)/parasitics/trg_group_min.spef; then \
		echo "crosstalk-case: FAIL, the case changed nothing in the parasitics"; exit 1; fi
	@$(call crosstalk_level,trg_group,$(CROSSTALK_CASE)/coupled,$(CROSSTALK_CASE)/parasitics,$(CROSSTALK_CASE_RUN))
	@read endpoint victim aggressor slack < $(CROSSTALK_CASE)/coupled.txt; \
	$(PYTHON) scripts/crosstalk_report.py --root $(CROSSTALK_CASE)/coupled --scopes trg_group --runs $(CROSSTALK_CASE_RUN) \
		--levels $(CHECKS)/level/levels.json --tops "$(TOPS)" --pending /dev/null --report $(CROSSTALK_CASE)/report.txt \
		> $(CROSSTALK_CASE)/report.log; \
	status=$$?; \
	grep '^crosstalk' $(CROSSTALK_CASE)/report.log | sed 's/^/$@, from the check: /'; \
	if [ $$status -eq 1 ] && grep '^$(crosstalk_case_label): FAIL, setup FAIL ' $(CROSSTALK_CASE)/report.log \
			| grep -qF " ns at $$endpoint ("; then \
		echo "crosstalk-case: PASS, the check failed on $$endpoint (windowed setup $$slack ns on the unchanged parasitics), whose net $$victim was coupled to $$aggressor"; \
	else \
		echo "crosstalk-case: FAIL, the check ended with $$status"; \
		exit 1; \
	fi

# GLITCH ON CLOCK, RESET AND LATCH-ENABLE NETS
# The peak that coupled aggressors can put on each net of the clock networks, the latch and clock-gate enables and
# the fan-in of the asynchronous clears and presets while its driver holds it, at ss and ff in both modes, against
# the input threshold of every cell that the net reaches. Each level is timed alone on the netlist and extractions of
# check-parasitics, which this check reads and does not run. The thresholds come from DC sweeps of the kit's cell
# and SRAM netlists and are kept in a table, derived again when the generator changes or a new cell pin appears.
.PHONY: glitch glitch-sessions glitch-thresholds glitch-case

GLITCH := $(CHECKS)/glitch
GLITCH_LEVELS ?= $(LEVELS)
GLITCH_CORNERS := ss_100C_1v60 ff_n40C_1v95
GLITCH_TABLE := $(GLITCH)/thresholds.txt
# The whole table takes about 200 s on four threads, and four times that on one
GLITCH_THRESHOLD_TIME_LIMIT ?= 1800
KIT_SPICE := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice
glitch_libs = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
	$(foreach top,$(TOPS),$(BUILD)/kit/$(sram_$(top)).lib) $(BUILD)/trg_group/trg_group_$(1).lib
# The partition clears its configuration from cfg_rst_n synchronously, so no clear pin lies in its fan-out. It is
# judged as a reset all the same, with the bypass cell and synchronizer that drive it in each top.
GLITCH_RESET_PORTS := cfg_rst_n
glitch_options = --levels $(1) --reset-ports $(GLITCH_RESET_PORTS) \
	$(foreach corner,$(GLITCH_CORNERS),--liberty "$(corner)=$(call glitch_libs,$(corner))")
glitch_spefs = $(foreach level,$(1),--spef $(level):ss_100C_1v60=$(CHECKS)/level/$(level)_max.spef \
	--spef $(level):ff_n40C_1v95=$(CHECKS)/level/$(level)_min.spef)

# The sessions of one level: $(1) level
define glitch_sessions
for run in $(FLAT_RUNS); do \
	mode=$${run%%_*}; \
	corner=$${run#*_}; \
	case $$corner in ss*) bound=max;; *) bound=min;; esac; \
	echo "timing $(1) in $$mode at $$corner for the glitch check"; \
	LEVEL=$(1) MODE=$$mode CORNER=$$corner THREADS=$(THREADS) BUILD_ROOT=$(BUILD) \
	DATA=$(GLITCH)/sessions/$(1)_$$run.txt NETLIST=$(CHECKS)/level/$(1).v SPEF=$(CHECKS)/level/$(1)_$$bound.spef \
	GROUP_LIB=$(BUILD)/trg_group/trg_group_$$corner.lib $(if $(sram_$(1)),SRAM_LIB=$(BUILD)/kit/$(sram_$(1)).lib) \
	CONSTRAINTS=constraints timeout $(CHECK_TIME_LIMIT) $(LAYOUT) scripts/glitch_nets.tcl \
		> $(GLITCH)/sessions/$(1)_$$run.log 2>&1 \
		|| echo "the session ended with $$?, log in $(GLITCH)/sessions/$(1)_$$run.log"; \
done;
endef

glitch-sessions:
	@mkdir -p $(GLITCH)/sessions
	@rm -f $(GLITCH)/sessions/*.txt $(GLITCH)/sessions/*.sdc
	@$(foreach level,$(GLITCH_LEVELS),$(call glitch_sessions,$(level)))

# The cell pins that receive a victim net, rewritten only when they change
$(GLITCH)/receivers.txt: glitch-sessions scripts/glitch.py
	@timeout $(CHECK_TIME_LIMIT) $(PYTHON) scripts/glitch.py receivers --sessions $(GLITCH)/sessions \
		$(call glitch_options,$(GLITCH_LEVELS)) --out $@.new \
		|| { echo "glitch: FAIL, the receiving cells could not be listed"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GLITCH_TABLE): $(GLITCH)/receivers.txt scripts/glitch_threshold.py
	@timeout $(GLITCH_THRESHOLD_TIME_LIMIT) $(PYTHON) scripts/glitch_threshold.py --receivers $< --netlist $(KIT_SPICE) \
		$(foreach top,$(TOPS),--netlist $(SRAM_DIR)/spice/$(sram_$(top)).spice) --work $(GLITCH)/thresholds \
		--table $@ --threads $(THREADS) --time-limit $(CHECK_TIME_LIMIT) \
		|| { echo "glitch: FAIL, the thresholds could not be derived (ended with $$?)"; exit 1; }

glitch-thresholds: $(GLITCH_TABLE)

glitch: $(GLITCH_TABLE)
	@timeout $(CHECK_TIME_LIMIT) $(PYTHON) scripts/glitch.py judge --sessions $(GLITCH)/sessions \
		$(call glitch_options,$(GLITCH_LEVELS)) $(call glitch_spefs,$(GLITCH_LEVELS)) \
		--thresholds $(GLITCH_TABLE) --out $(GLITCH)/report.txt; \
	status=$$?; \
	if [ $$status -gt 1 ]; then echo "FAIL glitch: the judge ended with $$status"; echo "glitch: FAIL"; fi; \
	exit $$status

# The check must fail on a copy of the partition's slow extraction in which the clock leaf net with the most
# coupling has every coupling capacitance 40 times as large, and name that net
GLITCH_CASE := $(GLITCH)/case
GLITCH_CASE_FACTOR ?= 40
glitch-case: $(GLITCH_TABLE)
	@rm -rf $(GLITCH_CASE)
	@mkdir -p $(GLITCH_CASE)
	@$(PYTHON) tests/cases/glitch_coupling.py --session $(GLITCH)/sessions/trg_group_func_ss_100C_1v60.txt \
		--factor $(GLITCH_CASE_FACTOR) $(CHECKS)/level/trg_group_max.spef $(GLITCH_CASE)/trg_group_max.spef \
		> $(GLITCH_CASE)/scaled.txt || { echo "glitch-case: FAIL, no copy made"; exit 1; }
	@if cmp -s $(CHECKS)/level/trg_group_max.spef $(GLITCH_CASE)/trg_group_max.spef; then \
		echo "glitch-case: FAIL, the case changed nothing in the extraction"; exit 1; fi
	@read net count < $(GLITCH_CASE)/scaled.txt; \
	$(PYTHON) scripts/glitch.py judge --sessions $(GLITCH)/sessions $(call glitch_options,trg_group) \
		--runs func_ss_100C_1v60 shift_ss_100C_1v60 --spef trg_group:ss_100C_1v60=$(GLITCH_CASE)/trg_group_max.spef \
		--thresholds $(GLITCH_TABLE) --pending /dev/null > $(GLITCH_CASE)/report.log; \
	status=$$?; \
	grep -E '^(FAIL|glitch( [a-z0-9_]+)?: (PASS|FAIL))' $(GLITCH_CASE)/report.log | head -n 5 | sed 's/^/$@, from the check: /'; \
	if [ $$status -eq 1 ] && grep -qF "FAIL glitch trg_group func ss_100C_1v60 $$net: peak" $(GLITCH_CASE)/report.log \
			&& grep -q '^glitch: FAIL$$' $(GLITCH_CASE)/report.log; then \
		echo "glitch-case: PASS, the check failed on $$net with its $$count couplings $(GLITCH_CASE_FACTOR) times as large"; \
	else \
		echo "glitch-case: FAIL, the check ended with $$status"; \
		exit 1; \
	fi
