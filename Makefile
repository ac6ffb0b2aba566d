BUILD := build
LEVELS := correlator refiner
SIGNOFF ?= signoff
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/tools.mk
include tools/sim.mk
-include flow/flow.mk

.DELETE_ON_ERROR:
.PHONY: all ci signoff bench early flat-timing ir-total model-cases check-cases design-lists floorplan-correlator equiv-placed-correlator FORCE \
        $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS)) $(addprefix early-,$(LEVELS)) \
        $(addprefix bench-,$(LEVELS))
.PHONY: checks xcheck latency units capture-flops

all: synth-correlator synth-refiner

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on content and never on dates alone.
stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && ($(3)) >> $(1).new 2>&1 && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# MACROS
CORRELATOR_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist
REFINER_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
CORRELATOR_VIEWS = $(BUILD)/correlator
CORRELATOR_SLOW_LIB = $(wildcard $(CORRELATOR_VIEWS)/correlator_slow.lib)
CORRELATOR_LEF = $(wildcard $(CORRELATOR_VIEWS)/correlator.lef)

# SYNTHESIS
synth-correlator: $(BUILD)/correlator/synth.v
synth-refiner: $(BUILD)/refiner/synth.v

$(BUILD)/synth/%.inputs: FORCE
	@$(call stamp,$@,designs/$*.json $(call design_files,$*) constraints/$*.sdc tools/synth.tcl tools/tools.mk \
	  $(if $(filter refiner,$*),$(CORRELATOR_SLOW_LIB) $(CORRELATOR_LEF)),$(SYNTH_EXE) --version)

$(BUILD)/correlator/synth.v: $(BUILD)/synth/correlator.inputs
	$(call synth_run,correlator,$(CORRELATOR_MACROS),,,)

# The correlator stays a black box here. Once its layout has written views,
# their timing and outline are read too.
$(BUILD)/refiner/synth.v: $(BUILD)/synth/refiner.inputs
	$(call synth_run,refiner,$(REFINER_MACROS),correlator,$(CORRELATOR_SLOW_LIB),$(CORRELATOR_LEF))

# EQUIVALENCE
# EQUIV_NETLIST picks another netlist of the level, such as the placed one.
# Once scan is stitched, SCAN_PORTS names the outputs that it rewires.
EQUIV_NETLIST ?= $(BUILD)/$*/synth.v
SCAN_PORTS ?=
equiv-correlator: equiv-%: $(BUILD)/%/synth.v
	$(call equiv_run,$*,$(EQUIV_NETLIST),$(CORRELATOR_MACROS),,$(SCAN_PORTS))

equiv-refiner: equiv-%: $(BUILD)/%/synth.v
	$(call equiv_run,$*,$(EQUIV_NETLIST),$(REFINER_MACROS),correlator,$(SCAN_PORTS))

# MODEL AND BENCH
model-cases:
	python3 -m model.cases

# Every case under tests/cases/ compared with the model, and the corners that a
# case was written for checked on the model
check-cases:
	python3 -m model.cases --check

bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%: designs
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench-$*

# EARLY CHECKS
# A level that has been placed is judged on its DEF, the others on the netlist.
early_database = $(firstword $(wildcard $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/3_place.def) $(BUILD)/$(1)/synth.v)

early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/%/synth.v designs
	$(SIGNOFF) run signoff/$*.toml --early $(call early_database,$*)

# PLACED NETLIST
# The router's database is written out as Verilog for the equivalence check.
PLACED_ODB = $(BUILD)/correlator/results/ihp-sg13g2/correlator/base/3_place.odb

$(BUILD)/synth/placed-correlator.inputs: FORCE
	@$(call stamp,$@,$(PLACED_ODB),$(OPENROAD_EXE) --version)

$(BUILD)/correlator/placed.v: $(BUILD)/synth/placed-correlator.inputs
	printf 'read_db %s\nwrite_verilog %s\n' $(PLACED_ODB) $@ > $(BUILD)/synth/write_placed.tcl
	$(OPENROAD_EXE) -no_init -exit $(BUILD)/synth/write_placed.tcl > $(BUILD)/synth/write_placed.log 2>&1

equiv-placed-correlator: $(BUILD)/correlator/placed.v
	$(MAKE) --no-print-directory equiv-correlator EQUIV_NETLIST=$< SCAN_PORTS=scan_next

# The top's placed netlist carries its spares and chains, with the
# correlator as a box.
PLACED_TOP_ODB = $(BUILD)/refiner/results/ihp-sg13g2/refiner/base/3_place.odb

