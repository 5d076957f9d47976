# threads and processors of every run
THREADS ?= 8
CPUS ?= 0-7
PIN = taskset -c $(CPUS)

# synthesis: tools/synth.tcl reads these from the environment
SYNTHESIS = THREADS=$(THREADS) TOP=$(DESIGN_NAME) RTL="$(RTL)" SYNTH_LIBS="$(LIB_FILES)" \
    SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" SDC=$(SDC_FILE) SDC_DIR=$(SIGNOFF_DIR) \
    $(PIN) gatesyn tools/synth.tcl

# layout: each stage's script under laypnr, which stops at anything it would drop or guess
LAYOUT = $(PIN) laypnr -threads $(THREADS) --no-guess -exit
export FLOW_HOOK = $(CURDIR)/tools/stage_checks.tcl
# the routed repair evens out the clock trees with the layout tool's own command
CLOCK_REPAIR_HOOK = $(CURDIR)/tools/clock_repair.tcl

# equivalence of a netlist with the RTL, in functional mode with the scan enable low and the scan outputs taken off;
# eqcheck refuses links and inputs beside its job, so it runs in the real folder with the inputs one below;
# where the reference holds an x (findings), any value of it passes
EQUIVALENCE_WALL ?= 1800
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	perl -0pe 's/(module $(DESIGN_NAME) \([^;]*?),\s*scan_out(\s*\);)/$$1$$2/s; s/(module $(DESIGN_NAME) \([^;]*?)\bscan_out,\s*/$$1/s; s/\boutput (\[7:0\] )?scan_out;/wire $$1scan_out;/' \
	    $(2) > $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out \
	    --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(RTL) 2> $(1)/reference.log
	folder=$$(realpath $(1)); cd $$folder && { \
	    echo "input_paths:"; \
	    echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	    echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	    echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	    echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))]"; \
	    echo "mode: replace"; \
	    if grep -qE '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	    echo "coarse_cells: true"; \
	    echo "clock: ['clk', 'cfg_clk']"; \
	    echo "control_rule: off"; \
	    echo "constants: {scan_en: 0}"; \
	    echo "hints: ['in/stages']"; \
	    echo "threads: $(THREADS)"; \
	    echo "budget_wall_s: $(EQUIVALENCE_WALL)"; \
	    echo "report_json: report.json"; \
	} > job.yaml && $(PIN) eqcheck --config job.yaml > equivalence.log 2>&1; \
	status=$$?; tail -3 $$folder/equivalence.log; exit $$status
endef

space := $(subst ,, )
comma := ,

# tools that the targets call, checked before CI starts
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck openroad signoff; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# this rule would otherwise be the default goal, since the Makefile includes this file above its first target
.DEFAULT_GOAL :=
