# RELEASE 4.1: A ZERO MULTIPATH THRESHOLD TURNS THE FLAG OFF
# The change is a patch to a copy of the frozen sources and a metal-only
# change on the top's final database of release 4.0, which the frozen flow
# builds. The patched copy and its bench are in source.mk.
include $(PROJECT_DIR)/eco/multipath_off/source.mk

MULTIPATH_OFF_ECO = $(PROJECT_DIR)/eco/multipath_off
MULTIPATH_OFF_DIR = $(PROJECT_DIR)/build/multipath_off
MULTIPATH_OFF_RESULTS = $(call level_dir,refiner)/results/ihp-sg13g2/refiner/multipath_off
MULTIPATH_OFF_REPORTS = $(call level_dir,refiner)/reports/ihp-sg13g2/refiner/multipath_off
MULTIPATH_OFF_START = $(call eco_results,refiner)/6_final.odb
MULTIPATH_OFF_DESIGN = $(MULTIPATH_OFF_DIR)/refiner.json
multipath_off_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MULTIPATH_OFF_DESIGN))

.PHONY: multipath-off-synth multipath-off-eco multipath-off-equiv multipath-off-case-gates multipath-off-cone multipath-off-floorplan multipath-off-floorplan-faults \
        multipath-off-flat multipath-off-scan multipath-off-xcheck multipath-off-latency multipath-off-capture \
        multipath-off-ir multipath-off-handoff multipath-off-check-handoff multipath-off-picture signoff-multipath-off

# SYNTHESIS
# The patched RTL, synthesized as the level is, is the netlist that sign-off
# compares the changed layout with.
MULTIPATH_OFF_BLOCK_VIEWS = $(CORRELATOR_VIEWS)/correlator_slow.lib $(CORRELATOR_VIEWS)/correlator.lef

