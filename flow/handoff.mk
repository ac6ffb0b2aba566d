# HAND-OFF
# What chip integration receives for each level, written from its final
# databases into build/handoff. The correlator's abstract and timing views
# are the ones its ABSTRACT rules write for the top.
HANDOFF_DIR = $(PROJECT_DIR)/build/handoff
HANDOFF_LEVELS = correlator refiner
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture

handoff_dir = $(HANDOFF_DIR)/$(1)
handoff_views = $(addprefix $(call handoff_dir,$(1))/$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff check-handoff
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

# $(1) level
define handoff_level_rules
$(call handoff_dir,$(1))/$(1).gds: $(call level_dir,$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The open flow's report step writes the netlist without fill cells, and the
# ECO writes the parasitics of each extraction corner, both beside the final
# database.
$(call handoff_dir,$(1))/$(1).v: $(call eco_results,$(1))/6_final.odb
	@mkdir -p $$(@D)
	cp $(call eco_results,$(1))/6_final.v $$@

$(call handoff_dir,$(1))/$(1)_%.spef: $(call eco_results,$(1))/6_final.odb
	@mkdir -p $$(@D)
	cp $(call eco_results,$(1))/6_final_$$*.spef $$@

$(call handoff_dir,$(1))/$(1)_%.sdc: $(call eco_results,$(1))/6_final.odb $(call constraints,$(1)) \
    $(FLOW_DIR)/scripts/handoff_sdc.tcl $(if $(filter refiner,$(1)),$(BLOCK_VIEW_FILES))
	@mkdir -p $$(@D)
	ODB_FILE=$$< SDC=$(call constraints,$(1)) SDC_MODE=$$* SDC_OUT=$$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIBS="$(call slow_libs,$(1))" FAST_LIBS="$(call fast_libs,$(1))" \
	  SLOW_SPEF=$(call eco_results,$(1))/6_final_slow.spef FAST_SPEF=$(call eco_results,$(1))/6_final_fast.spef \
	  $(OPENROAD_EXE) -no_init -exit $(FLOW_DIR)/scripts/handoff_sdc.tcl > $(call handoff_dir,$(1))/sdc_$$*.log 2>&1 || \
	  { tail -20 $(call handoff_dir,$(1))/sdc_$$*.log; rm -f $$@; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))

# CORRELATOR VIEWS
$(addprefix $(call handoff_dir,correlator)/,$(notdir $(ABSTRACT_VIEWS))): $(call handoff_dir,correlator)/%: $(call level_dir,correlator)/%
	@mkdir -p $(@D)
	cp $< $@

# TOP VIEWS
# Each corner reads the kit's SRAM views and the correlator's view of that
# corner, with the top's parasitics of the same corner. The views are timed
# in the functional mode. The flow's own mode also times the shift paths at
# the functional period, 6.667 ns, and a timing model can't keep their
# exceptions, which end in -to or -through, so a view in that mode would give
# a minimum period far above it.
sram_corner_slow = slow_1p08V_125C
sram_corner_typ = typ_1p20V_25C
sram_corner_fast = fast_1p32V_m55C
handoff_view_libs = $(firstword $(view_libs_$(1))) \
  $(foreach macro,$(timing_macros_refiner),$(SRAM_LIB_DIR)/$(macro)_$(sram_corner_$(1)).lib) \
  $(call level_dir,correlator)/correlator_$(1).lib
REFINER_RESULTS = $(call eco_results,refiner)
REFINER_HANDOFF = $(call handoff_dir,refiner)

# $(1) corner, $(2) targets, $(3) extra settings
define refiner_view_rule
$(2) &: $(REFINER_RESULTS)/6_final.odb $(call constraints,refiner) \
    $(FLOW_DIR)/scripts/timing_view.tcl $(FLOW_DIR)/scripts/handoff_view_sdc.tcl $(call level_dir,correlator)/correlator_$(1).lib
	@mkdir -p $(REFINER_HANDOFF)
	ODB_FILE=$(REFINER_RESULTS)/6_final.odb SPEF_FILE=$(REFINER_RESULTS)/6_final_$(1).spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_SDC=$(FLOW_DIR)/scripts/handoff_view_sdc.tcl HANDOFF_SDC=$(call constraints,refiner) SIGNOFF_MODE=func TIMING_VIEW=1 \
	  VIEW_LIBS="$(call handoff_view_libs,$(1))" VIEW_NAME=refiner_$(1) VIEW_LIB=$(REFINER_HANDOFF)/refiner_$(1).lib $(3) \
	  $(OPENROAD_EXE) -no_init -exit $(FLOW_DIR)/scripts/timing_view.tcl > $(REFINER_HANDOFF)/view_$(1).log 2>&1 || \
	  { tail -20 $(REFINER_HANDOFF)/view_$(1).log; rm -f $(2); exit 1; }
endef

$(eval $(call refiner_view_rule,slow,$(REFINER_HANDOFF)/refiner_slow.lib $(REFINER_HANDOFF)/refiner.lef,VIEW_LEF=$(REFINER_HANDOFF)/refiner.lef))
$(eval $(call refiner_view_rule,typ,$(REFINER_HANDOFF)/refiner_typ.lib,))
$(eval $(call refiner_view_rule,fast,$(REFINER_HANDOFF)/refiner_fast.lib,))

# CHECK
# The views are read back as the integrator reads them and compared with the
# netlists, the GDS labels and the port budgets. Each LEF's outline and pins
# must also equal release 3.0's, and its pins keep release 1.0's layers and
# rows. Each netlist must carry every spare that its level's insertion listed.
HANDOFF_REFERENCE ?= $(PROJECT_DIR)/tests/fixtures/release-3.0
HANDOFF_ROWS_REFERENCE ?= $(PROJECT_DIR)/tests/fixtures/release-1.0
check-handoff:
	$(PYTHON_KLAYOUT) $(PROJECT_DIR)/scripts/check_handoff.py $(HANDOFF_DIR) --timer $(OPENROAD_EXE) \
	  --reference $(HANDOFF_REFERENCE) --rows-reference $(HANDOFF_ROWS_REFERENCE) --spares $(PROJECT_DIR)/build \
	  --platform $(PLATFORM_DIR) --sram $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram --signoff-home $(SIGNOFF_HOME)
