# CONTINUOUS INTEGRATION AND SIGN-OFF
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
CI := $(BUILD)/ci
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-flow ci-early ci-checks ci-equiv signoff partition-ir-d256

ci: ci-function ci-flow ci-early ci-checks ci-equiv

# The sign-off command's bench, coverage and mutants, then the RTL bench with the runs that reach inside the design,
# for the 512-word line of marina_trg and the 256-word line of marina_trg_d256
ci-function:
	$(SIGNOFF) run signoff/trg_group.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI)/function_trg_group
	$(SIGNOFF) run signoff/marina_trg.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI)/function_marina_trg
	$(BENCH_MAKE) BENCH_BUILD=$(CI)/bench
	$(SIGNOFF) run signoff/marina_trg_d256.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI)/function_marina_trg_d256
	$(BENCH_MAKE_D256) BENCH_BUILD=$(CI)/bench_d256

ci-flow: route-all
	$(MAKE) --no-print-directory flow-gate

# Constraints and taps of each level on its placed layout. Every level runs, also after one has failed.
ci-early: place-all
	@status=0; \
	for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml --early $(BUILD)/$$level/5_place.def -j $(SIGNOFF_JOBS) --out $(CI)/early_$$level \
			|| status=1; \
	done; \
	exit $$status

ci-checks: route-all
	$(MAKE) --no-print-directory check-floorplan check-floorplan-case
	$(MAKE) --no-print-directory check-scan check-scan-case
	$(MAKE) --no-print-directory pending-rows-case
	$(MAKE) --no-print-directory check-bench-lists check-bench-lists-case check-bench-lists-derivative-case
	$(MAKE) --no-print-directory eco-case eco-empty-check
	$(MAKE) --no-print-directory tree-layers tree-layers-case tree-rows-case tree-blockage-case

# The last netlist of every level against the RTL, each level with its own defines
ci-equiv: route-all
	$(MAKE) --no-print-directory -k equiv EQUIV_STAGE=9_final

# Every level rebuilt and signed off in full, the partition first and then both tops, then the project's own checks, then the ECO
# stage's two cases on the base just signed off, and each ECO that has a sign-off configuration of its own
SIGNOFF_ECOS := $(patsubst signoff/marina_trg-%.toml,%,$(wildcard signoff/marina_trg-*.toml))
# Every step runs, also after one has failed, and the target fails at the end if any did. The checks build nothing,
# so the views that they read beyond the routed levels are built first.
signoff: route-all power-sources $(BUS_REPEATERS_INPUTS)
	@status=0; \
	$(SIGNOFF) run signoff/trg_group.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/marina_trg.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/marina_trg_d256.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory partition-ir-d256 || status=1; \
	$(BENCH_MAKE) BENCH_BUILD=$(BUILD)/bench || status=1; \
	$(BENCH_MAKE_D256) BENCH_BUILD=$(BUILD)/bench_d256 || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory eco-case eco-empty-check || status=1; \
	for eco in $(SIGNOFF_ECOS); do $(MAKE) --no-print-directory eco-signoff ECO=$$eco || status=1; done; \
	echo "make signoff: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL, see the steps above)"; \
	exit $$status

# The partition is signed off with the crossings of marina_trg's met5 straps as its feed points. This runs sign-off's
# IR group on it with the crossings of the derivative's straps in their place, from a copy of its configuration
# that names them, in a folder of its own.
PARTITION_IR_D256 := $(BUILD)/partition_ir_d256
partition-ir-d256: $(BUILD)/marina_trg_d256/final.def $(BUILD)/trg_group/final.def
	@mkdir -p $(PARTITION_IR_D256)
	@$(PYTHON) scripts/power_sources.py --top $(BUILD)/marina_trg_d256/final.def --partition $(BUILD)/trg_group/final.def \
		--output $(PARTITION_IR_D256)/sources.toml
	@sed -e 's#"signoff/trg_group.sources.toml"#"$(PARTITION_IR_D256)/sources.toml"#' -e '1a name = "trg_group"' \
		signoff/trg_group.toml > $(PARTITION_IR_D256)/trg_group.toml
	@if cmp -s signoff/trg_group.toml $(PARTITION_IR_D256)/trg_group.toml; then \
		echo "partition-ir-d256: FAIL, the configuration names no feed points to replace"; exit 1; fi
	@$(SIGNOFF) run $(PARTITION_IR_D256)/trg_group.toml --only ir -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/trg_group_d256_feed \
		> $(PARTITION_IR_D256)/signoff.log 2>&1; \
	grep -E '^(PASS|FAIL) +ir ' $(PARTITION_IR_D256)/signoff.log; \
	if grep -qE '^PASS +ir ' $(PARTITION_IR_D256)/signoff.log; then echo "partition-ir-d256: PASS"; \
	else echo "partition-ir-d256: FAIL, log in $(PARTITION_IR_D256)/signoff.log"; exit 1; fi
