# four-state simulation: $(call simulate,TOP,SOURCES,CELL LIBRARIES,INCLUDE FOLDER,LOG)
# Poppy compiles and runs in one call and exits 1 on $error or a failed assertion; the cell libraries are read
# with -v, so only the cells in use are built, -nospecify drops the kit's zero path delays and timing checks, and
# FUNCTIONAL selects the SRAM model without its timing
SIMULATION_SEED ?= 1
define simulate
	$(PIN) poppy sim --threads $(THREADS) --seed $(SIMULATION_SEED) -nospecify -DFUNCTIONAL \
	    $(if $(4),-I $(4)) --top $(1) $(2) $(foreach library,$(3),-v $(library)) > $(5) 2>&1 \
	    || { tail -20 $(5); exit 1; }
	@grep -h " passed, " $(5)
endef

# unit benches: the simulator command that tests/unit/run_*.sh call with --top, -D and the sources
UNIT_SIMULATOR = $(PIN) poppy sim --threads 2 --seed $(SIMULATION_SEED) -nospecify