$(BUILD)/synth/placed-refiner.inputs: FORCE
	@$(call stamp,$@,$(PLACED_TOP_ODB),$(OPENROAD_EXE) --version)

$(BUILD)/refiner/placed.v: $(BUILD)/synth/placed-refiner.inputs
	printf 'read_db %s\nwrite_verilog %s\n' $(PLACED_TOP_ODB) $@ > $(BUILD)/synth/write_placed_refiner.tcl
	$(OPENROAD_EXE) -no_init -exit $(BUILD)/synth/write_placed_refiner.tcl > $(BUILD)/synth/write_placed_refiner.log 2>&1

.PHONY: equiv-placed-refiner
equiv-placed-refiner: $(BUILD)/refiner/placed.v
	$(MAKE) --no-print-directory equiv-refiner EQUIV_NETLIST=$< SCAN_PORTS=scan_out

# The placed layout against the floorplan, and the routed one against the
# instance's utilization goal of 56% as well. The 150 MHz grade's sizing and
# clock tree took the routed instance to 56.6%, so the window's top rises
# for the grade while its lower bound, which is set by die cost, stays.
ROUTED_UTILIZATION = 55.5 57.0
floorplan-correlator:
	python3 scripts/check_floorplan.py correlator
	python3 scripts/check_floorplan.py correlator --def $(BUILD)/correlator/final.def --utilization $(ROUTED_UTILIZATION)

# The top, placed and routed, against its floorplan with the correlator's outline
.PHONY: floorplan-refiner
floorplan-refiner:
	python3 scripts/check_floorplan.py refiner --lef $(BUILD)/correlator/correlator.lef
	python3 scripts/check_floorplan.py refiner --lef $(BUILD)/correlator/correlator.lef --def $(BUILD)/refiner/final.def

# Standard cell area of a routed level by class, beside AREA_REFERENCE, a
# routed DEF of an earlier release
AREA_REFERENCE ?=
AREA_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
.PHONY: cell-area-correlator cell-area-refiner
cell-area-correlator cell-area-refiner: cell-area-%:
	python3 scripts/cell_area.py $(AREA_REFERENCE) $(BUILD)/$*/final.def \
	  --lef $(AREA_LEFS) $(if $(filter refiner,$*),$(BUILD)/correlator/correlator.lef)

# Each spare and repeater row seen to fail on a faulty copy of the routed layout
.PHONY: floorplan-faults-correlator floorplan-faults-refiner
floorplan-faults-correlator floorplan-faults-refiner: floorplan-faults-%:
	bash tests/floorplan/run.sh $* $(BUILD)/$*/final.def $(BUILD)/$*/spares.txt $(BUILD)/$*/scan_chains.txt \
	  $(if $(filter refiner,$*),--lef $(BUILD)/correlator/correlator.lef)

# Every RTL file must be read by the top, so that a new module is never left
# out of synthesis, the testbench and the equivalence check.
design-lists:
	@python3 -c 'import json, pathlib, sys; \
	  listed = set(json.load(open("designs/refiner.json"))["files"]); \
	  missing = sorted(str(path) for path in pathlib.Path("rtl").glob("*.sv") if str(path) not in listed); \
	  print("not in designs/refiner.json:", *missing) if missing else print("every RTL file is listed"); \
	  sys.exit(1 if missing else 0)'

# FOUR-STATE CHECKS
# Both run the refiner's RTL from X. XCHECK_NETLIST names a netlist of the refiner
# and one of the correlator, which then replace the RTL in the reset check.
CHECKS_RTL ?= $(call design_files,refiner)
CHECKS_BUILD ?= $(BUILD)/checks
XCHECK_NETLIST ?=

checks: xcheck latency

# The reset check on both levels' routed netlists, spares included
ROUTED_NETLISTS = $(BUILD)/refiner/results/ihp-sg13g2/refiner/eco/6_final.v \
                  $(BUILD)/correlator/results/ihp-sg13g2/correlator/eco/6_final.v
.PHONY: xcheck-routed
xcheck-routed:
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST="$(ROUTED_NETLISTS)" CHECKS_BUILD=$(BUILD)/checks_routed

xcheck:
	SIM_COMMAND='$(if $(XCHECK_NETLIST),$(SIM_NETLIST_COMMAND),$(SIM_RTL_COMMAND))' CHECKS_BUILD=$(CHECKS_BUILD) \
	  tests/xprop/run.sh $(or $(XCHECK_NETLIST),$(CHECKS_RTL))

