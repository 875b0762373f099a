THREADS ?= 8
LEVEL ?= trg_group
BUILD := build
LEVELS := trg_group marina_trg marina_trg_d256
TOPS := marina_trg marina_trg_d256
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

include tools/tools.mk

OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3
RTL := $(sort $(wildcard rtl/*.sv))
# The bench's own make file runs at 9.09 ns unless told; the project runs it at the design's period
CLK_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"))')
BENCH_MAKE = $(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_PERIOD_NS=$(CLK_PERIOD_NS)
# The derivative marina_trg_d256 runs the same bench on a 256-word line, at its own design's period
CLK_PERIOD_NS_D256 := $(shell $(PYTHON) -c 'import json; print(next(c["period_ns"] for c in json.load(open("designs/marina_trg_d256.json"))["clocks"] if c["port"] == "clk"))')
BENCH_MAKE_D256 = $(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DEPTH=256 BENCH_PERIOD_NS=$(CLK_PERIOD_NS_D256)
FLOW := flow/common.tcl flow/kit.tcl flow/wire_rc.tcl $(LAYOUT_HOOKS)
# Each top's delay-line macro, and the settings that each level's stages read
sram_marina_trg := sky130_sram_2kbyte_1rw1r_32x512_8
sram_marina_trg_d256 := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM := $(sram_marina_trg)
settings_trg_group := flow/trg_group.tcl
settings_marina_trg := flow/marina_trg.tcl flow/top.tcl
settings_marina_trg_d256 := flow/marina_trg_d256.tcl flow/top.tcl
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
kit_views = $(BUILD)/kit/$(1).lef $(BUILD)/kit/$(1).lib
KIT_VIEWS := $(call kit_views,$(SRAM))
GROUP_VIEWS := $(BUILD)/trg_group/trg_group.lef $(foreach corner,$(CORNERS),$(BUILD)/trg_group/trg_group_$(corner).lib)

.PHONY: all synth floorplan scan pdn place views place-all cts groute route trim final route-all handoff $(addprefix handoff-,$(LEVELS)) flow-gate flow-gate-case FORCE
.DELETE_ON_ERROR:

all: route-all

synth: $(BUILD)/$(LEVEL)/1_synth.v
floorplan: $(BUILD)/$(LEVEL)/2_floorplan.odb
scan: $(BUILD)/$(LEVEL)/3_scan.odb
pdn: $(BUILD)/$(LEVEL)/4_pdn.odb
place: $(BUILD)/$(LEVEL)/5_place.odb $(BUILD)/$(LEVEL)/5_place.png
views: $(GROUP_VIEWS)
place-all: $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_place.odb $(BUILD)/$(level)/5_place.png)
cts: $(BUILD)/$(LEVEL)/6_cts.odb
groute: $(BUILD)/$(LEVEL)/7_groute.odb $(BUILD)/$(LEVEL)/7_groute_congestion.png
route: $(BUILD)/$(LEVEL)/8_route.odb
trim: $(BUILD)/$(LEVEL)/8_trim.odb
final: $(BUILD)/$(LEVEL)/9_final.odb $(BUILD)/$(LEVEL)/9_final.png
route-all: $(foreach level,$(LEVELS),$(BUILD)/$(level)/9_final.odb $(BUILD)/$(level)/9_final.png $(BUILD)/$(level)/7_groute_congestion.png)

# A stage runs again only when the content of one of its inputs changes. Each stage keeps the sums of its inputs
# in a stamp, which is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage of one level with its log and run time under logs/ of the level's folder, or of the folder $(5)
run_log = $(or $(5),$(BUILD)/$(1))/logs/$(2)
run = LEVEL=$(1) BUILD_ROOT=$(BUILD) THREADS=$(THREADS) $(3) /usr/bin/time -f '%e s, %M KB' -o $(run_log).time $(4) > $(run_log).log 2>&1 || { tail -20 $(run_log).log; exit 1; }

# EXTRACTION RULES
# Sign-off extracts the slow corner with maximum wires, the fast one with minimum and the typical one with nominal
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
rc_rules = $(RC_RULES_DIR)/rules.openrcx.sky130A.$(if $(filter ss_%,$(1)),max,$(if $(filter ff_%,$(1)),min,nom)).calibre

# MACRO VIEWS
# $(1) macro; the 2 KB macro's stamp keeps its first name
kit_stamp = $(BUILD)/kit/$(if $(filter $(SRAM),$(1)),views,$(1)_views).inputs
define kit_rules
$(call kit_stamp,$(1)): $(SRAM_DIR)/lef/$(1).lef $(SRAM_DIR)/lib/$(1)_TT_1p8V_25C.lib flow/macro_views.tcl FORCE
	$$(stamp)

$(call kit_views,$(1)) &: $(call kit_stamp,$(1))
	tclsh flow/macro_views.tcl lef $(SRAM_DIR)/lef/$(1).lef $(BUILD)/kit/$(1).lef
	tclsh flow/macro_views.tcl liberty $(SRAM_DIR)/lib/$(1)_TT_1p8V_25C.lib $(BUILD)/kit/$(1).lib
endef
$(foreach top,$(TOPS),$(eval $(call kit_rules,$(sram_$(top)))))

# The tops route on a copy of the technology LEF that gives met3 and met4 their smallest hole
TOP_TECH_LEF := $(BUILD)/kit/sky130_fd_sc_hd.tlef
$(BUILD)/kit/tech.inputs: $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef flow/macro_views.tcl FORCE
	$(stamp)

$(TOP_TECH_LEF): $(BUILD)/kit/tech.inputs
	tclsh flow/macro_views.tcl tech $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $@

# STAGES OF A LEVEL
# $(1) level, $(2) macro views the level reads, $(3) its clock tree script, $(4) layouts of its macros, $(5) the clock
# latency that its partitions measured
define level_rules
$(BUILD)/$(1)/1_synth.inputs: $(RTL) tools/synth.tcl $(FLOW) $(settings_$(1)) constraints/$(1)_func.sdc constraints/$(1)_flow.sdc $(2) FORCE
	$$(stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.inputs
	$$(call run,$(1),1_synth,RTL="$(RTL)",$(SYNTHESIZE) $$@)

$(BUILD)/$(1)/2_floorplan.inputs: $(BUILD)/$(1)/1_synth.v flow/floorplan.tcl $(FLOW) $(settings_$(1)) $(2) FORCE
	$$(stamp)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.inputs
	$$(call run,$(1),2_floorplan,,$(LAYOUT) flow/floorplan.tcl)

$(BUILD)/$(1)/3_scan.inputs: $(BUILD)/$(1)/2_floorplan.odb flow/scan.tcl $(FLOW) $(settings_$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/3_scan.inputs
	$$(call run,$(1),3_scan,,$(LAYOUT) flow/scan.tcl)

$(BUILD)/$(1)/4_pdn.inputs: $(BUILD)/$(1)/3_scan.odb flow/pdn.tcl $(FLOW) $(settings_$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/4_pdn.odb: $(BUILD)/$(1)/4_pdn.inputs
	$$(call run,$(1),4_pdn,,$(LAYOUT) flow/pdn.tcl)

$(BUILD)/$(1)/5_place.inputs: $(BUILD)/$(1)/4_pdn.odb flow/place.tcl flow/spares.tcl flow/capture_bus.tcl $(FLOW) $(settings_$(1)) constraints/$(1)_func.sdc constraints/$(1)_flow.sdc FORCE
	$$(stamp)

$(BUILD)/$(1)/5_place.odb: $(BUILD)/$(1)/5_place.inputs
	$$(call run,$(1),5_place,,$(LAYOUT) flow/place.tcl)

$(BUILD)/$(1)/5_place_image.inputs: $(BUILD)/$(1)/5_place.odb flow/image.tcl $(FLOW) $(settings_$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/5_place.png: $(BUILD)/$(1)/5_place_image.inputs
	$$(call run,$(1),5_place_image,STAGE=5_place QT_QPA_PLATFORM=offscreen,$(OPENROAD) -exit -no_init flow/image.tcl)

$(BUILD)/$(1)/6_cts.inputs: $(BUILD)/$(1)/5_place.odb flow/cts.tcl $(3) flow/clock_groups.tcl $(FLOW) $(settings_$(1)) constraints/$(1)_func.sdc constraints/$(1)_flow.sdc $(2) FORCE
	$$(stamp)

$(BUILD)/$(1)/6_cts.odb: $(BUILD)/$(1)/6_cts.inputs
	$$(call run,$(1),6_cts,,$(LAYOUT) flow/cts.tcl)

$(BUILD)/$(1)/7_groute.inputs: $(BUILD)/$(1)/6_cts.odb flow/groute.tcl $(FLOW) $(settings_$(1)) constraints/$(1)_func.sdc constraints/$(1)_flow.sdc FORCE
	$$(stamp)

$(BUILD)/$(1)/7_groute.odb: $(BUILD)/$(1)/7_groute.inputs
	$$(call run,$(1),7_groute,,$(LAYOUT) flow/groute.tcl)

$(BUILD)/$(1)/7_groute_congestion.inputs: $(BUILD)/$(1)/7_groute.odb flow/congestion_map.py $(2) FORCE
	$$(stamp)

$(BUILD)/$(1)/7_groute_congestion.png: $(BUILD)/$(1)/7_groute_congestion.inputs
	$$(call run,$(1),7_groute_congestion,,$(KLAYOUT) -zz -r flow/congestion_map.py \
		-rd "lefs=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(abspath $(filter %.lef,$(2)))" \
		-rd design=$(BUILD)/$(1)/7_groute.def -rd route=$(BUILD)/$(1)/7_groute.segments \
		-rd adjustments=$(BUILD)/$(1)/7_groute.adjustments -rd image=$$@ -rd width=2000)

$(BUILD)/$(1)/8_route.inputs: $(BUILD)/$(1)/7_groute.odb flow/route.tcl $(FLOW) $(settings_$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/8_route.odb: $(BUILD)/$(1)/8_route.inputs
	$$(call run,$(1),8_route,,$(LAYOUT) flow/route.tcl)

# Routed wires of the level before the clock trim, extracted as sign-off extracts them at the slow and fast corners
$(BUILD)/$(1)/8_route_%.spef: $(BUILD)/$(1)/8_route.odb flow/extract.tcl $(filter %.lef,$(2))
	$$(call run,$(1),extract_8_route_$$*,LEFS="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(2))" \
		DEF=$(BUILD)/$(1)/8_route.def RC_RULES=$$(call rc_rules,$$*) SPEF=$$@,$(OPENROAD) -no_splash -exit flow/extract.tcl)

$(BUILD)/$(1)/8_trim.inputs: $(BUILD)/$(1)/8_route.odb $(BUILD)/$(1)/8_route_ss_100C_1v60.spef $(BUILD)/$(1)/8_route_ff_n40C_1v95.spef \
		flow/clock_trim.tcl flow/antenna_check.tcl flow/clock_groups.tcl $(call rc_rules,ss_100C_1v60) $(FLOW) $(settings_$(1)) $(2) $(5) FORCE
	$$(stamp)

$(BUILD)/$(1)/8_trim.odb $(BUILD)/$(1)/clock_latency.txt &: $(BUILD)/$(1)/8_trim.inputs
	$$(call run,$(1),8_trim,SPEF_SLOW=$(BUILD)/$(1)/8_route_ss_100C_1v60.spef SPEF_FAST=$(BUILD)/$(1)/8_route_ff_n40C_1v95.spef \
		RC_RULES_SLOW=$(call rc_rules,ss_100C_1v60) RC_RULES_FAST=$(call rc_rules,ff_n40C_1v95) OPENROAD=$(OPENROAD),$(LAYOUT) flow/clock_trim.tcl)

$(BUILD)/$(1)/9_final.inputs: $(BUILD)/$(1)/8_trim.odb flow/final.tcl flow/gds_pins.py $(FLOW) $(settings_$(1)) \
		constraints/$(1)_func.sdc constraints/$(1)_flow.sdc constraints/$(1)_shift.sdc $(4) FORCE
	$$(stamp)

$(BUILD)/$(1)/9_final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds &: $(BUILD)/$(1)/9_final.inputs
	$$(call run,$(1),9_final,,$(LAYOUT) flow/final.tcl)
	$(KLAYOUT) -b -r flow/gds_pins.py -rd gds=$(BUILD)/$(1)/final.gds >> $(BUILD)/$(1)/logs/9_final.log

$(BUILD)/$(1)/9_final_image.inputs: $(BUILD)/$(1)/final.def flow/layout_image.py $(2) FORCE
	$$(stamp)

$(BUILD)/$(1)/9_final.png: $(BUILD)/$(1)/9_final_image.inputs
	$$(call run,$(1),9_final_image,,$(KLAYOUT) -zz -r flow/layout_image.py -rd tech=$(PLATFORM_DIR)/sky130hd.lyt \
		-rd "lefs=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(abspath $(filter %.lef,$(2)))" \
		-rd design=$(BUILD)/$(1)/final.def -rd image=$$@ -rd width=2000)

# The hand-off of a routed level reads the parasitics that OpenROAD's extractor writes from the final DEF for each
# corner, as sign-off extracts them. The layout tool's own extraction read the top's non-default-rule clock nets up
# to a quarter heavier, which put the hand-off 0.127 ns away from sign-off on the top's worst setup path.
$(BUILD)/$(1)/final_%.spef: $(BUILD)/$(1)/final.def flow/extract.tcl $(filter %.lef,$(2))
	$$(call run,$(1),extract_$$*,LEFS="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(2))" \
		DEF=$(BUILD)/$(1)/final.def RC_RULES=$$(call rc_rules,$$*) SPEF=$$@,$(OPENROAD) -no_splash -exit flow/extract.tcl)
endef

$(eval $(call level_rules,trg_group,,flow/clock_tree.tcl,))
$(foreach top,$(TOPS),$(eval $(call level_rules,$(top),$(call kit_views,$(sram_$(top))) $(TOP_TECH_LEF) $(GROUP_VIEWS),flow/htree.tcl,$(BUILD)/trg_group/final.gds,$(BUILD)/trg_group/clock_latency.txt)))

# ECO
# An ECO applies its change file eco/NAME/LEVEL.tcl to the level's final database and runs the final stage on the
# result, in build/eco/NAME/. In metal mode (the default) it may only reconnect cells that are there, spare cells
# among them; ECO_MODE=full may add and resize cells. A level that the ECO leaves alone is taken from the base.
ECO ?= empty
ECO_MODE ?= metal
ECO_ROOT = $(BUILD)/eco/$(ECO)
# $(1) level, $(2) settings, $(3) stage, $(4) command, $(5) the ECO's folder
eco_run = LEVEL=$(1) BUILD_ROOT=$(5) THREADS=$(THREADS) $(2) /usr/bin/time -f '%e s, %M KB' \
	-o $(5)/$(1)/logs/$(3).time $(4) > $(5)/$(1)/logs/$(3).log 2>&1 || { tail -20 $(5)/$(1)/logs/$(3).log; exit 1; }

.PHONY: eco
.PRECIOUS: $(BUILD)/eco/%/trg_group/8_eco.inputs $(BUILD)/eco/%/trg_group/8_eco.odb \
	$(BUILD)/eco/%/marina_trg/8_eco.inputs $(BUILD)/eco/%/marina_trg/8_eco.odb $(BUILD)/eco/%/src.inputs \
	$(BUILD)/eco/%/design.json
eco: $(ECO_ROOT)/$(LEVEL)/final.def

# $(1) level, $(2) macro views the level reads
define eco_rules
$(BUILD)/eco/%/$(1)/8_eco.inputs: eco/%/$(1).tcl $(BUILD)/$(1)/9_final.odb flow/eco.tcl $(FLOW) $(settings_$(1)) $(2) FORCE
	$$(stamp)

$(BUILD)/eco/%/$(1)/8_eco.odb: $(BUILD)/eco/%/$(1)/8_eco.inputs
	@mkdir -p $$(@D)/logs
	@ln -sfn ../../kit $(BUILD)/eco/$$*/kit
	@if [ $(1) = marina_trg ] && [ ! -e eco/$$*/trg_group.tcl ]; then ln -sfn ../../trg_group $(BUILD)/eco/$$*/trg_group; fi
	$$(call eco_run,$(1),ECO_CHANGES=eco/$$*/$(1).tcl ECO_MODE=$(ECO_MODE) ECO_BASE=$(BUILD),8_eco,$(LAYOUT) flow/eco.tcl,$(BUILD)/eco/$$*)

$(BUILD)/eco/%/$(1)/final.def $(BUILD)/eco/%/$(1)/final.gds &: $(BUILD)/eco/%/$(1)/8_eco.odb flow/final.tcl flow/gds_pins.py
	$$(call eco_run,$(1),FINAL_FROM=8_eco,9_final,$(LAYOUT) flow/final.tcl,$(BUILD)/eco/$$*)
	$(KLAYOUT) -b -r flow/gds_pins.py -rd gds=$(BUILD)/eco/$$*/$(1)/final.gds >> $(BUILD)/eco/$$*/$(1)/logs/9_final.log
endef

$(eval $(call eco_rules,trg_group,))
$(eval $(call eco_rules,marina_trg,$(KIT_VIEWS) $(TOP_TECH_LEF) $(GROUP_VIEWS)))

# ECO SOURCES AND SIGN-OFF
# An ECO's changes to the RTL and the bench are patches in eco/NAME/, applied by make to a copy of the sources in
# build/eco/NAME/src, so that the base keeps its own sources and rebuilds as it was. The patched RTL is
# synthesized again for the ECO's reference netlist, its bench runs on the copy, and signoff/marina_trg-NAME.toml
# judges the ECO's final layout against that netlist and the base's layout.
ECO_SOURCE = $(ECO_ROOT)/src
ECO_SOURCES := $(RTL) $(wildcard tb/*) $(wildcard model/*) design.json

.SECONDEXPANSION:
$(BUILD)/eco/%/src.inputs: $(ECO_SOURCES) $$(wildcard eco/$$*/*.patch) scripts/eco_design.py FORCE
	$(stamp)

$(BUILD)/eco/%/design.json: $(BUILD)/eco/%/src.inputs
	rm -rf $(BUILD)/eco/$*/src
	mkdir -p $(BUILD)/eco/$*/src
	cp -r rtl tb model design.json $(BUILD)/eco/$*/src/
	for patch in eco/$*/*.patch; do patch -s -d $(BUILD)/eco/$*/src -p1 < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py --design $(BUILD)/eco/$*/src/design.json --source $(BUILD)/eco/$*/src --output $@

$(BUILD)/eco/%/marina_trg/1_synth.v: $(BUILD)/eco/%/design.json $(BUILD)/marina_trg/1_synth.inputs
	@mkdir -p $(@D)/logs
	@ln -sfn ../../kit $(BUILD)/eco/$*/kit
	@ln -sfn ../../trg_group $(BUILD)/eco/$*/trg_group
	$(call eco_run,marina_trg,RTL="$$(ls $(BUILD)/eco/$*/src/rtl/*.sv | sort)",1_synth,$(SYNTHESIZE) $@,$(BUILD)/eco/$*)

.PHONY: eco-bench eco-signoff
eco-bench: $(ECO_ROOT)/design.json
	$(BENCH_MAKE) -C $(ECO_SOURCE) BENCH_BUILD=$(abspath $(ECO_ROOT))/bench

# The base's partition is signed off by make signoff; the ECO's top, the bench on its sources and the own checks
# on its layout here. The checks read the ECO's folder, where the stages that a metal-only change keeps are the
# base's, and judge marina_trg alone, which is the only top that an ECO changes.
eco-signoff: $(ECO_ROOT)/marina_trg/final.def $(ECO_ROOT)/marina_trg/1_synth.v
	$(SIGNOFF) run signoff/marina_trg-$(ECO).toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory eco-bench
	$(MAKE) --no-print-directory eco-checks

.PHONY: eco-checks
eco-checks:
	@for file in 5_place.def scan_chains.txt clock_rows.txt; do ln -sfn ../../../marina_trg/$$file $(ECO_ROOT)/marina_trg/$$file; done
	@mkdir -p $(ECO_ROOT)/signoff
	@ln -sfn ../../../signoff/marina_trg-$(ECO) $(ECO_ROOT)/signoff/marina_trg
	@ln -sfn ../../../signoff/trg_group $(ECO_ROOT)/signoff/trg_group
	$(MAKE) --no-print-directory checks BUILD=$(ECO_ROOT) POWER_IR=$(ECO_ROOT)/signoff LEVELS="trg_group marina_trg" TOPS=marina_trg

# An empty change file must give back the base layout. Sign-off's frozen check refuses a start that equals the
# final layout, so the DEF files are compared here: cells, places, connections, wires, vias and fill. The check must
# fail on a copy of the result with one spare cell moved by a site.
ECO_EMPTY_DEF ?= $(BUILD)/eco/empty/marina_trg/final.def
.PHONY: eco-empty-check eco-empty-check-case
eco-empty-check:
	@$(MAKE) --no-print-directory eco ECO=empty LEVEL=marina_trg
	@if cmp -s $(BUILD)/marina_trg/final.def $(ECO_EMPTY_DEF); then \
		echo "eco-empty-check: PASS, the empty change gave back the base DEF byte for byte"; \
	else \
		echo "eco-empty-check: FAIL, the result differs from the base: $$(diff $(BUILD)/marina_trg/final.def $(ECO_EMPTY_DEF) | sed -n 2p)"; \
		exit 1; \
	fi

eco-empty-check-case:
	@awk '!done && /^ *- spare_0_nand2_1_2 / { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); sub("\\( " x " ", "( " x + 460 " "); done = 1 } { print }' \
		$(BUILD)/eco/empty/marina_trg/final.def > $(BUILD)/eco/empty/moved.def
	@$(MAKE) --no-print-directory eco-empty-check ECO_EMPTY_DEF=$(BUILD)/eco/empty/moved.def > $(BUILD)/eco/empty/case.log 2>&1; \
	status=$$?; \
	grep '^eco-empty-check' $(BUILD)/eco/empty/case.log | sed 's/^/$@, from the check: /'; \
	if [ $$status -ne 0 ] && grep -q 'eco-empty-check: FAIL, the result differs from the base: .*spare_0_nand2_1_2' $(BUILD)/eco/empty/case.log; then \
		echo "eco-empty-check-case: PASS, the check failed on the moved spare cell"; \
	else \
		echo "eco-empty-check-case: FAIL, the check ended with $$status"; \
		exit 1; \
	fi

# The stage must refuse, in metal mode, a change file that needs a new cell
.PHONY: eco-case
eco-case:
	@rm -rf $(BUILD)/eco/case
	@mkdir -p $(BUILD)/eco/case/marina_trg/logs
	@ln -sfn ../../kit $(BUILD)/eco/case/kit
	@ln -sfn ../../trg_group $(BUILD)/eco/case/trg_group
	@LEVEL=marina_trg BUILD_ROOT=$(BUILD)/eco/case THREADS=$(THREADS) ECO_CHANGES=tests/cases/eco_new_cell.tcl ECO_MODE=metal \
		ECO_BASE=$(BUILD) $(LAYOUT) flow/eco.tcl > $(BUILD)/eco/case/marina_trg/logs/8_eco.log 2>&1; \
	status=$$?; \
	grep -m1 'metal-only change' $(BUILD)/eco/case/marina_trg/logs/8_eco.log | sed 's/^/$@, from the check: /'; \
	if [ $$status -ne 0 ] && grep -q 'metal-only change: eco_case_buffer needs a new cell' $(BUILD)/eco/case/marina_trg/logs/8_eco.log \
			&& [ ! -e $(BUILD)/eco/case/marina_trg/8_eco.odb ]; then \
		echo "eco-case: PASS, the metal-only stage refused the new cell"; \
	else \
		echo "eco-case: FAIL, the stage ended with $$status"; \
		exit 1; \
	fi

# FEED POINTS FOR THE IR DROP RUN
# The chip joins the top's met5 straps only at their ends on the west and east edges, and the top's met5 straps
# feed the partition's met4 straps where they cross. Sign-off reads committed copies, held equal to these by its
# rebuilt check.
.PHONY: power-sources
power-sources: $(foreach top,$(TOPS),$(BUILD)/$(top)/power_sources.toml) $(BUILD)/trg_group/power_sources.toml

$(foreach top,$(TOPS),$(BUILD)/$(top)/power_sources.toml): $(BUILD)/%/power_sources.toml: $(BUILD)/%/final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --top $< --output $@

$(BUILD)/trg_group/power_sources.toml: $(BUILD)/marina_trg/final.def $(BUILD)/trg_group/final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --top $(BUILD)/marina_trg/final.def --partition $(BUILD)/trg_group/final.def --output $@

# PARTITION VIEWS FOR THE TOP
# The abstract is written from the routed partition in a session of its own
$(BUILD)/trg_group/views.inputs: $(BUILD)/trg_group/9_final.odb flow/abstract.tcl flow/macro_views.tcl $(FLOW) flow/trg_group.tcl FORCE
	$(stamp)

$(BUILD)/trg_group/trg_group.lef: $(BUILD)/trg_group/views.inputs
	$(call run,trg_group,views_lef,VIEW=lef ABSTRACT_STAGE=9_final VIEW_DIR=$(BUILD)/trg_group,$(LAYOUT) flow/abstract.tcl)
	tclsh flow/macro_views.tcl lef $(BUILD)/trg_group/trg_group.abstract.lef $@

# TIMING VIEWS
# A routed level's timing view of a corner comes from a session with that corner alone, timed on OpenROAD's
# extraction of the final DEF with the corner's rules. The tops are built and signed off on the partition's views,
# and the hand-off delivers the same files. Views timed on the layout tool's own extraction put the partition's
# clock-to-output at ss up to 0.088 ns off the hand-off's, either way by bit (run 28).
# $(1) level, $(2) corner, $(3) macro views the level reads
define timing_view_rules
$(BUILD)/$(1)/timing_$(2).inputs: $(BUILD)/$(1)/9_final.odb $(BUILD)/$(1)/final_$(2).spef flow/abstract.tcl $(FLOW) \
		$(settings_$(1)) constraints/$(1)_func.sdc $(3) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(1)_$(2).lib: $(BUILD)/$(1)/timing_$(2).inputs
	$$(call run,$(1),timing_$(2),VIEW=$(2) ABSTRACT_STAGE=9_final VIEW_DIR=$(BUILD)/$(1) SPEF_IN=$(BUILD)/$(1)/final_$(2).spef,$(LAYOUT) flow/abstract.tcl)
endef

$(foreach corner,$(CORNERS),$(eval $(call timing_view_rules,trg_group,$(corner),)))
$(foreach top,$(TOPS),$(foreach corner,$(CORNERS),$(eval $(call timing_view_rules,$(top),$(corner),$(call kit_views,$(sram_$(top))) $(TOP_TECH_LEF) $(GROUP_VIEWS)))))

# HAND-OFF VIEWS
# Each level's views for chip integration go to build/handoff/LEVEL/. A corner's SPEF is the level's extraction with
# the rules that sign-off takes for it (maximum wires at the slow corner, minimum at the fast one, nominal at the
# typical one), and its Liberty is the level's timing view of that corner, timed on that SPEF. Each mode's SDC
# is written for each corner from that corner's SPEF, with the port budgets counted from the layout's clock
# arrival, so that it reads without sign-off's helper. The top also carries its H-tree script and the partition
# budgets.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
handoff_extras_marina_trg := htree.tcl budgets.rst
handoff_extras_marina_trg_d256 := htree.tcl budgets.rst
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _power.v \
	$(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc))) \
	$(addprefix $(HANDOFF)/$(1)/,$(handoff_extras_$(1)))

