# FOUR-STATE BENCH
# The testbench on the RTL in the four-state simulator, from X, for the runs in
# FOUR_STATE_RUNS. FOUR_STATE_CASES names another folder of cases (with its
# trailing slash).
FOUR_STATE_RUNS ?= full_tables reset_ring_out single backpressure workload reset_clk reset_ring scheduler ring \
  multipath two_jobs bins fit_limits multipath_off fit_off
FOUR_STATE_CASES ?= $(CURDIR)/tests/cases/
FOUR_STATE_PERIOD ?= $(shell cd scripts && python3 -c 'from budgets import read_budgets; print(read_budgets()["func_clk_period"])')
FOUR_STATE_DIR = $(abspath $(BUILD))/four_state

# Known misses. The fits of these runs read shape table entries that their
# cases never write and multiply them by zero, which leaves result bits 7:4
# unknown, or in fit_off turns into a wrong known code phase. Each must keep
# failing in exactly that way, so a miss that passes or fails otherwise fails
# the target.
FOUR_STATE_MISSES = single backpressure workload reset_clk reset_ring scheduler ring multipath two_jobs bins \
  fit_limits multipath_off
FOUR_STATE_MISS_LINE = ^BENCH FAIL result_data [0-9a-f]{14}[xX][0-9a-f] while result_valid is 1$$
FOUR_STATE_WRONG = fit_off
FOUR_STATE_WRONG_LINE = ^BENCH FAIL result word [0-9]+ is [0-9a-f]{16}, expected [0-9a-f]{16}$$

FOUR_STATE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOUR_STATE_SOURCES = $(call design_files,refiner) \
  $(FOUR_STATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(FOUR_STATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(FOUR_STATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,256x64 256x48 256x32,$(FOUR_STATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(macro)_c2_bm_bist.v) \
  tb/refiner_tb.sv
FOUR_STATE_COMMAND = $(subst @FILES@,$(FOUR_STATE_DIR)/files.f,$(subst @TOP@,refiner_tb,$(SIM_RTL_COMMAND)))

.PHONY: bench-four-state
bench-four-state:
	@rm -rf $(FOUR_STATE_DIR) && mkdir -p $(FOUR_STATE_DIR)
	@realpath -e $(FOUR_STATE_SOURCES) > $(FOUR_STATE_DIR)/files.f
	@passed=0; missed=0; failed=0; \
	for run in $(FOUR_STATE_RUNS); do \
	  log=$(FOUR_STATE_DIR)/$$run/run.log; mkdir -p $(FOUR_STATE_DIR)/$$run; status=0; \
	  (cd $(FOUR_STATE_DIR)/$$run && timeout 900 $(FOUR_STATE_COMMAND) \
	    +cases=$(FOUR_STATE_CASES) +test=$$run +period_ns=$(FOUR_STATE_PERIOD)) > $$log 2>&1 || status=$$?; \
	  verdict=$$(grep -m 1 '^BENCH FAIL' $$log || true); \
	  if [ $$status = 0 ] && [ -z "$$verdict" ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    verdict="BENCH PASS"; \
	  fi; \
	  miss=0; line='$(FOUR_STATE_MISS_LINE)'; \
	  case " $(FOUR_STATE_MISSES) " in *" $$run "*) miss=1 ;; esac; \
	  case " $(FOUR_STATE_WRONG) " in *" $$run "*) miss=1; line='$(FOUR_STATE_WRONG_LINE)' ;; esac; \
	  if [ $$miss = 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "pass $$run"; \
	  elif [ $$miss = 1 ] && [ $$status != 0 ] && echo "$$verdict" | grep -Eq "$$line"; then \
	    missed=$$((missed + 1)); echo "expected failure $$run: $${verdict#BENCH FAIL }"; \
	  elif [ $$miss = 1 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    failed=$$((failed + 1)); echo "FAIL $$run passes, but is listed as a known miss"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run (exit $$status): $${verdict:-no verdict}, see $$log"; \
	  fi; \
	done; \
	echo "four-state bench: $$passed passed, $$missed expected failures, $$failed failed"; \
	[ $$failed = 0 ] && [ $$((passed + missed)) -gt 0 ]
