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
SRAM_FAST_LIB := $(BUILD)/lib/$(SRAM)_fast_1p32V_m55C.lib
FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(abspath $(SRAM_FAST_LIB))
SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM).gds
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export SDC_FILE := constraints/tnr_func.sdc
# the core clock's period in the functional constraints, for every stage: the grade's 7.24 ns
export CLK_PERIOD_NS ?= 7.24
export REPORTS_DIR := $(BUILD)/reports

include tools/tools.mk

# AS_BUILT=1 makes the project's checks judge the build as it stands, without remaking any stage, so that a copy
# of the build with a planted fault, or without its larger files, is never rebuilt
AS_BUILT ?=
judged = $(if $(AS_BUILT),,$(1))

.DELETE_ON_ERROR:
.PHONY: all ci unit synth floorplan scan slices pdn place ties dplace cts groute route eco gds views equiv early check-floorplan \
    picture routed-picture signoff signoff-front check-views pin-list clean FORCE

all: gds views

# stages in order, each from the checkpoint of the one before
synth: $(BUILD)/synth/$(DESIGN_NAME).v
floorplan: $(BUILD)/floorplan.def
scan: $(BUILD)/scan.def
slices: $(BUILD)/slices.def
pdn: $(BUILD)/pdn.def
place: $(BUILD)/stitch.def
ties: $(BUILD)/ties.def
dplace: $(BUILD)/dplace.def
cts: $(BUILD)/cts.def
groute: $(BUILD)/groute.def
route: $(BUILD)/route.def
eco: $(BUILD)/eco.def
gds: $(BUILD)/final.gds

