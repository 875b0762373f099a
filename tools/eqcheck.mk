# EQUIVALENCE
# The last checkpoint of the layout flow, which the check proves equal to the RTL
EQUIV_STAGE ?= 5_place
EQUIV_BUDGET ?= 600
EQCHECK ?= eqcheck

# The checker refuses paths through symbolic links, and build/ is one. It runs in each level's folder, with its
# inputs one folder below.
EQUIV_ROOT = $(realpath $(BUILD))/eqcheck
EQUIV_LEVELS := $(foreach level,$(LEVELS),equiv-$(level))

.PHONY: equiv $(EQUIV_LEVELS)

equiv: $(EQUIV_LEVELS)

# Runs a step of one level's check with its log and run time under logs/. The build folder is given by its real
# path, which the job file then takes for the libraries of the build.
equiv_step = LEVEL=$(1) BUILD_ROOT=$(realpath $(BUILD)) THREADS=$(THREADS) EQUIV_DIR=$(EQUIV_ROOT)/$(1) $(3) /usr/bin/time -f '%e s, %M KB' -o $(EQUIV_ROOT)/$(1)/logs/$(2).time $(4) > $(EQUIV_ROOT)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(EQUIV_ROOT)/$(1)/logs/$(2).log; exit 1; }

# $(1) level
define equiv_rules
equiv-$(1): $(BUILD)/$(1)/$(EQUIV_STAGE)$(if $(filter 1_synth,$(EQUIV_STAGE)),.v,.odb) $(BUILD)/$(1)/1_synth.v
	rm -rf $(EQUIV_ROOT)/$(1)
	mkdir -p $(EQUIV_ROOT)/$(1)/in $(EQUIV_ROOT)/$(1)/logs
	cp -r $(BUILD)/$(1)/1_synth.stages $(EQUIV_ROOT)/$(1)/in/stages
	$$(call equiv_step,$(1),netlist,EQUIV_STAGE=$(EQUIV_STAGE),$(LAYOUT) tools/eqcheck/netlist.tcl)
	$$(call equiv_step,$(1),reference,RTL="$(RTL)" EQUIV_BUDGET=$(EQUIV_BUDGET),$(GATESYN) tools/eqcheck/reference.tcl)
	cd $(EQUIV_ROOT)/$(1) && /usr/bin/time -f '%e s, %M KB' -o logs/eqcheck.time $(EQCHECK) --config job.yaml > logs/eqcheck.out 2>&1; \
	status=$$$$?; cat $(EQUIV_ROOT)/$(1)/logs/eqcheck.out; echo "$(1): $(EQUIV_STAGE) against the RTL, exit $$$$status, $$$$(tail -1 $(EQUIV_ROOT)/$(1)/logs/eqcheck.time)"; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))
