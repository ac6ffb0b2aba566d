# RELEASE 4.1: MULTIPATH FLAG OFF AT THRESHOLD 0
MULTIPATH_OFF_DIR = $(abspath $(BUILD))/multipath_off
MULTIPATH_OFF_SOURCE = $(MULTIPATH_OFF_DIR)/source
MULTIPATH_OFF_SOURCE_PATH = $(patsubst $(CURDIR)/%,%,$(MULTIPATH_OFF_SOURCE))
MULTIPATH_OFF_JSON = $(MULTIPATH_OFF_DIR)/refiner.json
MULTIPATH_OFF_FOLDERS = rtl model tests/cases designs doc
multipath_off_frozen = $(shell find $(MULTIPATH_OFF_FOLDERS) -type f -not -path '*/__pycache__/*' | sort)

.PHONY: multipath-off-source multipath-off-cases multipath-off-bench multipath-off-case-fails multipath-off-fitter-unit

# PATCHED COPY
$(MULTIPATH_OFF_DIR)/source.inputs: FORCE
	@$(call stamp,$@,$(multipath_off_frozen) eco/multipath_off/change.patch eco/multipath_off/relocate.py,true)

$(MULTIPATH_OFF_JSON): $(MULTIPATH_OFF_DIR)/source.inputs
	rm -rf $(MULTIPATH_OFF_SOURCE) && mkdir -p $(MULTIPATH_OFF_SOURCE)
	@cp --parents $(multipath_off_frozen) $(MULTIPATH_OFF_SOURCE)/
	@echo "$(words $(multipath_off_frozen)) files of $(MULTIPATH_OFF_FOLDERS) copied to $(MULTIPATH_OFF_SOURCE)"
	patch -d $(MULTIPATH_OFF_SOURCE) -p1 --forward --batch --no-backup-if-mismatch --quiet < eco/multipath_off/change.patch
	python3 eco/multipath_off/relocate.py $(MULTIPATH_OFF_SOURCE)/designs/refiner.json $(MULTIPATH_OFF_SOURCE_PATH) > $@

multipath-off-source: $(MULTIPATH_OFF_JSON)

# CASES
# The patched model writes every case again in a scratch copy, the fitter's
# vectors included. Its cases must be those of the patch, and the locked
# ones must stay as they are.
MULTIPATH_OFF_CASES = $(MULTIPATH_OFF_DIR)/cases_check

multipath-off-cases: $(MULTIPATH_OFF_JSON)
	rm -rf $(MULTIPATH_OFF_CASES) && cp -r $(MULTIPATH_OFF_SOURCE) $(MULTIPATH_OFF_CASES)
	rm -rf $(MULTIPATH_OFF_CASES)/tests/cases && mkdir -p $(MULTIPATH_OFF_CASES)/tests/unit
	cp -r tests/unit/fitter $(MULTIPATH_OFF_CASES)/tests/unit/
	cd $(MULTIPATH_OFF_CASES) && { python3 -m model.cases && python3 tests/unit/fitter/gen_cases.py; } \
	  > $(MULTIPATH_OFF_DIR)/cases_check.log 2>&1 || { tail -n 20 $(MULTIPATH_OFF_DIR)/cases_check.log; exit 1; }
	diff -r $(MULTIPATH_OFF_SOURCE)/tests/cases $(MULTIPATH_OFF_CASES)/tests/cases
	@echo "the patched model writes the patched cases"
	diff -r --exclude multipath_off tests/cases $(MULTIPATH_OFF_CASES)/tests/cases
	@echo "the $$(ls tests/cases | wc -l) locked cases are unchanged"

# BENCH
# The locked testbench's runs on the patched RTL, as sign-off runs them
multipath-off-bench: $(MULTIPATH_OFF_JSON)
	$(SIGNOFF) run signoff/refiner_multipath_off.toml --only lock,design,bench --out $(BUILD)/signoff/bench-refiner_multipath_off