$(MULTIPATH_OFF_DIR)/synth.inputs: $(MULTIPATH_OFF_DESIGN) FORCE
	@$(call stamp,$@,$(MULTIPATH_OFF_DESIGN) $(MULTIPATH_OFF_DIR)/source/rtl/*.sv constraints/refiner.sdc tools/synth.tcl \
	  tools/tools.mk $(MULTIPATH_OFF_BLOCK_VIEWS),$(SYNTH_EXE) --version)

$(MULTIPATH_OFF_DIR)/synth.v: $(MULTIPATH_OFF_DIR)/synth.inputs
	$(call synth_copy_run,$(MULTIPATH_OFF_DIR)/synth,refiner,$(multipath_off_files),$(REFINER_MACROS),correlator,$(CORRELATOR_VIEWS)/correlator_slow.lib,$(CORRELATOR_VIEWS)/correlator.lef)
	cp $(MULTIPATH_OFF_DIR)/synth/synth.v $@

multipath-off-synth: $(MULTIPATH_OFF_DIR)/synth.v

# METAL-ONLY CHANGE
# Three sessions of the router and a splice: the spares are connected on
# release 4.0's final database, the touched nets are routed in a session
# that holds every other wire, their wires go into the patched DEF, and the
# result is timed, extracted and written as the fill database of the flow
# variant multipath_off, which the open flow's report and GDS steps finish.
MULTIPATH_OFF_LEFS = $(PLATFORM_LEFS) $(SRAM_LEFS) $(call level_dir,correlator)/correlator.lef
MULTIPATH_OFF_SCRIPTS = $(addprefix $(MULTIPATH_OFF_ECO)/,connect.tcl route.tcl splice.py finish.tcl) \
  $(addprefix $(FLOW_DIR)/scripts/,fastroute.tcl extract_corners.tcl scan_exceptions.tcl)
MULTIPATH_OFF_FLAG = u_fitter.fit_multipath$$_DFFE_PP_
MULTIPATH_OFF_REACH_UM = 60

$(MULTIPATH_OFF_DIR)/eco.inputs: FORCE
	@$(call stamp,$@,$(MULTIPATH_OFF_START) $(MULTIPATH_OFF_SCRIPTS) $(MULTIPATH_OFF_LEFS) $(call constraints,refiner) \
	  $(call slow_libs,refiner) $(call fast_libs,refiner) $(EXTRACTION_RULES),\
	  $(OPENROAD_VERSION) && echo '$(MULTIPATH_OFF_FLAG) $(MULTIPATH_OFF_REACH_UM)')

$(MULTIPATH_OFF_RESULTS)/6_1_fill.odb: $(MULTIPATH_OFF_DIR)/eco.inputs
	rm -rf $(MULTIPATH_OFF_RESULTS) $(MULTIPATH_OFF_REPORTS) $(MULTIPATH_OFF_DIR)/eco
	mkdir -p $(MULTIPATH_OFF_RESULTS) $(MULTIPATH_OFF_REPORTS) $(MULTIPATH_OFF_DIR)/eco
	ECO_START=$(MULTIPATH_OFF_START) SPARE_PREFIX=spare_ ECO_FLAG_REGISTER='$(MULTIPATH_OFF_FLAG)' \
	  ECO_TEST_FLAG=u_fitter.test_flag ECO_THRESHOLD=u_fitter.threshold_held \
	  ECO_USED=$(MULTIPATH_OFF_DIR)/used_spares.txt ECO_TOUCHED=$(MULTIPATH_OFF_DIR)/touched_nets.txt \
	  ECO_PATCHED_DEF=$(MULTIPATH_OFF_DIR)/eco/patched.def \
	  $(OPENROAD_EXE) -no_init -exit $(MULTIPATH_OFF_ECO)/connect.tcl > $(MULTIPATH_OFF_DIR)/connect.log 2>&1 || \
	  { tail -20 $(MULTIPATH_OFF_DIR)/connect.log; exit 1; }
	@grep -E '^connect:' $(MULTIPATH_OFF_DIR)/connect.log
	ECO_LEFS="$(MULTIPATH_OFF_LEFS)" ECO_PATCHED_DEF=$(MULTIPATH_OFF_DIR)/eco/patched.def \
	  ECO_TOUCHED=$(MULTIPATH_OFF_DIR)/touched_nets.txt ECO_REACH_UM=$(MULTIPATH_OFF_REACH_UM) FLOW_SCRIPTS=$(FLOW_DIR)/scripts \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 ECO_REPORT_DIR=$(MULTIPATH_OFF_REPORTS) \
	  ECO_ROUTED_DEF=$(MULTIPATH_OFF_DIR)/eco/routed.def \
	  $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit $(MULTIPATH_OFF_ECO)/route.tcl > $(MULTIPATH_OFF_DIR)/route.log 2>&1 || \
	  { tail -30 $(MULTIPATH_OFF_DIR)/route.log; exit 1; }
	@grep -E '^route:|DRT-0199|ANT-000' $(MULTIPATH_OFF_DIR)/route.log | tail -5
	python3 $(MULTIPATH_OFF_ECO)/splice.py $(MULTIPATH_OFF_DIR)/eco/patched.def $(MULTIPATH_OFF_DIR)/eco/routed.def \
	  $(MULTIPATH_OFF_DIR)/touched_nets.txt $(MULTIPATH_OFF_DIR)/eco/spliced.def
	ECO_LEFS="$(MULTIPATH_OFF_LEFS)" ECO_SPLICED_DEF=$(MULTIPATH_OFF_DIR)/eco/spliced.def \
	  SLOW_LIBS="$(call slow_libs,refiner)" FAST_LIBS="$(call fast_libs,refiner)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_SCRIPTS=$(FLOW_DIR)/scripts TECH_LEF=$(TECH_LEF) EXTRACTION_RULES=$(EXTRACTION_RULES) \
	  SDC=$(call constraints,refiner) ECO_FLAG_REGISTER='$(MULTIPATH_OFF_FLAG)' \
	  ECO_RESULTS=$(MULTIPATH_OFF_RESULTS) ECO_REPORT_DIR=$(MULTIPATH_OFF_REPORTS) \
	  $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit $(MULTIPATH_OFF_ECO)/finish.tcl > $(MULTIPATH_OFF_DIR)/finish.log 2>&1 || \
	  { tail -30 $(MULTIPATH_OFF_DIR)/finish.log; exit 1; }
	@grep -E '^change:' $(MULTIPATH_OFF_DIR)/finish.log

$(MULTIPATH_OFF_RESULTS)/6_final.odb: $(MULTIPATH_OFF_RESULTS)/6_1_fill.odb
	$(call level_make,refiner) FLOW_VARIANT=multipath_off do-6_report do-gds > $(MULTIPATH_OFF_DIR)/flow_finish.log 2>&1 || \
	  { tail -30 $(MULTIPATH_OFF_DIR)/flow_finish.log; exit 1; }
	@test -f $@ || { echo "the change's finish wrote no 6_final.odb"; exit 1; }

$(MULTIPATH_OFF_DIR)/final.def: $(MULTIPATH_OFF_RESULTS)/6_final.odb
	cp $(MULTIPATH_OFF_RESULTS)/6_final.def $@

$(MULTIPATH_OFF_DIR)/final.gds: $(MULTIPATH_OFF_RESULTS)/6_final.odb
	cp $(MULTIPATH_OFF_RESULTS)/6_final.gds $@

multipath-off-eco: $(MULTIPATH_OFF_DIR)/final.def $(MULTIPATH_OFF_DIR)/final.gds

# EQUIVALENCE
# The changed top's routed netlist, with its chains and spares, against the
# patched RTL, beside sign-off's own checks.
multipath-off-equiv: $(MULTIPATH_OFF_DIR)/synth.v $(MULTIPATH_OFF_RESULTS)/6_final.odb
	$(call equiv_copy_run,$(MULTIPATH_OFF_DIR)/equiv,refiner,$(multipath_off_files),$(MULTIPATH_OFF_RESULTS)/6_final.v,$(REFINER_MACROS),correlator,scan_out,$(MULTIPATH_OFF_DIR)/synth/stages)

# NEW CASE IN GATE SIMULATION
# Sign-off's gate simulation runs the bench's own runs, and the locked bench
# already has the twelve that it allows. A design whose bench holds the new
# case alone lets sign-off run it on the patched synthesis and on the
# changed netlist, from three random starts and from all ones.
MULTIPATH_OFF_CASE_DESIGN = $(MULTIPATH_OFF_DIR)/refiner_case.json

$(MULTIPATH_OFF_CASE_DESIGN): $(MULTIPATH_OFF_DESIGN)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  cases = design["bench"]["plusargs"][0].split("+cases=")[1]; \
	  design["bench"]["plusargs"] = ["+test=multipath_off +cases=" + cases]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

# A copy of the case that expects release 4.0's flag in its first result
# must fail there, so the runs are seen to judge the flag.
MULTIPATH_OFF_BAD_CASES = $(MULTIPATH_OFF_DIR)/bad_cases

$(MULTIPATH_OFF_DIR)/refiner_bad.json: $(MULTIPATH_OFF_CASE_DESIGN)
	rm -rf $(MULTIPATH_OFF_BAD_CASES) && mkdir -p $(MULTIPATH_OFF_BAD_CASES)
	cp -r $(MULTIPATH_OFF_DIR)/source/tests/cases/multipath_off $(MULTIPATH_OFF_BAD_CASES)/
	python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().split("\n"); \
	  first = next(index for index, line in enumerate(lines) if line and not line.startswith("#")); \
	  lines[first] = format(int(lines[first], 16) ^ 0x20, "016x"); open(path, "w").write("\n".join(lines))' \
	  $(MULTIPATH_OFF_BAD_CASES)/multipath_off/results.txt
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["bench"]["plusargs"] = ["+test=multipath_off +cases=" + sys.argv[3] + "/"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@ $(patsubst $(CURDIR)/%,%,$(MULTIPATH_OFF_BAD_CASES))

multipath-off-case-gates: $(MULTIPATH_OFF_CASE_DESIGN) $(MULTIPATH_OFF_DIR)/refiner_bad.json
	$(SIGNOFF) run signoff/refiner_multipath_off.toml -D design_variant=_case --only gatesim \
	  --out $(BUILD)/signoff/gates-refiner_multipath_off > $(MULTIPATH_OFF_DIR)/case_gates.log 2>&1; \
	  tail -4 $(MULTIPATH_OFF_DIR)/case_gates.log
	@grep -q '^PASS  gatesim' $(MULTIPATH_OFF_DIR)/case_gates.log
	$(SIGNOFF) run signoff/refiner_multipath_off.toml -D design_variant=_bad --only gatesim -v \
	  --out $(BUILD)/signoff/gates-bad-refiner_multipath_off > $(MULTIPATH_OFF_DIR)/case_gates_bad.log 2>&1; \
	  grep -E '^FAIL|fail (synth|final)/' $(MULTIPATH_OFF_DIR)/case_gates_bad.log | cut -c1-160
	@grep -q 'fail final/test=multipath_off.*BENCH FAIL result word 1 is' $(MULTIPATH_OFF_DIR)/case_gates_bad.log || \
	  { echo "the copy with release 4.0's flag was not caught on the changed netlist"; exit 1; }

# FLAG CONE FROM X
# The flag's cone, cut from the changed netlist with its used spares, runs
# in four-state simulation with the kit's cell models: from an unknown
# threshold at the first fit, and over every known input against the
# patched RTL's next state. A faulty copy, with the gating a21oi's A2 on the
# zero flag, must fail.
MULTIPATH_OFF_CONE = $(MULTIPATH_OFF_DIR)/cone
MULTIPATH_OFF_CELL_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

# $(1) folder, $(2) options of the bench writer
multipath_off_cone = mkdir -p $(MULTIPATH_OFF_CONE)/$(1) && \
  python3 $(MULTIPATH_OFF_ECO)/flag_cone.py $(MULTIPATH_OFF_RESULTS)/6_final.v $(MULTIPATH_OFF_DIR)/used_spares.txt \
    $(MULTIPATH_OFF_CONE)/$(1)/flag_cone_tb.sv --flag '$(MULTIPATH_OFF_FLAG)' --threshold u_fitter.threshold_held $(2) && \
  printf '%s\n' $(MULTIPATH_OFF_CELL_MODELS) $(MULTIPATH_OFF_CONE)/$(1)/flag_cone_tb.sv > $(MULTIPATH_OFF_CONE)/$(1)/files.f && \
  (cd $(MULTIPATH_OFF_CONE)/$(1) && timeout 300 \
    $(subst @FILES@,files.f,$(subst @TOP@,flag_cone_tb,$(SIM_NETLIST_COMMAND)))) > $(MULTIPATH_OFF_CONE)/$(1)/run.log 2>&1; \
  grep -E '^(flag cone|FAIL|[0-9]+ passed)' $(MULTIPATH_OFF_CONE)/$(1)/run.log | head -5

multipath-off-cone: $(MULTIPATH_OFF_RESULTS)/6_final.odb
	rm -rf $(MULTIPATH_OFF_CONE)
	$(call multipath_off_cone,changed,)
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(MULTIPATH_OFF_CONE)/changed/run.log || { echo "the changed cone fails"; exit 1; }
	$(call multipath_off_cone,fault,--fault)
	@grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(MULTIPATH_OFF_CONE)/fault/run.log || \
	  { echo "the faulty cone was not caught"; exit 1; }
	@echo "the changed cone passes and its faulty copy fails"

# FLOORPLAN
# The changed top against the floorplan, with its used spares, and the two
# faults of the used list.
multipath-off-floorplan:
	python3 scripts/check_floorplan.py refiner --lef $(BUILD)/correlator/correlator.lef --def $(MULTIPATH_OFF_DIR)/final.def \
	  --used $(MULTIPATH_OFF_DIR)/used_spares.txt

multipath-off-floorplan-faults:
	bash tests/floorplan/run.sh refiner $(MULTIPATH_OFF_DIR)/final.def $(BUILD)/refiner/spares.txt $(BUILD)/refiner/scan_chains.txt \
	  --lef $(BUILD)/correlator/correlator.lef --used $(MULTIPATH_OFF_DIR)/used_spares.txt

# CHECKS ON THE CHANGED TOP
# The scripts of release 4.0, on the changed netlist, parasitics and reports,
# with release 4.0's correlator and chains.
MULTIPATH_OFF_SIGNOFF = $(PROJECT_DIR)/build/signoff/refiner_multipath_off
MULTIPATH_OFF_RELEASE = $(PROJECT_DIR)/build/signoff/release-refiner_multipath_off

multipath-off-flat:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(MULTIPATH_OFF_SIGNOFF) FLAT_DIR=$(MULTIPATH_OFF_DIR)/flat

multipath-off-scan: $(call placed_netlist,correlator)
	SCAN_BUILD=$(MULTIPATH_OFF_DIR)/scan $(PROJECT_DIR)/tests/scan/run.sh refiner $(call level_dir,refiner)/scan_chains.txt \
	  $(MULTIPATH_OFF_RESULTS)/6_final.v $(call placed_netlist,correlator)

multipath-off-xcheck:
	$(MAKE) --no-print-directory xcheck CHECKS_BUILD=$(MULTIPATH_OFF_DIR)/checks \
	  XCHECK_NETLIST="$(MULTIPATH_OFF_SIGNOFF)/layout/final.v $(PROJECT_DIR)/build/signoff/correlator/layout/final.v"

multipath-off-latency: $(MULTIPATH_OFF_DESIGN)
	$(MAKE) --no-print-directory latency CHECKS_BUILD=$(MULTIPATH_OFF_DIR)/checks CHECKS_RTL="$(multipath_off_files)"
	$(MAKE) --no-print-directory latency-netlist BUS_PLAN_DIR=$(MULTIPATH_OFF_DIR)/busplan \
	  LATENCY_TOP_NETLIST=$(MULTIPATH_OFF_SIGNOFF)/layout/final.v

multipath-off-capture:
	$(MAKE) --no-print-directory capture-flops CAPTURE_NETLIST=$(MULTIPATH_OFF_SIGNOFF)/layout/final.v

multipath-off-ir:
	$(MAKE) --no-print-directory ir-total IR_TOP_REPORT=$(MULTIPATH_OFF_SIGNOFF)/report.json

# PICTURE
# The top's strip with the used spares in red and the touched nets in blue,
# and a closer view of the change.
multipath-off-picture:
	python3 $(MULTIPATH_OFF_ECO)/picture.py $(MULTIPATH_OFF_DIR)/final.def $(MULTIPATH_OFF_DIR)/used_spares.txt \
	  $(MULTIPATH_OFF_DIR)/touched_nets.txt $(MULTIPATH_OFF_DIR)/strip.png --zoom $(MULTIPATH_OFF_DIR)/change.png \
	  $(addprefix --lef ,$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS) $(call level_dir,correlator)/correlator.lef) \
	  --strip 0 0 1600 1160.46

# HAND-OFF OF RELEASE 4.1
# The changed top's GDS, netlist, parasitics and constraints, written from
# the change's database by the scripts of release 4.0. Its LEF is release
# 4.0's, since pins and outline stay, and the correlator's views too.
MULTIPATH_OFF_HANDOFF = $(MULTIPATH_OFF_DIR)/handoff
MULTIPATH_OFF_TOP_HANDOFF = $(MULTIPATH_OFF_HANDOFF)/refiner
MULTIPATH_OFF_HANDOFF_VIEWS = $(subst $(HANDOFF_DIR),$(MULTIPATH_OFF_HANDOFF),$(call handoff_views,correlator) \
  $(call handoff_views,refiner) $(addprefix $(call handoff_dir,correlator)/,$(notdir $(ABSTRACT_VIEWS))))

multipath-off-handoff: $(MULTIPATH_OFF_HANDOFF_VIEWS)

$(MULTIPATH_OFF_HANDOFF)/correlator/%: $(HANDOFF_DIR)/correlator/%
	@mkdir -p $(@D)
	cp $< $@

$(MULTIPATH_OFF_TOP_HANDOFF)/refiner.lef: $(REFINER_HANDOFF)/refiner.lef
	@mkdir -p $(@D)
	cp $< $@

$(MULTIPATH_OFF_TOP_HANDOFF)/refiner.gds: $(MULTIPATH_OFF_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(MULTIPATH_OFF_TOP_HANDOFF)/refiner.v: $(MULTIPATH_OFF_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(MULTIPATH_OFF_RESULTS)/6_final.v $@

$(MULTIPATH_OFF_TOP_HANDOFF)/refiner_%.spef: $(MULTIPATH_OFF_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(MULTIPATH_OFF_RESULTS)/6_final_$*.spef $@

$(MULTIPATH_OFF_TOP_HANDOFF)/refiner_%.sdc: $(MULTIPATH_OFF_RESULTS)/6_final.odb $(call constraints,refiner) \
    $(FLOW_DIR)/scripts/handoff_sdc.tcl $(BLOCK_VIEW_FILES)
	@mkdir -p $(@D)
	ODB_FILE=$< SDC=$(call constraints,refiner) SDC_MODE=$* SDC_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIBS="$(call slow_libs,refiner)" FAST_LIBS="$(call fast_libs,refiner)" \
	  SLOW_SPEF=$(MULTIPATH_OFF_RESULTS)/6_final_slow.spef FAST_SPEF=$(MULTIPATH_OFF_RESULTS)/6_final_fast.spef \
	  $(OPENROAD_EXE) -no_init -exit $(FLOW_DIR)/scripts/handoff_sdc.tcl > $(@D)/sdc_$*.log 2>&1 || \
	  { tail -20 $(@D)/sdc_$*.log; rm -f $@; exit 1; }

# Each corner's timing view in a session of its own, as for release 4.0.
# $(1) corner
define multipath_off_view_rule
$(MULTIPATH_OFF_TOP_HANDOFF)/refiner_$(1).lib: $(MULTIPATH_OFF_RESULTS)/6_final.odb $(call constraints,refiner) \
    $(FLOW_DIR)/scripts/timing_view.tcl $(FLOW_DIR)/scripts/handoff_view_sdc.tcl $(call level_dir,correlator)/correlator_$(1).lib
	@mkdir -p $(MULTIPATH_OFF_TOP_HANDOFF)
	ODB_FILE=$(MULTIPATH_OFF_RESULTS)/6_final.odb SPEF_FILE=$(MULTIPATH_OFF_RESULTS)/6_final_$(1).spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_SDC=$(FLOW_DIR)/scripts/handoff_view_sdc.tcl HANDOFF_SDC=$(call constraints,refiner) SIGNOFF_MODE=func TIMING_VIEW=1 \
	  VIEW_LIBS="$(call handoff_view_libs,$(1))" VIEW_NAME=refiner_$(1) VIEW_LIB=$$@ \
	  $(OPENROAD_EXE) -no_init -exit $(FLOW_DIR)/scripts/timing_view.tcl > $(MULTIPATH_OFF_TOP_HANDOFF)/view_$(1).log 2>&1 || \
	  { tail -20 $(MULTIPATH_OFF_TOP_HANDOFF)/view_$(1).log; rm -f $$@; exit 1; }
endef

$(foreach corner,slow typ fast,$(eval $(call multipath_off_view_rule,$(corner))))

multipath-off-check-handoff:
	$(MAKE) --no-print-directory check-handoff HANDOFF_DIR=$(MULTIPATH_OFF_HANDOFF)

# The release's own targets hand over the changed top as well, and check it.
handoff: multipath-off-handoff
check-handoff: $(if $(filter $(MULTIPATH_OFF_HANDOFF),$(HANDOFF_DIR)),,multipath-off-check-handoff)

# WHOLE RUN
# The steps of release 4.1, which make signoff runs after release 4.0's own.
MULTIPATH_OFF_STEPS = "$(MAKE) multipath-off-source multipath-off-cases multipath-off-case-fails multipath-off-fitter-unit" \
  "$(MAKE) multipath-off-synth multipath-off-eco multipath-off-equiv multipath-off-cone" \
  "$(MAKE) multipath-off-floorplan multipath-off-floorplan-faults masks masks-faults" \
  "$(SIGNOFF) run signoff/refiner_multipath_off.toml $(SIGNOFF_ARGS)" \
  "$(MAKE) multipath-off-case-gates" \
  "$(MAKE) multipath-off-flat" \
  "$(MAKE) multipath-off-capture multipath-off-ir" \
  "$(MAKE) multipath-off-scan multipath-off-xcheck multipath-off-latency"