latency:
	SIM_COMMAND='$(SIM_RTL_COMMAND)' CHECKS_BUILD=$(CHECKS_BUILD) tests/latency/run.sh $(CHECKS_RTL)

# SHAPE SRAM PINS AND THE CLK RESET
# No path may run from rst_n through the reset pin of any register to the
# shape SRAMs' pins in functional mode, so that an assertion of rst_n can
# never change them between clk edges. The check runs on the synthesized
# and on the routed netlist. table-reset-faults shows it failing on release
# 5.1's RTL, whose fitter and node 0 drove those pins from registers on the
# asynchronously asserted reset.
TABLE_NETLISTS ?= $(BUILD)/refiner/synth.v $(BUILD)/signoff/refiner/layout/final.v
TABLE_FAULT_RELEASE = 2d02cc7
TABLE_FAULT_DIR = $(BUILD)/table_fault
.PHONY: table-reset-paths table-reset-faults
table-reset-paths:
	@mkdir -p $(BUILD)/table_reset
	@for netlist in $(TABLE_NETLISTS); do \
	  TABLE_NETLIST=$$netlist TABLE_REPORT=$(BUILD)/table_reset/$$(basename $$(dirname $$netlist))_$$(basename $$netlist .v).rpt \
	    $(OPENROAD_EXE) -no_init -exit scripts/table_reset_paths.tcl > $(BUILD)/table_reset/check.log 2>&1 || \
	    { tail -3 $(BUILD)/table_reset/check.log; exit 1; }; \
	  grep 'table reset paths' $(BUILD)/table_reset/check.log; \
	done

table-reset-faults:
	rm -rf $(TABLE_FAULT_DIR) && mkdir -p $(TABLE_FAULT_DIR)/tree
	git archive $(TABLE_FAULT_RELEASE) rtl designs/refiner.json | tar -x -C $(TABLE_FAULT_DIR)/tree
	$(call synth_copy_run,$(TABLE_FAULT_DIR),refiner,$(addprefix $(TABLE_FAULT_DIR)/tree/,$(shell python3 -c 'import json, subprocess, sys; print(" ".join(json.loads(subprocess.run(["git", "show", "$(TABLE_FAULT_RELEASE):designs/refiner.json"], capture_output=True, text=True, check=True).stdout)["files"]))')),$(REFINER_MACROS),correlator,,) > /dev/null
	@if TABLE_NETLIST=$(TABLE_FAULT_DIR)/synth.v TABLE_REPORT=$(TABLE_FAULT_DIR)/paths.rpt \
	    $(OPENROAD_EXE) -no_init -exit scripts/table_reset_paths.tcl > $(TABLE_FAULT_DIR)/check.log 2>&1; then \
	  echo "table reset fault not caught"; exit 1; \
	fi
	@grep -q 'paths from rst_n [1-9]' $(TABLE_FAULT_DIR)/paths.rpt || { echo "table reset fault: the check did not run"; tail -3 $(TABLE_FAULT_DIR)/check.log; exit 1; }
	@echo "table reset fault caught: $$(sed -n 2p $(TABLE_FAULT_DIR)/paths.rpt)"

# FLAT TIMING
# Both levels' final netlists and extracted parasitics from their sign-off
# runs, each mode and corner in a session of its own.
# FLAT_TOP and FLAT_DIR name another top's sign-off run and its own folder.
FLAT_TOP ?= $(BUILD)/signoff/refiner
FLAT_BLOCK ?= $(BUILD)/signoff/correlator
# The top's ports count from the top's own registers' mean clock arrival,
# as in its sign-off; FLAT_PORT_REFERENCE=all counts them from every
# register of the flat netlist, as releases up to 5.0 did.
FLAT_DIR ?= $(BUILD)/flat
FLAT_PORT_REFERENCE ?= top
FLAT_MODES = func shift capture
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,$(FLAT_DIR)/$(mode)_$(corner).rpt))

flat-timing: $(FLAT_RUNS)
	python3 scripts/flat_summary.py $(FLAT_RUNS)

flat_session = FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) \
	FLAT_TOP_NETLIST=$(FLAT_TOP)/layout/final.v FLAT_BLOCK_NETLIST=$(FLAT_BLOCK)/layout/final.v \
	FLAT_TOP_SPEF=$(firstword $(wildcard $(FLAT_TOP)/parasitics/$(word 2,$(subst _, ,$(1)))*.spef) missing-top-spef) \
	FLAT_BLOCK_SPEF=$(firstword $(wildcard $(FLAT_BLOCK)/parasitics/$(word 2,$(subst _, ,$(1)))*.spef) missing-block-spef) \
	$(if $(FLAT_SDC),FLAT_SDC=$(FLAT_SDC)) FLAT_PORT_REFERENCE=$(FLAT_PORT_REFERENCE) FLAT_REFERENCE_FILE=$(FLAT_DIR)/$(1).ref FLAT_REPORT=$(FLAT_DIR)/$(1).rpt \
	$(OPENROAD_EXE) -no_init -exit scripts/flat_timing.tcl