# NEW CASE ON RELEASE 4.0
# The locked testbench runs the new case on the frozen RTL and on the patched
# one. The first run must stop at a word 0 that differs from the expected word
# in the multipath bit alone, and the second must pass. A run that fails for
# another reason, or the simulator's own failure, therefore never counts.
MULTIPATH_OFF_RUNS = $(MULTIPATH_OFF_DIR)/case_runs
MULTIPATH_OFF_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MULTIPATH_OFF_MODELS = $(addprefix $(MULTIPATH_OFF_KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
  $(addprefix $(MULTIPATH_OFF_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v)
multipath_off_period = $(shell python3 -c 'import json; print(json.load(open("designs/refiner.json"))["clocks"][0]["period_ns"])')
multipath_off_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# $(1) run name, $(2) design files
multipath_off_list = printf '%s\n' $(2) $(MULTIPATH_OFF_MODELS) tb/refiner_tb.sv eco/multipath_off/bench.sv \
  > $(MULTIPATH_OFF_RUNS)/$(1).f
multipath_off_case_run = timeout 600 \
  $(subst @FILES@,$(MULTIPATH_OFF_RUNS)/$(1).f,$(subst @TOP@,multipath_off_bench,$(SIM_RTL_COMMAND))) \
  +test=multipath_off +cases=$(MULTIPATH_OFF_SOURCE_PATH)/tests/cases/ +period_ns=$(multipath_off_period) \
  > $(MULTIPATH_OFF_RUNS)/$(1).log 2>&1; echo $$? > $(MULTIPATH_OFF_RUNS)/$(1).exit

multipath-off-case-fails: $(MULTIPATH_OFF_JSON)
	rm -rf $(MULTIPATH_OFF_RUNS) && mkdir -p $(MULTIPATH_OFF_RUNS)
	@$(call multipath_off_list,release_4.0,$(call multipath_off_rtl,designs/refiner.json))
	$(call multipath_off_case_run,release_4.0)
	@$(call multipath_off_list,release_4.1,$(call multipath_off_rtl,$(MULTIPATH_OFF_JSON)))
	$(call multipath_off_case_run,release_4.1)
	@log=$(MULTIPATH_OFF_RUNS)/release_4.1.log; \
	if [ "$$(cat $(MULTIPATH_OFF_RUNS)/release_4.1.exit)" != 0 ] || grep -q 'BENCH FAIL' $$log || \
	  [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "the new case does not pass on the patched RTL, see $$log"; tail -n 5 $$log; exit 1; fi; \
	echo "release 4.1: BENCH PASS"
	@log=$(MULTIPATH_OFF_RUNS)/release_4.0.log; \
	line=$$(grep -m 1 '^BENCH FAIL' $$log || true); echo "release 4.0: $${line:-no BENCH FAIL}"; \
	found=$$(echo "$$line" | sed -n 's/^BENCH FAIL result word [0-9]* is \([0-9a-f]\{16\}\), expected \([0-9a-f]\{16\}\)$$/\1 \2/p'); \
	set -- $$found; \
	if [ $$# -ne 2 ] || [ "$$(cat $(MULTIPATH_OFF_RUNS)/release_4.0.exit)" = 0 ]; then \
	  echo "the run on release 4.0 did not fail at a result word, see $$log"; tail -n 5 $$log; exit 1; fi; \
	if [ "$${1%??}" != "$${2%??}" ] || [ $$(( 0x$${1#??????????????} ^ 0x$${2#??????????????} )) -ne 32 ] || \
	  [ $$(( 0x$${2#??????????????} & 16 )) -ne 0 ]; then \
	  echo "release 4.0 fails on more than the multipath bit of word 0"; exit 1; fi; \
	echo "release 4.0 differs in bit 5 of word 0 (multipath) alone: $$1 against $$2"

# FITTER UNIT BENCH
# Its script writes the vectors into tests/cases/fitter of the tree that holds
# it, so it runs from a tree of its own with the patched RTL and model. The
# vectors must come out as the locked ones.
MULTIPATH_OFF_UNIT = $(MULTIPATH_OFF_DIR)/fitter_unit

multipath-off-fitter-unit: $(MULTIPATH_OFF_JSON)
	rm -rf $(MULTIPATH_OFF_UNIT) && mkdir -p $(MULTIPATH_OFF_UNIT)/tests/unit
	cp -r $(MULTIPATH_OFF_SOURCE)/rtl $(MULTIPATH_OFF_SOURCE)/model $(MULTIPATH_OFF_UNIT)/
	cp -r tests/unit/fitter $(MULTIPATH_OFF_UNIT)/tests/unit/
	bash $(MULTIPATH_OFF_UNIT)/tests/unit/fitter/run.sh > $(MULTIPATH_OFF_DIR)/fitter_unit.log 2>&1 || \
	  { tail -n 20 $(MULTIPATH_OFF_DIR)/fitter_unit.log; exit 1; }
	@grep -E '^[0-9]+ passed, 0 failed$$' $(MULTIPATH_OFF_DIR)/fitter_unit.log | tail -n 1
	diff -r tests/cases/fitter $(MULTIPATH_OFF_UNIT)/tests/cases/fitter
	@echo "the fitter's vectors are the locked ones"