# a stage reruns when the content of its inputs changes: each stamp holds their sums and is
# rewritten only when these differ
INPUTS_synth = $(RTL) $(SDC_FILE) tools/synth.tcl $(LIB_FILES) $(ADDITIONAL_LEFS)
INPUTS_floorplan = $(BUILD)/synth/$(DESIGN_NAME).v flow/floorplan.tcl
INPUTS_scan = $(BUILD)/floorplan.def flow/scan.tcl
INPUTS_slices = $(BUILD)/scan.def flow/slices.tcl
INPUTS_pdn = $(BUILD)/slices.def flow/pdn.tcl
INPUTS_place = $(BUILD)/pdn.def flow/place.tcl
INPUTS_stitch = $(BUILD)/place.def flow/stitch.tcl
INPUTS_ties = $(BUILD)/stitch.def flow/ties.tcl
INPUTS_dplace = $(BUILD)/ties.def flow/dplace.tcl
INPUTS_cts = $(BUILD)/dplace.def flow/cts.tcl $(FAST_LIB_FILES)
INPUTS_groute = $(BUILD)/cts.def flow/groute.tcl $(FAST_LIB_FILES)
INPUTS_route = $(BUILD)/groute.def flow/route.tcl $(FAST_LIB_FILES)
INPUTS_eco = $(BUILD)/route.def flow/eco.tcl constraints/tnr_shift.sdc $(CLOCK_REPAIR_HOOK) $(FAST_LIB_FILES)
COMMON_INPUTS = flow/load.tcl $(SDC_FILE) tools/stage_checks.tcl $(LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

$(BUILD)/%.stamp: FORCE
	@mkdir -p $(@D) $(REPORTS_DIR) $(BUILD)/logs
	@sha256sum $(INPUTS_$*) $(COMMON_INPUTS) > $@.new
	@echo "THREADS=$(THREADS) CLK_PERIOD_NS=$(CLK_PERIOD_NS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.stamp: $(SRAM_SLOW_LIB)
$(BUILD)/floorplan.stamp: $(BUILD)/synth/$(DESIGN_NAME).v
$(BUILD)/scan.stamp: $(BUILD)/floorplan.def
$(BUILD)/slices.stamp: $(BUILD)/scan.def
$(BUILD)/pdn.stamp: $(BUILD)/slices.def
$(BUILD)/place.stamp: $(BUILD)/pdn.def
$(BUILD)/stitch.stamp: $(BUILD)/place.def
$(BUILD)/ties.stamp: $(BUILD)/stitch.def
$(BUILD)/dplace.stamp: $(BUILD)/ties.def
$(BUILD)/cts.stamp: $(BUILD)/dplace.def $(SRAM_FAST_LIB)
$(BUILD)/groute.stamp: $(BUILD)/cts.def
$(BUILD)/route.stamp: $(BUILD)/groute.def
$(BUILD)/eco.stamp: $(BUILD)/route.def

$(BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

$(BUILD)/synth/$(DESIGN_NAME).v: $(BUILD)/synth.stamp
	@mkdir -p $(@D) $(REPORTS_DIR)
	@rm -rf $(BUILD)/synth/stages
	STAGES=$(BUILD)/synth/stages REPORTS=$(REPORTS_DIR) NETLIST=$@ $(SYNTHESIS) > $(BUILD)/logs/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/logs/synth.log

# FLOW_INPUT is the checkpoint before, FLOW_OUTPUT this stage's; the third argument adds to the environment
define stage
	FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$@ $(3) $(LAYOUT) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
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

$(BUILD)/ties.def: $(BUILD)/ties.stamp
	$(call stage,ties,$(BUILD)/stitch.def)

$(BUILD)/dplace.def: $(BUILD)/dplace.stamp
	$(call stage,dplace,$(BUILD)/ties.def)

# from the clock tree on, both corners are loaded, and behind it the port budgets follow the tree
BOTH_CORNERS = FAST_LIB_FILES="$(FAST_LIB_FILES)"
BEHIND_TREE = $(BOTH_CORNERS) CLOCK_TREE_BUILT=1

$(BUILD)/cts.def: $(BUILD)/cts.stamp
	$(call stage,cts,$(BUILD)/dplace.def,$(BOTH_CORNERS))

$(BUILD)/groute.def: $(BUILD)/groute.stamp
	$(call stage,groute,$(BUILD)/cts.def,$(BEHIND_TREE))

$(BUILD)/route.def: $(BUILD)/route.stamp
	$(call stage,route,$(BUILD)/groute.def,$(BEHIND_TREE))

$(BUILD)/eco.def: $(BUILD)/eco.stamp
	$(call stage,eco,$(BUILD)/route.def,$(BEHIND_TREE) SHIFT_SDC_FILE=constraints/tnr_shift.sdc CLOCK_REPAIR_HOOK=$(CLOCK_REPAIR_HOOK))

# the routed block with the cells' and the SRAMs' layouts; a build that is judged as it stands (AS_BUILT=1) keeps
# the routed block it holds
$(BUILD)/final.def: $(call judged,$(BUILD)/eco.def)
	cp $< $@

$(BUILD)/final.gds: $(BUILD)/final.def flow/merge_gds.py $(CELL_GDS) $(SRAM_GDS)
	klayout -zz -r flow/merge_gds.py -rd design=$(abspath $<) -rd output=$(abspath $@) \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd layouts="$(CELL_GDS) $(SRAM_GDS)" \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map > $(BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/gds.log

# hand-off views: the parasitics of one extraction scaled to each corner, then each corner's model in a session of
# its own; the views are checked against each other and the routed block once made
VIEWS = $(BUILD)/views
VIEW_FILES = $(VIEWS)/$(DESIGN_NAME).gds $(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).v \
    $(VIEWS)/$(DESIGN_NAME)_scan.tsv $(VIEWS)/$(DESIGN_NAME)_slow.lib $(VIEWS)/$(DESIGN_NAME)_fast.lib \
    $(VIEWS)/$(DESIGN_NAME)_slow.spef $(VIEWS)/$(DESIGN_NAME)_fast.spef \
    $(VIEWS)/$(DESIGN_NAME)_func.sdc $(VIEWS)/$(DESIGN_NAME)_shift.sdc
views: $(VIEW_FILES)
	$(MAKE) --no-print-directory check-views

# the parasitics come from OpenROAD's extractor, which sign-off uses: the router's own leaves out the vias'
# resistance and reads 7% more capacitance
$(VIEWS)/$(DESIGN_NAME)_slow.spef $(VIEWS)/$(DESIGN_NAME)_fast.spef &: $(BUILD)/final.def flow/extract.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	FLOW_INPUT=$< VIEWS_DIR=$(VIEWS) $(PIN) openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl \
	    > $(BUILD)/logs/views_extract.log 2>&1 || { tail -20 $(BUILD)/logs/views_extract.log; exit 1; }

# the models carry the block's bare timing in both modes: the top adds its own driving cells (which a model would
# count into every arc), derates, uncertainty and case analysis, and bounds its own asynchronous inputs
$(VIEWS)/$(DESIGN_NAME)_views.sdc: constraints/tnr_func.sdc
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_timing_derate/d' -e '/^set_clock_uncertainty/d' -e '/^set_case_analysis/d' \
	    -e '/-from \[get_ports/d' $< > $@

VIEW = FLOW_STAGE=views VIEWS_DIR=$(VIEWS) FLOW_INPUT=$(BUILD)/final.def SDC_FILE=$(VIEWS)/$(DESIGN_NAME)_views.sdc \
    CLOCK_TREE_BUILT=1 FLOW_HOOK=$(CURDIR)/tools/views_checks.tcl $(LAYOUT) flow/views.tcl

$(VIEWS)/$(DESIGN_NAME)_slow.lib $(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).v &: $(BUILD)/final.def \
        $(VIEWS)/$(DESIGN_NAME)_slow.spef $(VIEWS)/$(DESIGN_NAME)_views.sdc flow/views.tcl tools/views_checks.tcl $(SRAM_SLOW_LIB)
	VIEW_CORNER=slow $(VIEW) > $(BUILD)/logs/views_slow.log 2>&1 || { tail -20 $(BUILD)/logs/views_slow.log; exit 1; }

$(VIEWS)/$(DESIGN_NAME)_fast.lib: $(BUILD)/final.def $(VIEWS)/$(DESIGN_NAME)_fast.spef $(VIEWS)/$(DESIGN_NAME)_views.sdc \
        flow/views.tcl tools/views_checks.tcl $(SRAM_FAST_LIB)
	VIEW_CORNER=fast LIB_FILES="$(FAST_LIB_FILES)" $(VIEW) > $(BUILD)/logs/views_fast.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/views_fast.log; exit 1; }

$(VIEWS)/$(DESIGN_NAME).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# the chains as stitched; later stages add buffers on the scan nets but never reorder them
$(VIEWS)/$(DESIGN_NAME)_scan.tsv: $(call judged,$(BUILD)/stitch.def)
	@mkdir -p $(@D)
	cp $(BUILD)/stitch.tsv $@

$(VIEWS)/$(DESIGN_NAME)_%.sdc: constraints/tnr_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# names, directions, outline, pin plan, obstructions, antenna figures and scan order, then each corner's model
# against the routed block's own timing; it builds nothing, so that it judges the views as they stand
check-views:
	@mkdir -p $(BUILD)/logs $(REPORTS_DIR)
	klayout -zz -r scripts/check_views.py -rd gds=$(VIEWS)/$(DESIGN_NAME).gds -rd facts=$(REPORTS_DIR)/views_gds.tsv \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map > $(BUILD)/logs/check_views_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/check_views_gds.log; exit 1; }
	status=0; \
	for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(LIB_FILES)"; else libs="$(FAST_LIB_FILES)"; fi; \
	    log=$(BUILD)/logs/check_views_$$corner.log; \
	    CHECK_CORNER=$$corner LIB_FILES="$$libs" VIEWS_DIR=$(VIEWS) CHECK_DEF=$(BUILD)/final.def GDS_FACTS=$(REPORTS_DIR)/views_gds.tsv \
	        $(PIN) openroad -no_splash -threads $(THREADS) -exit scripts/check_views.tcl > $$log 2>&1 || status=1; \
	    grep -h ": FAIL " $$log | head -40; \
	    grep -h "^views check" $$log || { tail -20 $$log; echo "views check $$corner: no verdict"; status=1; }; \
	done; exit $$status

# the pin list of the integration notes, generated from the abstract
PIN_LIST_SOURCE ?= the views in $(VIEWS)
pin-list: $(VIEWS)/$(DESIGN_NAME).lef
	python3 scripts/pin_list.py $< doc/tnr_pins.rst --source "$(PIN_LIST_SOURCE)"

# the same build judged at the grade's 7.24 ns (tnr_138) and at the requirements' 8.51 ns (tnr), whose design
# description is design.json with that period, so that its bench and power workload run at 117.5 MHz
REQUIRED_DESIGN = build/tnr_8p51.json
$(REQUIRED_DESIGN): design.json scripts/design_at_period.py
	@mkdir -p $(@D)
	python3 scripts/design_at_period.py $< 8.51 > $@

# sign-off: both configurations whole, side by side, on the rebuilt block, then the project's own checks; any
# failing fails the target. SIGNOFF_FLAGS=--record writes both names into runs/signoff.csv
SIGNOFF_CONFIGS = tnr_138 tnr
SIGNOFF_JOBS ?= 4
signoff: gds $(VIEW_FILES) $(REQUIRED_DESIGN)
	@mkdir -p $(BUILD)/logs
	status=0; runs=; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/logs/signoff_$$config.log 2>&1 & \
	    runs="$$runs $$!"; \
	done; \
	for run in $$runs; do wait $$run || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do tail -40 $(BUILD)/logs/signoff_$$config.log; done; \
	$(MAKE) check-views || status=1; \
	$(MAKE) place-top || status=1; \
	$(MAKE) signoff-scripts || status=1; exit $$status

# checks of the placed block
equiv: $(BUILD)/dplace.def
	$(call equivalence,$(BUILD)/equiv,$(BUILD)/dplace.v,$(BUILD)/synth/stages)

early: $(BUILD)/dplace.def
	signoff run signoff/tnr_138.toml --early $(BUILD)/dplace.def

check-floorplan: $(call judged,$(BUILD)/dplace.def)
	CHECK_DEF=$(BUILD)/dplace.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep "^floorplan check" $(BUILD)/logs/check_floorplan.log

picture: $(BUILD)/dplace.def
	FLOW_INPUT=$(BUILD)/dplace.def PICTURE=$(BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

routed-picture: $(BUILD)/final.def
	FLOW_INPUT=$(BUILD)/final.def PICTURE=$(BUILD)/routed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD)/logs/routed_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/routed_picture.log; exit 1; }

# the bench, coverage and mutants at 117.5 MHz, then the grade's lock and design description
signoff-front: $(REQUIRED_DESIGN)
	signoff run signoff/tnr.toml --only lock,design,bench,coverage,mutants -j $(THREADS)
	signoff run signoff/tnr_138.toml --only lock,design -j $(THREADS)

# unit benches of the sample extractor, the current-tile buffer and the register port
unit:
	SIMULATOR="$(UNIT_SIMULATOR)" BUILD_DIR=$(BUILD)/unit sh tests/unit/run_extract.sh
	SIMULATOR="$(UNIT_SIMULATOR)" sh tests/unit/run_cur.sh
	SIMULATOR="$(UNIT_SIMULATOR)" sh tests/unit/run_regs.sh

# the landing checks
ci: unit signoff-front dplace equiv early check-floorplan

clean:
	rm -rf $(BUILD)

FORCE:

# the block as delivered in an empty top: placed R0 with a channel on every side, pins routed to the die edge,
# supplies fed from TopMetal2 straps, and the top timed at each corner on the block's models and port budgets
PLACE_TOP = $(BUILD)/place_top
.PHONY: place-top
place-top: $(call judged,$(VIEW_FILES))
	@mkdir -p $(PLACE_TOP) $(BUILD)/logs
	VIEWS_DIR=$(VIEWS) TOP_DIR=$(PLACE_TOP) THREADS=$(THREADS) FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	    $(PIN) openroad -no_splash -exit scripts/place_top.tcl > $(BUILD)/logs/place_top.log 2>&1 \
	    || { grep -E '^(place-top|Error)' $(BUILD)/logs/place_top.log || tail -20 $(BUILD)/logs/place_top.log; exit 1; }
	@grep "^place-top" $(BUILD)/logs/place_top.log

# the project's own sign-off scripts: scan shift, four-state run, bit slices, and the targets that signoff does not measure
include tools/simulate.mk

.PHONY: signoff-scripts scan-shift xcheck xcheck-rtl xcheck-netlist check-slices check-targets

# they judge the routed block after its ECOs, or an earlier checkpoint given as CHECKED_STAGE (dplace, cts, route)
CHECKED_STAGE ?= eco
CHECKED_DEF = $(BUILD)/$(CHECKED_STAGE).def
CHECKED_NETLIST = $(BUILD)/$(CHECKED_STAGE).v
# the clock tree is measured on the newest of these layouts, with the router's parasitics where it wrote them
TREE_STAGES ?= eco route cts

PDK_ROOT ?= /opt/pdk
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(SRAM).v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

signoff-scripts: scan-shift xcheck check-slices check-targets

# every chain flushed in shift mode, flop by flop in the order of the chain table
scan-shift: $(call judged,$(CHECKED_DEF) $(BUILD)/stitch.def)
	@mkdir -p $(BUILD)/scan_shift $(BUILD)/logs
	tclsh scripts/scan_shift.tcl $(BUILD)/stitch.tsv $(BUILD)/scan_shift/scan_chains.svh
	$(call simulate,scan_shift_tb,scripts/scan_shift.sv $(CHECKED_NETLIST) $(SRAM_MODELS),$(CELL_MODELS),$(BUILD)/scan_shift,$(BUILD)/logs/scan_shift.log)

# no control output unknown after reset, on the RTL and on the netlist
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@mkdir -p $(BUILD)/logs
	$(call simulate,xcheck_tb,scripts/xcheck.sv $(RTL) $(SRAM_MODELS),$(CELL_MODELS),,$(BUILD)/logs/xcheck_rtl.log)

xcheck-netlist: $(call judged,$(CHECKED_DEF))
	@mkdir -p $(BUILD)/logs
	$(call simulate,xcheck_tb,scripts/xcheck.sv $(CHECKED_NETLIST) $(SRAM_MODELS),$(CELL_MODELS),,$(BUILD)/logs/xcheck_netlist.log)

# every scripted register within a row and 5 um of its slot
check-slices: $(call judged,$(CHECKED_DEF) $(BUILD)/slices.def)
	@mkdir -p $(BUILD)/logs
	CHECK_DEF=$(CHECKED_DEF) SLOTS=$(BUILD)/slices.tsv $(PIN) openroad -no_splash -exit scripts/check_slices.tcl \
	    > $(BUILD)/logs/check_slices.log 2>&1 || { grep -v '^\[INFO' $(BUILD)/logs/check_slices.log | tail -50; exit 1; }
	@grep "^slice" $(BUILD)/logs/check_slices.log

# utilization at the floorplan, then insertion delay and skew of the clock tree, which fail while no tree exists
check-targets: $(call judged,$(BUILD)/floorplan.def $(SRAM_SLOW_LIB))
	@mkdir -p $(BUILD)/logs $(REPORTS_DIR)
	tree=$$(ls -t $(TREE_STAGES:%=$(BUILD)/%.def) 2>/dev/null | head -1); \
	spef=$${tree%.def}.spef; \
	if [ -z "$$tree" ] || [ ! -f "$$spef" ] || [ "$$spef" -ot "$$tree" ]; then spef=; fi; \
	FLOORPLAN_DEF=$(BUILD)/floorplan.def TREE_DEF=$$tree TREE_SPEF=$$spef REPORT=$(REPORTS_DIR)/targets.txt \
	    $(PIN) openroad -no_splash -exit scripts/check_targets.tcl > $(BUILD)/logs/check_targets.log 2>&1 \
	    || { grep -v '^\[INFO' $(BUILD)/logs/check_targets.log | tail -40; exit 1; }
	@cat $(REPORTS_DIR)/targets.txt