$(FLAT_DIR)/%.rpt: FORCE
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/$*.ref
	$(if $(filter top,$(FLAT_PORT_REFERENCE)),FLAT_STEP=reference $(call flat_session,$*) > $(FLAT_DIR)/$*_reference.log 2>&1 || \
	  { tail -5 $(FLAT_DIR)/$*_reference.log; exit 1; })
	$(call flat_session,$*) > $(FLAT_DIR)/$*.log 2>&1 || \
	  { tail -5 $(FLAT_DIR)/$*.log; exit 1; }

# The check seen to fail: a copy of the top's SDC that holds the result port
# 0.5 ns beyond its minimum output delay, more than the hold that the top's
# registered outputs keep, must fail flat hold at the fast corner on the
# result port.
FLAT_FAULT_DIR = $(FLAT_DIR)/fault
.PHONY: flat-faults
flat-faults:
	@mkdir -p $(FLAT_FAULT_DIR)
	sed -e 's/-min 0\.0 \[get_ports {result_valid result_data\*}\]/-min -0.5 [get_ports {result_valid result_data*}]/' \
	  constraints/refiner.sdc > $(FLAT_FAULT_DIR)/refiner.sdc
	@grep -q -- '-min -0.5 \[get_ports {result_valid' $(FLAT_FAULT_DIR)/refiner.sdc || \
	  { echo "flat fault: the result port's minimum output delay was not found"; exit 1; }
	@$(MAKE) --no-print-directory $(FLAT_FAULT_DIR)/func_fast.rpt FLAT_DIR=$(FLAT_FAULT_DIR) FLAT_SDC=$(abspath $(FLAT_FAULT_DIR)/refiner.sdc)
	@awk 'NR == 1 && $$10 < 0 { setup_hold = 1 } NR == 3 && $$11 < 0 { port_hold = 1 } \
	  /^Startpoint:/ { at_result = 0; early = 0 } /^Endpoint: result_(valid|data)/ { at_result = 1 } \
	  /^Path Type: min/ { early = 1 } /slack \(VIOLATED\)/ && at_result && early { result = 1 } \
	  END { if (setup_hold && port_hold && result) { print "flat fault caught: hold missed at the result port"; exit 0 } \
	        print "flat fault not caught"; exit 1 }' $(FLAT_FAULT_DIR)/func_fast.rpt

# The ten worst paths of each level, mode and corner with their classes, from
# the sign-off reports in WORST_SIGNOFF and the flat reports.
WORST_SIGNOFF ?= $(BUILD)/signoff
.PHONY: worst-paths
worst-paths:
	python3 scripts/worst_paths.py $(WORST_SIGNOFF) --flat $(BUILD)/flat --rst $(BUILD)/paths/worst_paths.rst

# CAPTURE FLOPS
# Their setup is false in func, which holds while their outputs reach only
# scan inputs, behind scan enables from the scan_en port.
CAPTURE_NETLIST ?= $(BUILD)/signoff/refiner/layout/final.v
capture-flops:
	python3 scripts/check_capture_flops.py $(CAPTURE_NETLIST)

# IR DROP OF BOTH LEVELS
# The drops of the top and of a correlator add, and share the 3% of a rail.
IR_TOP_REPORT ?= $(BUILD)/signoff/refiner/report.json
ir-total:
	python3 scripts/ir_total.py --top $(IR_TOP_REPORT)

# POWER BY CLASS, UNIT AND REGISTER
# From each level's sign-off run: the report's classes, and its instance table
# summed by hierarchy. Logic cells lose their hierarchy in synthesis, so they
# count at the level; flops keep their register names.
POWER_SIGNOFF ?= $(BUILD)/signoff
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(BUILD)/power
	@for level in $(LEVELS); do \
	  python3 scripts/power_breakdown.py $(POWER_SIGNOFF)/$$level --depth 2 --registers 40 \
	    --block correlator=$(POWER_SIGNOFF)/correlator/report.json > $(BUILD)/power/$$level.txt || exit 1; \
	  head -12 $(BUILD)/power/$$level.txt; \
	done

