# RELEASE 1.1: BLOCK EXPONENT IN RESULT WORD 0
# The change is a patch to a copy of the frozen sources, and a functional ECO
# on the top's final database of release 1.0, which the frozen flow builds.
include tools/eco.mk

EXPONENT_DIR = $(PROJECT_DIR)/build/exponent
EXPONENT_SOURCE = $(EXPONENT_DIR)/source
EXPONENT_RESULTS = $(call level_dir,refiner)/results/ihp-sg13g2/refiner/exponent
EXPONENT_REPORTS = $(call level_dir,refiner)/reports/ihp-sg13g2/refiner/exponent
EXPONENT_START = $(call eco_results,refiner)/6_final.odb
EXPONENT_JSON = $(EXPONENT_DIR)/refiner.json
FROZEN_FOLDERS = rtl tb model tests/cases doc designs
exponent_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(EXPONENT_JSON))

# Registers of the start whose logic the change rewrites. Registers that the
# start lacks are found by name.
EXPONENT_CHANGED = u_result_queue.result_data[54]* u_result_queue.result_data[55]* \
  u_result_queue.result_data[56]* u_result_queue.result_data[57]*

.PHONY: exponent-source exponent-cases exponent-synth exponent-eco exponent-bench

# PATCHED COPY
$(EXPONENT_DIR)/source.inputs: FORCE
	@$(call stamp,$@,$(shell find $(FROZEN_FOLDERS) -type f | sort) eco/exponent/change.patch eco/exponent/relocate.py,true)

$(EXPONENT_JSON): $(EXPONENT_DIR)/source.inputs
	rm -rf $(EXPONENT_SOURCE) && mkdir -p $(EXPONENT_SOURCE)
	cp -r --parents $(FROZEN_FOLDERS) $(EXPONENT_SOURCE)/
	patch -d $(EXPONENT_SOURCE) -p1 --forward --batch --no-backup-if-mismatch --quiet < eco/exponent/change.patch
	python3 eco/exponent/relocate.py $(EXPONENT_SOURCE)/designs/refiner.json build/exponent/source > $@

exponent-source: $(EXPONENT_JSON)

# The patch carries the cases that its model writes, and they must agree.
exponent-cases: $(EXPONENT_JSON)
	rm -rf $(EXPONENT_DIR)/cases_check && cp -r $(EXPONENT_SOURCE) $(EXPONENT_DIR)/cases_check
	cd $(EXPONENT_DIR)/cases_check && python3 -m model.cases > $(EXPONENT_DIR)/cases_check.log 2>&1
	diff -r $(EXPONENT_SOURCE)/tests/cases $(EXPONENT_DIR)/cases_check/tests/cases
	@echo "the patched model writes the patched cases"

# The bench's runs on the patched RTL, as sign-off runs them.
exponent-bench: $(EXPONENT_JSON)
	$(SIGNOFF) run signoff/refiner_exponent.toml --only lock,design,bench --out $(BUILD)/signoff/bench-refiner_exponent

# SYNTHESIS
EXPONENT_BLOCK_VIEWS = $(CORRELATOR_VIEWS)/correlator_slow.lib $(CORRELATOR_VIEWS)/correlator.lef