handoff: $(foreach level,$(LEVELS),handoff-$(level))

# $(1) level, $(2) macro views the level reads
define handoff_rules
handoff-$(1): $(call handoff_files,$(1))

$(HANDOFF)/$(1)/views.inputs: $(BUILD)/$(1)/9_final.odb $(BUILD)/$(1)/final.gds flow/abstract.tcl flow/netlist.tcl \
		$(FLOW) $(settings_$(1)) constraints/$(1)_func.sdc $(foreach corner,$(CORNERS),$(BUILD)/$(1)/final_$(corner).spef) $(2) FORCE
	$$(stamp)

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/$(1)/views.inputs
	cp $(BUILD)/$(1)/final.gds $$@

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/views.inputs
	$$(call run,$(1),lef,VIEW=lef ABSTRACT_STAGE=9_final VIEW_DIR=$(HANDOFF)/$(1)/work,$(LAYOUT) flow/abstract.tcl,$(HANDOFF)/$(1))
	mv $(HANDOFF)/$(1)/work/$(1).abstract.lef $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF)/$(1)/views.inputs
	cp $(BUILD)/$(1)/final_$$*.spef $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/$(1)_%.lib $(HANDOFF)/$(1)/views.inputs
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_power.v &: $(HANDOFF)/$(1)/views.inputs
	$$(call run,$(1),netlist,NETLIST_DIR=$(HANDOFF)/$(1),$(LAYOUT) flow/netlist.tcl,$(HANDOFF)/$(1))

$(HANDOFF)/$(1)/sdc.inputs: $(HANDOFF)/$(1)/views.inputs flow/handoff_sdc.tcl \
		$(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc) FORCE
	$$(stamp)
endef

# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF)/$(1)/sdc.inputs $(HANDOFF)/$(1)/$(1)_$(3).spef
	$$(call run,$(1),sdc_$(2)_$(3),MODE=$(2) CORNER=$(3) SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef SDC=$$@,$(LAYOUT) flow/handoff_sdc.tcl,$(HANDOFF)/$(1))
endef

$(eval $(call handoff_rules,trg_group,))
$(foreach top,$(TOPS),$(eval $(call handoff_rules,$(top),$(call kit_views,$(sram_$(top))) $(TOP_TECH_LEF) $(GROUP_VIEWS))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

$(HANDOFF)/%/htree.tcl: flow/htree.tcl
	@mkdir -p $(@D)
	cp $< $@

# The budgets include their generated tables, which go beside them
$(HANDOFF)/%/budgets.rst: doc/budgets.rst $(wildcard doc/budgets_*.inc)
	@mkdir -p $(@D)
	cp $^ $(@D)/

# The hand-off check reads the hand-off as make handoff left it and builds nothing. Each hand-off SDC is timed
# alone in OpenSTA with its level's netlist, SPEF and Liberty, and the project's constraints with sign-off's helper
# in OpenROAD on the same views, and both are held to sign-off's figures. Each level's GDS is held to its LEF, and
# the top's to its four partitions and nine SRAMs.
HANDOFF_CHECK ?= $(BUILD)/handoff_check
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_TIME_LIMIT ?= 600
STA ?= sta
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
handoff_liberty = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(2).lib \
	$(if $(filter $(TOPS),$(1)),$(BUILD)/kit/$(sram_$(1)).lib $(HANDOFF)/trg_group/trg_group_$(2).lib)
handoff_lef = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	$(if $(filter $(TOPS),$(1)),$(BUILD)/kit/$(sram_$(1)).lef $(HANDOFF)/trg_group/trg_group.lef)

# Every top is the module marina_trg in its hand-off netlist
handoff_module = $(if $(filter $(TOPS),$(1)),marina_trg,$(1))

# Both sessions of one level, mode and corner: $(1) level, $(2) mode, $(3) corner, $(4) folder of the level's
# hand-off SDC files, $(5) data folder
handoff_timing = echo "timing $(1) $(2) at $(3)"; \
	LEVEL=$(1) MODULE=$(call handoff_module,$(1)) VIEWS=$(HANDOFF)/$(1) LIBERTY="$(call handoff_liberty,$(1),$(3))" SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
	CONSTRAINTS=handoff SDC=$(4)/$(1)_$(2)_$(3).sdc DATA=$(5)/handoff_$(1)_$(2)_$(3).txt \
	timeout $(HANDOFF_TIME_LIMIT) $(STA) -no_splash -exit -threads $(THREADS) scripts/check_handoff_timing.tcl \
		> $(5)/handoff_$(1)_$(2)_$(3).log 2>&1 || echo "the hand-off SDC's session ended with $$?"; \
	LEVEL=$(1) MODULE=$(call handoff_module,$(1)) VIEWS=$(HANDOFF)/$(1) LIBERTY="$(call handoff_liberty,$(1),$(3))" SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
	CONSTRAINTS=project SDC=constraints/$(1)_$(2).sdc DATA=$(5)/project_$(1)_$(2)_$(3).txt LEF="$(call handoff_lef,$(1))" \
	timeout $(HANDOFF_TIME_LIMIT) $(OPENROAD) -no_splash -no_init -exit -threads $(THREADS) scripts/check_handoff_timing.tcl \
		> $(5)/project_$(1)_$(2)_$(3).log 2>&1 || echo "the project constraints' session ended with $$?";

.PHONY: handoff-check handoff-check-files handoff-check-timing handoff-check-layout handoff-check-cases

# Every part runs, also after one has failed
handoff-check:
	@status=0; \
	for target in handoff-check-files handoff-check-timing handoff-check-layout; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

handoff-check-files:
	@status=0; \
	for file in $(foreach level,$(LEVELS),$(call handoff_files,$(level))); do \
		if [ ! -s $$file ]; then echo "FAIL hand-off file missing or empty: $$file"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS hand-off files of $(LEVELS): all present"; fi; \
	exit $$status

handoff-check-timing:
	@mkdir -p $(HANDOFF_CHECK)/timing
	@rm -f $(HANDOFF_CHECK)/timing/*
	@$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
		$(call handoff_timing,$(level),$(mode),$(corner),$(HANDOFF)/$(level),$(HANDOFF_CHECK)/timing))))
	$(PYTHON) scripts/check_handoff_timing.py --data $(HANDOFF_CHECK)/timing --sdc $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) \
		$(foreach level,$(LEVELS),--report $(level)=$(call signoff_run,$(level),$(HANDOFF_SIGNOFF))/report.json) \
		--levels $(LEVELS) --modes $(HANDOFF_MODES) --corners $(CORNERS)

handoff-check-layout:
	@status=0; \
	$(foreach top,$(TOPS),$(KLAYOUT_PYTHON) scripts/check_handoff_layout.py --level $(top) --gds $(HANDOFF)/$(top)/$(top).gds \
		--lef $(HANDOFF)/$(top)/$(top).lef \
		--instances trg_group=4:$(HANDOFF)/trg_group/trg_group.lef:$(HANDOFF)/trg_group/trg_group.gds \
		--instances $(sram_$(top))=9:$(BUILD)/kit/$(sram_$(top)).lef || status=1;) \
	$(KLAYOUT_PYTHON) scripts/check_handoff_layout.py --gds $(HANDOFF)/trg_group/trg_group.gds \
		--lef $(HANDOFF)/trg_group/trg_group.lef || status=1; \
	exit $$status

# The timing check must fail on the top's hand-off SDC files with the clock arrival taken out of the ring inputs'
# hold budget, and on sign-off figures without the top's functional hold at ff. The layout check must fail on a
# copy of the top's GDS with one SRAM left out, the partition's cell emptied, the clk label moved off its pin and
# the scan_en label renamed. The faults go into marina_trg's hand-off alone, since every top's SDC and GDS come from
# the same scripts and are judged by the same checks.
HANDOFF_CASE := $(HANDOFF_CHECK)/case
handoff-check-cases:
	@rm -rf $(HANDOFF_CASE)
	@mkdir -p $(HANDOFF_CASE)/sdc/marina_trg $(HANDOFF_CASE)/timing
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),sed -f tests/cases/handoff_sdc_ring_hold.sed \
		$(HANDOFF)/marina_trg/marina_trg_$(mode)_$(corner).sdc > $(HANDOFF_CASE)/sdc/marina_trg/marina_trg_$(mode)_$(corner).sdc;))
	@sed -f tests/cases/handoff_report_missing.sed $(call signoff_run,marina_trg,$(HANDOFF_SIGNOFF))/report.json > $(HANDOFF_CASE)/report.json
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
		$(call handoff_timing,marina_trg,$(mode),$(corner),$(HANDOFF_CASE)/sdc/marina_trg,$(HANDOFF_CASE)/timing)))
	@$(PYTHON) scripts/check_handoff_timing.py --data $(HANDOFF_CASE)/timing --sdc $(HANDOFF_CASE)/sdc \
		--signoff $(HANDOFF_SIGNOFF) --report marina_trg=$(HANDOFF_CASE)/report.json --levels marina_trg \
		--modes $(HANDOFF_MODES) --corners $(CORNERS) > $(HANDOFF_CASE)/timing.log; \
	status=$$?; \
	grep '^FAIL' $(HANDOFF_CASE)/timing.log | sed 's/^/$@, from the check: /'; \
	if [ $$status -eq 1 ] && \
			grep -q '^FAIL marina_trg func ss_100C_1v60 hold: hand-off SDC -.* ns from sign-off' $(HANDOFF_CASE)/timing.log && \
			grep -q '^FAIL marina_trg func ff_n40C_1v95 hold: .*no sign-off figure hold_slack_func_ff_n40C_1v95_ns' \
				$(HANDOFF_CASE)/timing.log; then \
		echo "handoff-check-cases: PASS, the timing check failed on the ring inputs' hold and the missing figure"; \
	else \
		echo "handoff-check-cases: FAIL, the timing check ended with $$status"; \
		exit 1; \
	fi
	@$(KLAYOUT_PYTHON) tests/cases/handoff_layout_faults.py $(HANDOFF)/marina_trg/marina_trg.gds $(HANDOFF_CASE)/marina_trg.gds
	@$(KLAYOUT_PYTHON) scripts/check_handoff_layout.py --gds $(HANDOFF_CASE)/marina_trg.gds \
		--lef $(HANDOFF)/marina_trg/marina_trg.lef \
		--instances trg_group=4:$(HANDOFF)/trg_group/trg_group.lef:$(HANDOFF)/trg_group/trg_group.gds \
		--instances $(sram_marina_trg)=9:$(BUILD)/kit/$(sram_marina_trg).lef > $(HANDOFF_CASE)/layout.log; \
	status=$$?; \
	grep '^FAIL' $(HANDOFF_CASE)/layout.log | sed 's/^/$@, from the check: /'; \
	if [ $$status -eq 1 ] && [ $$(grep -c -e '^FAIL marina_trg pin names: .*no label for 1 (scan_en), no LEF pin for 1 (scan_enable)' \
			-e '^FAIL marina_trg pin positions and layers: 1 labels off their LEF pin, first clk ' \
			-e '^FAIL marina_trg instances of $(sram_marina_trg): 8 (expected 9)' \
			-e '^FAIL marina_trg trg_group cell: .*without drawn metal' $(HANDOFF_CASE)/layout.log) -eq 4 ]; then \
		echo "handoff-check-cases: PASS, the layout check failed on the SRAM, the partition cell and both labels"; \
	else \
		echo "handoff-check-cases: FAIL, the layout check ended with $$status"; \
		exit 1; \
	fi

# BENCH AT BOTH LINE DEPTHS
# Every run of tb/bench.mk, on marina_trg's 512-word line and on marina_trg_d256's 256-word line; both depths run
# also after one has failed
.PHONY: bench
bench:
	@status=0; \
	$(BENCH_MAKE) BENCH_BUILD=$(BUILD)/bench || status=1; \
	$(BENCH_MAKE_D256) BENCH_BUILD=$(BUILD)/bench_d256 || status=1; \
	exit $$status

# MUTANTS IN RTL SIMULATION
# A mutant of the sign-off command's draw, written as a patch in tests/cases/mutants/, applied to a copy of the RTL
# and run against the bench at the design's period. MUTANT_RUNS picks runs (bench-NAME) and MUTANT_ARGS adds
# plusargs to each; the target fails where a run fails, which is what a caught mutant must do.
MUTANT ?= tests/cases/mutants/busy_end.patch
MUTANT_RUNS ?= bench
MUTANT_ARGS ?=
MUTANT_ROOT = $(BUILD)/mutants/$(basename $(notdir $(MUTANT)))

.PHONY: mutant-bench
mutant-bench:
	@rm -rf $(MUTANT_ROOT)
	@mkdir -p $(MUTANT_ROOT)
	@cp -r rtl $(MUTANT_ROOT)/
	@patch -s -d $(MUTANT_ROOT) -p1 < $(MUTANT)
	@echo "mutant $(MUTANT): $(MUTANT_RUNS) $(MUTANT_ARGS)"
	$(MAKE) --no-print-directory -f tb/bench.mk $(MUTANT_RUNS) BENCH_PERIOD_NS=$(CLK_PERIOD_NS) \
		BENCH_BUILD=$(MUTANT_ROOT)/bench BENCH_RTL="$$(ls $(MUTANT_ROOT)/rtl/*.sv | sort | tr "\n" " ")" \
		$(if $(MUTANT_ARGS),$(foreach run,$(patsubst bench-%,%,$(filter bench-%,$(MUTANT_RUNS))),BENCH_ARGS_$(run)="$(MUTANT_ARGS)"))

# FLOW GATE
# Judges the final reports of every level, and fails on what signoff/pending does not list
flow-gate:
	$(PYTHON) flow/flow_gate.py --build $(BUILD) --levels $(LEVELS)

# The gate must fail on a copy of the top's slow setup report whose worst path misses by 0.141 ns
FLOW_GATE_CASE := tests/cases/flow_gate/9_final_setup_slow_negative.rpt
flow-gate-case:
	@mkdir -p $(BUILD)/flow_gate
	@$(PYTHON) flow/flow_gate.py --build $(BUILD) --levels marina_trg \
		--report marina_trg/reports/9_final_setup_slow.rpt=$(FLOW_GATE_CASE) > $(BUILD)/flow_gate/case.log; \
	status=$$?; \
	grep -v '^PASS' $(BUILD)/flow_gate/case.log | sed 's/^/$@, from the check: /'; \
	if [ $$status -eq 1 ] && grep -q '^FAIL marina_trg:slack:setup/slow: worst setup slack -0.141 ns' $(BUILD)/flow_gate/case.log; then \
		echo "flow-gate-case: PASS, the gate failed on the negative slack"; \
	else \
		echo "flow-gate-case: FAIL, the gate ended with $$status"; \
		exit 1; \
	fi

FORCE:

include tools/eqcheck.mk
include checks.mk
include ci.mk