# UNIT BENCHES
# top_rules runs one of its benches in the four-state simulator, through SIM_COMMAND.
UNIT_BENCHES = fitter correlator ring top top_rules code_generator
units:
	@for unit in $(UNIT_BENCHES); do echo "== unit $$unit"; SIM_COMMAND='$(SIM_RTL_COMMAND)' bash tests/unit/$$unit/run.sh > $(BUILD)/unit_$$unit.log 2>&1 || { tail -20 $(BUILD)/unit_$$unit.log; exit 1; }; grep -E "[0-9]+ passed" $(BUILD)/unit_$$unit.log | tail -1; done

# LOCKSTEP AGAINST RELEASE 1.1
# The top runs beside release 1.1's function, the RTL of the commit that folded
# its patch in, on the testbench's cases and random traffic, and every port is
# compared in every cycle.
LOCKSTEP_RELEASE ?= aa2e2db
.PHONY: lockstep-top
lockstep-top:
	rm -rf $(BUILD)/lockstep && mkdir -p $(BUILD)/lockstep
	git archive $(LOCKSTEP_RELEASE) rtl | tar -x -C $(BUILD)/lockstep
	REF_RTL=$(abspath $(BUILD)/lockstep/rtl) UNIT_BUILD=$(abspath $(BUILD)/lockstep/run) bash tests/unit/top_match/run.sh

# The locked testbench on release 1.1's function, for the runs in REFERENCE_RUNS
# (default: every run of the bench)
REFERENCE_RUNS ?=
.PHONY: bench-reference
bench-reference:
	rm -rf $(BUILD)/reference && mkdir -p $(BUILD)/reference
	git archive $(LOCKSTEP_RELEASE) rtl designs/refiner.json | tar -x -C $(BUILD)/reference
	REF_TREE=$(abspath $(BUILD)/reference) RUNS="$(REFERENCE_RUNS)" bash scripts/reference_bench.sh

include mk/review.mk
include mk/activity.mk
include mk/masks.mk
include mk/four_state.mk
include mk/designs.mk

# CI
# Each step runs on its own, so one failure leaves the others to report.
CI_STEPS = design-lists review-table check-cases xcheck latency bench-correlator bench-refiner synth-correlator synth-refiner place-correlator \
           final-correlator floorplan-correlator floorplan-faults-correlator equiv-placed-correlator early-correlator early-refiner

ci:
	@rm -rf $(BUILD)/ci && mkdir -p $(BUILD)/ci
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then result=pass; else result=fail; fi; \
	  echo "$$result $$step $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/ci/summary.txt; \
	  if [ $$result = fail ]; then tail -15 $(BUILD)/ci/$$step.log; fi; \
	done
	@! grep -q '^fail' $(BUILD)/ci/summary.txt

# SIGN-OFF
# The whole chain, level by level: the correlator first, since the top
# reads its views.
# Each step goes on after a failure, so that one run lists every miss; the
# target fails at the end if any step did. SIGNOFF_ARGS=--record renews
# runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=
SIGNOFF_STEPS = "$(MAKE) designs check-cases design-lists review-table xcheck latency units" \
  "$(MAKE) synth-correlator equiv-correlator final-correlator abstract-correlator" \
  "$(MAKE) place-correlator floorplan-correlator floorplan-faults-correlator equiv-placed-correlator early-correlator scan-correlator" \
  "$(SIGNOFF) run signoff/correlator.toml $(SIGNOFF_ARGS)" \
  "$(MAKE) synth-refiner equiv-refiner final-refiner place-refiner equiv-placed-refiner early-refiner scan-refiner xcheck-routed" \
  "$(MAKE) floorplan-refiner floorplan-faults-refiner" \
  "$(SIGNOFF) run signoff/refiner.toml $(SIGNOFF_ARGS)" \
  "$(MAKE) table-reset-paths table-reset-faults" \
  "$(MAKE) case-gates" \
  "$(MAKE) flat-timing flat-faults" \
  "$(MAKE) worst-paths capture-flops" \
  "$(MAKE) ir-total power-breakdown"

signoff:
	@mkdir -p $(BUILD) && rm -f $(BUILD)/signoff_steps.txt; failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $$step; then result=pass; else result=fail; failed=$$((failed + 1)); fi; \
	  echo "$$result $$(( $$(date +%s) - start )) s: $$step" | tee -a $(BUILD)/signoff_steps.txt; \
	done; echo "$$failed sign-off steps failed"; test $$failed -eq 0