$(EXPONENT_DIR)/synth.inputs: $(EXPONENT_JSON) FORCE
	@$(call stamp,$@,$(EXPONENT_JSON) $(EXPONENT_SOURCE)/rtl/*.sv constraints/refiner.sdc tools/synth.tcl tools/tools.mk \
	  tools/eco.mk $(EXPONENT_BLOCK_VIEWS),$(SYNTH_EXE) --version)

$(EXPONENT_DIR)/synth.v: $(EXPONENT_DIR)/synth.inputs
	$(call synth_copy_run,$(EXPONENT_DIR)/synth,refiner,$(exponent_files),$(REFINER_MACROS),correlator,$(CORRELATOR_VIEWS)/correlator_slow.lib,$(CORRELATOR_VIEWS)/correlator.lef)
	cp $(EXPONENT_DIR)/synth/synth.v $@

exponent-synth: $(EXPONENT_DIR)/synth.v

# ECO
# The new netlist's cones are described first, in a session of their own,
# and then brought into the start database.
EXPONENT_LEFS = $(PLATFORM_LEFS) $(SRAM_LEFS) $(CORRELATOR_VIEWS)/correlator.lef
EXPONENT_FLOW_SCRIPTS = $(addprefix $(FLOW_DIR)/scripts/,scan_exceptions.tcl extract_corners.tcl)

$(EXPONENT_DIR)/eco.inputs: $(EXPONENT_DIR)/synth.v FORCE
	@$(call stamp,$@,$(EXPONENT_START) $(EXPONENT_DIR)/synth.v eco/exponent/cones.tcl eco/exponent/eco.tcl \
	  $(call level_dir,refiner)/scan_chains.txt $(call eco_results,refiner)/6_final.v $(call constraints,refiner) \
	  $(call slow_libs,refiner) $(call fast_libs,refiner) $(EXTRACTION_RULES) $(EXPONENT_FLOW_SCRIPTS),\
	  $(OPENROAD_VERSION) && echo '$(EXPONENT_CHANGED)')

$(EXPONENT_RESULTS)/6_1_fill.odb: $(EXPONENT_DIR)/eco.inputs
	rm -rf $(EXPONENT_RESULTS) $(EXPONENT_REPORTS) && mkdir -p $(EXPONENT_RESULTS) $(EXPONENT_REPORTS)
	ECO_LEFS="$(EXPONENT_LEFS)" ECO_LIBS="$(call slow_libs,refiner)" ECO_NETLIST=$(EXPONENT_DIR)/synth.v ECO_TOP=refiner \
	  ECO_START_NETLIST=$(call eco_results,refiner)/6_final.v ECO_CHANGED='$(EXPONENT_CHANGED)' \
	  ECO_CONES=$(EXPONENT_DIR)/cones.txt \
	  $(OPENROAD_EXE) -no_init -exit eco/exponent/cones.tcl > $(EXPONENT_DIR)/cones.log 2>&1 || \
	  { tail -20 $(EXPONENT_DIR)/cones.log; exit 1; }
	@grep -E '^cones:' $(EXPONENT_DIR)/cones.log
	NUM_CORES=$(NUM_CORES) ECO_START=$(EXPONENT_START) ECO_CONES=$(EXPONENT_DIR)/cones.txt \
	  ECO_CHAINS=$(call level_dir,refiner)/scan_chains.txt ECO_CHAINS_OUT=$(EXPONENT_DIR)/scan_chains.txt \
	  SLOW_LIBS="$(call slow_libs,refiner)" FAST_LIBS="$(call fast_libs,refiner)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC=$(call constraints,refiner) FLOW_SCRIPTS=$(FLOW_DIR)/scripts EXTRACTION_RULES=$(EXTRACTION_RULES) TECH_LEF=$(TECH_LEF) \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  ECO_RESULTS=$(EXPONENT_RESULTS) ECO_REPORT_DIR=$(EXPONENT_REPORTS) \
	  $(OPENROAD_EXE) -no_init -exit eco/exponent/eco.tcl > $(EXPONENT_DIR)/eco.log 2>&1 || \
	  { tail -30 $(EXPONENT_DIR)/eco.log; exit 1; }
	@grep -E '^eco' $(EXPONENT_DIR)/eco.log | cut -c1-300

# The open flow's report and GDS steps finish the ECO's database as the flow
# variant exponent, as they finish the timing ECO of release 1.0.
$(EXPONENT_RESULTS)/6_final.odb: $(EXPONENT_RESULTS)/6_1_fill.odb
	$(call level_make,refiner) FLOW_VARIANT=exponent do-6_report do-gds > $(EXPONENT_DIR)/flow_finish.log 2>&1 || \
	  { tail -30 $(EXPONENT_DIR)/flow_finish.log; exit 1; }
	@test -f $@ || { echo "the ECO's finish wrote no 6_final.odb"; exit 1; }

$(EXPONENT_DIR)/final.def: $(EXPONENT_RESULTS)/6_final.odb
	cp $(EXPONENT_RESULTS)/6_final.def $@

$(EXPONENT_DIR)/final.gds: $(EXPONENT_RESULTS)/6_final.odb
	cp $(EXPONENT_RESULTS)/6_final.gds $@

exponent-eco: $(EXPONENT_DIR)/final.def $(EXPONENT_DIR)/final.gds

# SIGN-OFF
# The ECO's own configuration, and the release bars on the same database in
# a folder of their own.
EXPONENT_SIGNOFF = $(PROJECT_DIR)/build/signoff/refiner_exponent
EXPONENT_RELEASE = $(PROJECT_DIR)/build/signoff/release-refiner_exponent

.PHONY: exponent-signoff-run exponent-release-run exponent-flat exponent-worst-paths exponent-scan exponent-xcheck \
        exponent-latency exponent-capture exponent-ir

exponent-signoff-run:
	$(SIGNOFF) run signoff/refiner_exponent.toml $(SIGNOFF_ARGS)

exponent-release-run:
	$(SIGNOFF) run signoff/refiner_exponent.toml --release --out $(EXPONENT_RELEASE)

# CHECKS ON THE ECO'S DATABASE
# The same scripts as for release 1.0, on the ECO's netlist, parasitics and
# chains, with the correlator of release 1.0.
exponent-flat:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(EXPONENT_SIGNOFF) FLAT_DIR=$(EXPONENT_DIR)/flat

exponent-worst-paths:
	python3 scripts/worst_paths.py $(BUILD)/signoff --refiner $(EXPONENT_SIGNOFF) --flat $(EXPONENT_DIR)/flat \
	  --rst $(EXPONENT_DIR)/paths/worst_paths.rst

exponent-scan: $(call placed_netlist,correlator)
	SCAN_BUILD=$(EXPONENT_DIR)/scan $(PROJECT_DIR)/tests/scan/run.sh refiner $(EXPONENT_DIR)/scan_chains.txt \
	  $(EXPONENT_RESULTS)/6_final.v $(call placed_netlist,correlator)

exponent-xcheck:
	$(MAKE) --no-print-directory xcheck CHECKS_BUILD=$(EXPONENT_DIR)/checks \
	  XCHECK_NETLIST="$(EXPONENT_SIGNOFF)/layout/final.v $(PROJECT_DIR)/build/signoff/correlator/layout/final.v"

exponent-latency: $(EXPONENT_JSON)
	$(MAKE) --no-print-directory latency CHECKS_BUILD=$(EXPONENT_DIR)/checks CHECKS_RTL="$(exponent_files)"
	$(MAKE) --no-print-directory latency-netlist BUS_PLAN_DIR=$(EXPONENT_DIR)/busplan \
	  LATENCY_TOP_NETLIST=$(EXPONENT_SIGNOFF)/layout/final.v

exponent-capture:
	$(MAKE) --no-print-directory capture-flops CAPTURE_NETLIST=$(EXPONENT_SIGNOFF)/layout/final.v

exponent-ir:
	$(MAKE) --no-print-directory ir-total IR_TOP_REPORT=$(EXPONENT_SIGNOFF)/report.json

# HAND-OFF OF RELEASE 1.1
# The top's views are written from the ECO's database by the scripts that
# write release 1.0's, and the correlator's stay release 1.0's.
EXPONENT_HANDOFF = $(EXPONENT_DIR)/handoff
EXPONENT_TOP_HANDOFF = $(EXPONENT_HANDOFF)/refiner
EXPONENT_HANDOFF_VIEWS = $(subst $(HANDOFF_DIR),$(EXPONENT_HANDOFF),$(call handoff_views,correlator) \
  $(call handoff_views,refiner) $(addprefix $(REFINER_HANDOFF)/refiner,.lef _slow.lib _typ.lib _fast.lib) \
  $(addprefix $(call handoff_dir,correlator)/,$(notdir $(ABSTRACT_VIEWS))))

.PHONY: exponent-handoff exponent-check-handoff
exponent-handoff: $(EXPONENT_HANDOFF_VIEWS)

$(EXPONENT_HANDOFF)/correlator/%: $(HANDOFF_DIR)/correlator/%
	@mkdir -p $(@D)
	cp $< $@

$(EXPONENT_TOP_HANDOFF)/refiner.gds: $(EXPONENT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(EXPONENT_TOP_HANDOFF)/refiner.v: $(EXPONENT_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(EXPONENT_RESULTS)/6_final.v $@

$(EXPONENT_TOP_HANDOFF)/refiner_%.spef: $(EXPONENT_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(EXPONENT_RESULTS)/6_final_$*.spef $@

$(EXPONENT_TOP_HANDOFF)/refiner_%.sdc: $(EXPONENT_RESULTS)/6_final.odb $(call constraints,refiner) \
    $(FLOW_DIR)/scripts/handoff_sdc.tcl $(BLOCK_VIEW_FILES)
	@mkdir -p $(@D)
	ODB_FILE=$< SDC=$(call constraints,refiner) SDC_MODE=$* SDC_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIBS="$(call slow_libs,refiner)" FAST_LIBS="$(call fast_libs,refiner)" \
	  SLOW_SPEF=$(EXPONENT_RESULTS)/6_final_slow.spef FAST_SPEF=$(EXPONENT_RESULTS)/6_final_fast.spef \
	  $(OPENROAD_EXE) -no_init -exit $(FLOW_DIR)/scripts/handoff_sdc.tcl > $(@D)/sdc_$*.log 2>&1 || \
	  { tail -20 $(@D)/sdc_$*.log; rm -f $@; exit 1; }

# Each corner's view in a session of its own, as for release 1.0.
# $(1) corner, $(2) targets, $(3) extra settings
define exponent_view_rule
$(2) &: $(EXPONENT_RESULTS)/6_final.odb $(call constraints,refiner) \
    $(FLOW_DIR)/scripts/timing_view.tcl $(FLOW_DIR)/scripts/handoff_view_sdc.tcl $(call level_dir,correlator)/correlator_$(1).lib
	@mkdir -p $(EXPONENT_TOP_HANDOFF)
	ODB_FILE=$(EXPONENT_RESULTS)/6_final.odb SPEF_FILE=$(EXPONENT_RESULTS)/6_final_$(1).spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_SDC=$(FLOW_DIR)/scripts/handoff_view_sdc.tcl HANDOFF_SDC=$(call constraints,refiner) SIGNOFF_MODE=func TIMING_VIEW=1 \
	  VIEW_LIBS="$(call handoff_view_libs,$(1))" VIEW_NAME=refiner_$(1) VIEW_LIB=$(EXPONENT_TOP_HANDOFF)/refiner_$(1).lib $(3) \
	  $(OPENROAD_EXE) -no_init -exit $(FLOW_DIR)/scripts/timing_view.tcl > $(EXPONENT_TOP_HANDOFF)/view_$(1).log 2>&1 || \
	  { tail -20 $(EXPONENT_TOP_HANDOFF)/view_$(1).log; rm -f $(2); exit 1; }
endef

$(eval $(call exponent_view_rule,slow,$(EXPONENT_TOP_HANDOFF)/refiner_slow.lib $(EXPONENT_TOP_HANDOFF)/refiner.lef,VIEW_LEF=$(EXPONENT_TOP_HANDOFF)/refiner.lef))
$(eval $(call exponent_view_rule,typ,$(EXPONENT_TOP_HANDOFF)/refiner_typ.lib,))
$(eval $(call exponent_view_rule,fast,$(EXPONENT_TOP_HANDOFF)/refiner_fast.lib,))

exponent-check-handoff:
	$(MAKE) --no-print-directory check-handoff HANDOFF_DIR=$(EXPONENT_HANDOFF)

# MUTANTS OF THE NEW LOGIC
.PHONY: exponent-mutants
exponent-mutants: $(EXPONENT_JSON)
	BUILD=$(EXPONENT_DIR)/mutants python3 eco/exponent/mutants.py $(EXPONENT_SOURCE)

# WHOLE RUN
# make signoff-exponent builds release 1.0's correlator and top from a clean
# checkout, signs the correlator off, applies the ECO and runs every check of
# release 1.1; make signoff runs the same steps after release 1.0's own.
EXPONENT_STEPS = "$(MAKE) exponent-source exponent-cases exponent-mutants" \
  "$(MAKE) exponent-eco" \
  "$(SIGNOFF) run signoff/refiner_exponent.toml $(SIGNOFF_ARGS)" \
  "$(SIGNOFF) run signoff/refiner_exponent.toml --release --out $(EXPONENT_RELEASE)" \
  "$(MAKE) exponent-flat" \
  "$(MAKE) exponent-worst-paths exponent-capture exponent-ir" \
  "$(MAKE) exponent-scan exponent-xcheck exponent-latency" \
  "$(MAKE) exponent-handoff exponent-check-handoff"
EXPONENT_START_STEPS = "$(MAKE) synth-correlator final-correlator abstract-correlator place-correlator scan-correlator" \
  "$(SIGNOFF) run signoff/correlator.toml" \
  "$(MAKE) synth-refiner final-refiner"

.PHONY: signoff-exponent
signoff-exponent:
	@mkdir -p $(BUILD) && rm -f $(BUILD)/exponent_steps.txt; failed=0; \
	for step in $(EXPONENT_START_STEPS) $(EXPONENT_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $$step; then result=pass; else result=fail; failed=$$((failed + 1)); fi; \
	  echo "$$result $$(( $$(date +%s) - start )) s: $$step" | tee -a $(BUILD)/exponent_steps.txt; \
	done; echo "$$failed steps of release 1.1 failed"; test $$failed -eq 0
