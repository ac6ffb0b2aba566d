# INTEGRATION TABLES
# Outline, pins, supplies, scan chains and clock insertion of the routed top,
# for doc/integration.rst. Each corner is timed in a session of its own with
# the final database and that corner's extracted parasitics.
.PHONY: integration-tables

INTEG_DIR ?= $(PROJECT_DIR)/build/integ/tables
INTEG_RESULTS ?= $(call eco_results,refiner)
INTEG_ODB ?= $(INTEG_RESULTS)/6_final.odb
INTEG_SCAN_CHAINS ?= $(call level_dir,refiner)/scan_chains.txt
INTEG_CORNERS = slow typ fast
INTEG_THREADS ?= 4

typ_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(timing_macros_$(1)),$(SRAM_LIB_DIR)/$(macro)_typ_1p20V_25C.lib)
integ_libs_slow = $(filter-out %/correlator_slow.lib,$(call slow_libs,refiner))
integ_libs_typ = $(call typ_libs,refiner)
integ_libs_fast = $(filter-out %/correlator_fast.lib,$(call fast_libs,refiner))

integ_session = INTEG_ODB=$(INTEG_ODB) INTEG_DIR=$(INTEG_DIR) PLATFORM_DIR=$(PLATFORM_DIR) $(1) \
  $(OPENROAD_EXE) -no_init -threads $(INTEG_THREADS) -exit $(FLOW_DIR)/scripts/pin_table.tcl

$(INTEG_DIR)/clocks_%.txt: FORCE
	@mkdir -p $(INTEG_DIR)
	@rm -f $@
	$(call integ_session,INTEG_CORNER=$* INTEG_LIBS="$(integ_libs_$*)" \
	  INTEG_BLOCK_LIB=$(call level_dir,correlator)/correlator_$*.lib \
	  INTEG_SPEF=$(INTEG_RESULTS)/6_final_$*.spef INTEG_SDC=$(call constraints,refiner)) \
	  > $(INTEG_DIR)/clocks_$*.log 2>&1 || { tail -5 $(INTEG_DIR)/clocks_$*.log; exit 1; }

integration-tables: $(foreach corner,$(INTEG_CORNERS),$(INTEG_DIR)/clocks_$(corner).txt)
	@rm -f $(INTEG_DIR)/integration_tables.rst
	$(call integ_session,INTEG_CORNERS="$(INTEG_CORNERS)" \
	  INTEG_SCAN_CHAINS=$(INTEG_SCAN_CHAINS)) \
	  > $(INTEG_DIR)/tables.log 2>&1 || { tail -5 $(INTEG_DIR)/tables.log; exit 1; }
	@grep '^pin table' $(INTEG_DIR)/tables.log
