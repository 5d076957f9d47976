DESIGN_NAME := tnr
BUILD ?= build/flow
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_DIR ?= /opt/signoff
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

export DESIGN_NAME
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/$(SRAM).lef
# the SRAM's Liberty limits A_DOUT to 6.4e-14 of its picofarads, a value in farads; the flow reads a copy with the
# 0.064 pF that its tables reach, and the constraints hold those pins to the same figure
SRAM_SLOW_LIB := $(BUILD)/lib/$(SRAM)_slow_1p08V_125C.lib
export LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(abspath $(SRAM_SLOW_LIB))
export SDC_FILE := constraints/tnr_func.sdc
export REPORTS_DIR := $(BUILD)/reports

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all ci synth floorplan scan slices pdn place dplace equiv early check-floorplan picture signoff-front clean FORCE

all: dplace

# stages in order, each from the checkpoint of the one before
synth: $(BUILD)/synth/$(DESIGN_NAME).v
floorplan: $(BUILD)/floorplan.def
scan: $(BUILD)/scan.def
slices: $(BUILD)/slices.def
pdn: $(BUILD)/pdn.def
place: $(BUILD)/stitch.def
dplace: $(BUILD)/dplace.def

# a stage reruns when the content of its inputs changes: each stamp holds their sums and is
# rewritten only when these differ
INPUTS_synth = $(RTL) $(SDC_FILE) tools/synth.tcl $(LIB_FILES) $(ADDITIONAL_LEFS)
INPUTS_floorplan = $(BUILD)/synth/$(DESIGN_NAME).v flow/floorplan.tcl
INPUTS_scan = $(BUILD)/floorplan.def flow/scan.tcl
INPUTS_slices = $(BUILD)/scan.def flow/slices.tcl
INPUTS_pdn = $(BUILD)/slices.def flow/pdn.tcl
INPUTS_place = $(BUILD)/pdn.def flow/place.tcl
INPUTS_stitch = $(BUILD)/place.def flow/stitch.tcl
INPUTS_dplace = $(BUILD)/stitch.def flow/dplace.tcl
COMMON_INPUTS = flow/load.tcl $(SDC_FILE) tools/stage_checks.tcl $(LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

$(BUILD)/%.stamp: FORCE
	@mkdir -p $(@D) $(REPORTS_DIR) $(BUILD)/logs
	@sha256sum $(INPUTS_$*) $(COMMON_INPUTS) > $@.new
	@echo "THREADS=$(THREADS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.stamp: $(SRAM_SLOW_LIB)
$(BUILD)/floorplan.stamp: $(BUILD)/synth/$(DESIGN_NAME).v
$(BUILD)/scan.stamp: $(BUILD)/floorplan.def
$(BUILD)/slices.stamp: $(BUILD)/scan.def
$(BUILD)/pdn.stamp: $(BUILD)/slices.def
$(BUILD)/place.stamp: $(BUILD)/pdn.def
$(BUILD)/stitch.stamp: $(BUILD)/place.def
$(BUILD)/dplace.stamp: $(BUILD)/stitch.def

$(BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

$(BUILD)/synth/$(DESIGN_NAME).v: $(BUILD)/synth.stamp
	@mkdir -p $(@D) $(REPORTS_DIR)
	@rm -rf $(BUILD)/synth/stages
	STAGES=$(BUILD)/synth/stages REPORTS=$(REPORTS_DIR) NETLIST=$@ $(SYNTHESIS) > $(BUILD)/logs/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/logs/synth.log

# FLOW_INPUT is the checkpoint before, FLOW_OUTPUT this stage's
define stage
	FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$@ $(LAYOUT) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
	@tail -1 $(BUILD)/logs/$(1).log
endef

$(BUILD)/floorplan.def: $(BUILD)/floorplan.stamp
	$(call stage,floorplan,$(BUILD)/synth/$(DESIGN_NAME).v)

$(BUILD)/scan.def: $(BUILD)/scan.stamp
	$(call stage,scan,$(BUILD)/floorplan.def)

$(BUILD)/slices.def: $(BUILD)/slices.stamp
	$(call stage,slices,$(BUILD)/scan.def)

$(BUILD)/pdn.def: $(BUILD)/pdn.stamp
	$(call stage,pdn,$(BUILD)/slices.def)

$(BUILD)/place.def: $(BUILD)/place.stamp
	$(call stage,place,$(BUILD)/pdn.def)

$(BUILD)/stitch.def: $(BUILD)/stitch.stamp
	$(call stage,stitch,$(BUILD)/place.def)

$(BUILD)/dplace.def: $(BUILD)/dplace.stamp
	$(call stage,dplace,$(BUILD)/stitch.def)

# checks of the placed block
equiv: $(BUILD)/dplace.def
	$(call equivalence,$(BUILD)/equiv,$(BUILD)/dplace.v,$(BUILD)/synth/stages)

early: $(BUILD)/dplace.def
	signoff run signoff/$(DESIGN_NAME).toml --early $(BUILD)/dplace.def

check-floorplan: $(BUILD)/dplace.def
	CHECK_DEF=$(BUILD)/dplace.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep "^floorplan check" $(BUILD)/logs/check_floorplan.log

picture: $(BUILD)/dplace.def
	FLOW_INPUT=$(BUILD)/dplace.def PICTURE=$(BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

signoff-front:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench

# the landing checks
ci: signoff-front dplace equiv early check-floorplan

clean:
	rm -rf $(BUILD)

FORCE:
