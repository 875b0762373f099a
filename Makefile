THREADS ?= 8
LEVEL ?= trg_group
BUILD := build
LEVELS := trg_group marina_trg
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

include tools/tools.mk

OPENROAD ?= openroad
RTL := $(sort $(wildcard rtl/*.sv))
FLOW := flow/common.tcl flow/kit.tcl
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_VIEWS := $(BUILD)/kit/$(SRAM).lef $(BUILD)/kit/$(SRAM).lib
GROUP_VIEWS := $(BUILD)/trg_group/trg_group.lef $(foreach corner,$(CORNERS),$(BUILD)/trg_group/trg_group_$(corner).lib)

.PHONY: all synth floorplan scan pdn place views place-all FORCE
.DELETE_ON_ERROR:

all: place-all

synth: $(BUILD)/$(LEVEL)/1_synth.v
floorplan: $(BUILD)/$(LEVEL)/2_floorplan.odb
scan: $(BUILD)/$(LEVEL)/3_scan.odb
pdn: $(BUILD)/$(LEVEL)/4_pdn.odb
place: $(BUILD)/$(LEVEL)/5_place.odb $(BUILD)/$(LEVEL)/5_place.png
views: $(GROUP_VIEWS)
place-all: $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_place.odb $(BUILD)/$(level)/5_place.png)

# A stage runs again only when the content of one of its inputs changes. Each stage keeps the sums of its inputs
# in a stamp, which is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage of one level with its log and run time under logs/
run = LEVEL=$(1) BUILD_ROOT=$(BUILD) THREADS=$(THREADS) $(3) /usr/bin/time -f '%e s, %M KB' -o $(BUILD)/$(1)/logs/$(2).time $(4) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }

# MACRO VIEWS
$(BUILD)/kit/views.inputs: $(SRAM_DIR)/lef/$(SRAM).lef $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib flow/macro_views.tcl FORCE
	$(stamp)

$(KIT_VIEWS) &: $(BUILD)/kit/views.inputs
	tclsh flow/macro_views.tcl lef $(SRAM_DIR)/lef/$(SRAM).lef $(BUILD)/kit/$(SRAM).lef
	tclsh flow/macro_views.tcl liberty $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib $(BUILD)/kit/$(SRAM).lib

# STAGES OF A LEVEL
# $(1) level, $(2) macro views the level reads
define level_rules
$(BUILD)/$(1)/1_synth.inputs: $(RTL) tools/synth.tcl $(FLOW) flow/$(1).tcl constraints/$(1)_func.sdc constraints/$(1)_flow.sdc $(2) FORCE
	$$(stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.inputs
	$$(call run,$(1),1_synth,RTL="$(RTL)",$(SYNTHESIZE) $$@)

$(BUILD)/$(1)/2_floorplan.inputs: $(BUILD)/$(1)/1_synth.v flow/floorplan.tcl $(FLOW) flow/$(1).tcl $(2) FORCE
	$$(stamp)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.inputs
	$$(call run,$(1),2_floorplan,,$(LAYOUT) flow/floorplan.tcl)

$(BUILD)/$(1)/3_scan.inputs: $(BUILD)/$(1)/2_floorplan.odb flow/scan.tcl $(FLOW) flow/$(1).tcl FORCE
	$$(stamp)

$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/3_scan.inputs
	$$(call run,$(1),3_scan,,$(LAYOUT) flow/scan.tcl)

$(BUILD)/$(1)/4_pdn.inputs: $(BUILD)/$(1)/3_scan.odb flow/pdn.tcl $(FLOW) flow/$(1).tcl FORCE
	$$(stamp)

$(BUILD)/$(1)/4_pdn.odb: $(BUILD)/$(1)/4_pdn.inputs
	$$(call run,$(1),4_pdn,,$(LAYOUT) flow/pdn.tcl)

$(BUILD)/$(1)/5_place.inputs: $(BUILD)/$(1)/4_pdn.odb flow/place.tcl $(FLOW) flow/$(1).tcl constraints/$(1)_func.sdc constraints/$(1)_flow.sdc FORCE
	$$(stamp)

$(BUILD)/$(1)/5_place.odb: $(BUILD)/$(1)/5_place.inputs
	$$(call run,$(1),5_place,,$(LAYOUT) flow/place.tcl)

$(BUILD)/$(1)/5_place_image.inputs: $(BUILD)/$(1)/5_place.odb flow/image.tcl $(FLOW) flow/$(1).tcl FORCE
	$$(stamp)

$(BUILD)/$(1)/5_place.png: $(BUILD)/$(1)/5_place_image.inputs
	$$(call run,$(1),5_place_image,STAGE=5_place QT_QPA_PLATFORM=offscreen,$(OPENROAD) -exit -no_init flow/image.tcl)
endef

$(eval $(call level_rules,trg_group,))
$(eval $(call level_rules,marina_trg,$(KIT_VIEWS) $(GROUP_VIEWS)))

# PARTITION VIEWS FOR THE TOP
# The abstract and each corner's timing view are written in sessions of their own
$(BUILD)/trg_group/views.inputs: $(BUILD)/trg_group/5_place.odb flow/abstract.tcl flow/macro_views.tcl $(FLOW) flow/trg_group.tcl constraints/trg_group_func.sdc FORCE
	$(stamp)

$(BUILD)/trg_group/trg_group.lef: $(BUILD)/trg_group/views.inputs
	$(call run,trg_group,views_lef,VIEW=lef ABSTRACT_STAGE=5_place,$(LAYOUT) flow/abstract.tcl)
	tclsh flow/macro_views.tcl lef $(BUILD)/trg_group/trg_group.abstract.lef $@

$(BUILD)/trg_group/trg_group_%.lib: $(BUILD)/trg_group/views.inputs
	$(call run,trg_group,views_$*,VIEW=$* ABSTRACT_STAGE=5_place,$(LAYOUT) flow/abstract.tcl)

FORCE:
