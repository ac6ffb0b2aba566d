# DESIGN FILES
# Sign-off reads each level's design file from build/designs, written from
# designs/ with the periods of constraints/budgets.tcl.
DESIGN_DIR = $(BUILD)/designs
CASE_RUN = +test=multipath_off

.PHONY: designs case-gates
designs: $(DESIGN_DIR)/correlator.json $(DESIGN_DIR)/refiner.json $(DESIGN_DIR)/refiner_case.json

$(DESIGN_DIR)/%.json: designs/%.json constraints/budgets.tcl scripts/design_file.py scripts/budgets.py
	python3 scripts/design_file.py $< $@

# NEW CASE IN GATE SIMULATION
# Sign-off's gate simulation runs the bench's own runs, and the locked bench
# already has the twelve that it allows. A design whose bench holds the
# multipath_off case alone lets sign-off run it on the synthesized and the
# final netlist, from three random starts and from all ones.
$(DESIGN_DIR)/refiner_case.json: designs/refiner.json constraints/budgets.tcl scripts/design_file.py scripts/budgets.py
	python3 scripts/design_file.py $< $@ --runs "$(CASE_RUN)"

# A copy of the case that expects the flag set in its first result must
# fail there, so the runs are seen to judge the flag.
CASE_BAD_DIR = $(BUILD)/case_bad

$(DESIGN_DIR)/refiner_case_bad.json: $(DESIGN_DIR)/refiner_case.json tests/cases/multipath_off/results.txt
	rm -rf $(CASE_BAD_DIR) && mkdir -p $(CASE_BAD_DIR)
	cp -r tests/cases/multipath_off $(CASE_BAD_DIR)/
	python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().split("\n"); \
	  first = next(index for index, line in enumerate(lines) if line and not line.startswith("#")); \
	  lines[first] = format(int(lines[first], 16) ^ 0x20, "016x"); open(path, "w").write("\n".join(lines))' \
	  $(CASE_BAD_DIR)/multipath_off/results.txt
	python3 scripts/design_file.py designs/refiner.json $@ --runs "$(CASE_RUN) +cases=$(CASE_BAD_DIR)/"

case-gates: $(DESIGN_DIR)/refiner_case.json $(DESIGN_DIR)/refiner_case_bad.json
	$(SIGNOFF) run signoff/refiner.toml -D design_variant=_case --only gatesim \
	  --out $(BUILD)/signoff/gates-refiner_case > $(BUILD)/case_gates.log 2>&1; tail -4 $(BUILD)/case_gates.log
	@grep -q '^PASS  gatesim' $(BUILD)/case_gates.log
	$(SIGNOFF) run signoff/refiner.toml -D design_variant=_case_bad --only gatesim -v \
	  --out $(BUILD)/signoff/gates-refiner_case_bad > $(BUILD)/case_gates_bad.log 2>&1; \
	  grep -E '^FAIL|fail (synth|final)/' $(BUILD)/case_gates_bad.log | cut -c1-160
	@grep -q 'fail final/test=multipath_off.*BENCH FAIL result word 1 is' $(BUILD)/case_gates_bad.log || \
	  { echo "the copy that expects the flag set was not caught on the final netlist"; exit 1; }
