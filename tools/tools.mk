ifndef TOOLS_DIR
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# COMMANDS
SYNTH_EXE ?= gatesyn
OPENROAD_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# The router's own tree options: skew is bounded, and the skew the tree
# leaves is counted as latency rather than spent on timing.
CTS_TOOL_ARGS ?= -max_skew 0.3 -latency_as_skew

SYNTH_THREADS ?= 2
EQUIV_THREADS ?= 2
EQUIV_WALL_S ?= 1200
SIGNOFF_HOME ?= /opt/signoff

PLATFORM_HOME = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_SLOW_LIB = $(PLATFORM_HOME)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
DONT_USE_CELLS_SYNTH = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# SYNTHESIS
# $(1) level, $(2) kit macros, $(3) black boxes, $(4) Liberty of hardened blocks, $(5) their LEF
synth_run = mkdir -p $(BUILD)/synth/$(1) $(BUILD)/$(1) && \
  SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/synth/$(1) \
  SYNTH_FILES="$(call design_files,$(1))" SYNTH_SDC=constraints/$(1).sdc \
  SYNTH_MACROS="$(2)" SYNTH_BLACKBOXES="$(3)" SYNTH_BLOCK_LIBS="$(4)" SYNTH_BLOCK_LEFS="$(5)" \
  SYNTH_DONT_USE="$(DONT_USE_CELLS_SYNTH)" SYNTH_THREADS=$(SYNTH_THREADS) SIGNOFF_HOME=$(SIGNOFF_HOME) \
  $(SYNTH_EXE) --run-record $(BUILD)/synth/$(1)/run.json $(TOOLS_DIR)/synth.tcl \
    > $(BUILD)/synth/$(1)/synth.log 2>&1 || { tail -30 $(BUILD)/synth/$(1)/synth.log; exit 1; } ; \
  grep -E 'FLOW-04[0-2]' $(BUILD)/synth/$(1)/synth.log || true; \
  cat $(BUILD)/synth/$(1)/synth_counts.txt; \
  cp $(BUILD)/synth/$(1)/synth.v $(BUILD)/$(1)/synth.v

# SYNTHESIS OF A CHANGED COPY
# The level's own script on the RTL of a patched copy.
# $(1) output folder, $(2) top, $(3) RTL files, $(4) kit macros, $(5) black boxes,
# $(6) Liberty of hardened blocks, $(7) their LEF
synth_copy_run = mkdir -p $(1) && \
  SYNTH_TOP=$(2) SYNTH_OUT=$(1) SYNTH_FILES="$(3)" SYNTH_SDC=constraints/$(2).sdc \
  SYNTH_MACROS="$(4)" SYNTH_BLACKBOXES="$(5)" SYNTH_BLOCK_LIBS="$(6)" SYNTH_BLOCK_LEFS="$(7)" \
  SYNTH_DONT_USE="$(DONT_USE_CELLS_SYNTH)" SYNTH_THREADS=$(SYNTH_THREADS) SIGNOFF_HOME=$(SIGNOFF_HOME) \
  $(SYNTH_EXE) --run-record $(1)/run.json $(TOOLS_DIR)/synth.tcl \
    > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; } ; \
  grep -E 'FLOW-04[0-2]' $(1)/synth.log || true; \
  cat $(1)/synth_counts.txt

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so
# each job runs in the real build folder with its inputs in in/. Where the
# RTL holds x, the netlist may take any value for it.
# $(1) level, $(2) netlist, $(3) kit macros, $(4) black boxes, $(5) ports that scan rewires
equiv_run = rm -rf $(BUILD)/equiv/$(1) && mkdir -p $(BUILD)/equiv/$(1)/in && \
  job=$$(cd $(BUILD)/equiv/$(1) && pwd -P) && \
  $(SYNTH_EXE) ref --top $(1) --lib $(STDCELL_SLOW_LIB) \
    $(foreach macro,$(3),--lib $(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib) \
    $(foreach block,$(4),--blackbox $(block)) $(foreach port,$(5),--remove-port $(port)) \
    --findings $$job/in/findings.txt -o $$job/in/ref.v $(call design_files,$(1)) \
    > $$job/ref.log 2>&1 || { tail -20 $$job/ref.log; exit 1; } ; \
  python3 $(TOOLS_DIR)/equiv_netlist.py $(2) $$job/in/net.v $(1) $(5) && \
  cp -r $(BUILD)/synth/$(1)/stages $$job/in/stages && \
  golden_x=free; if grep -q '^x ' $$job/in/findings.txt; then golden_x=dont_care; fi && \
  sed -e 's|@TOP@|$(1)|g' -e "s|@GOLDEN_X@|$$golden_x|" \
      -e 's|@LIBS@|$(STDCELL_SLOW_LIB)$(foreach macro,$(3),$(comma) $(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib)|' \
      -e 's|@CONSTANTS@|$(if $(5),{scan_en: 0},{})|' \
      -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
      $(TOOLS_DIR)/equiv.yaml.in > $$job/job.yaml && \
  cd $$job && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
  status=$$?; tail -3 $$job/equiv.log; \
  if [ $$status -ne 0 ]; then echo "equivalence of $(1) failed with exit $$status"; exit 1; fi

# The same job on the netlist of a patched copy, against that copy's RTL.
# $(1) job folder, $(2) top, $(3) RTL files, $(4) netlist, $(5) kit macros,
# $(6) black boxes, $(7) ports that scan rewires, $(8) synthesis stages
equiv_copy_run = rm -rf $(1) && mkdir -p $(1)/in && \
  job=$$(cd $(1) && pwd -P) && \
  $(SYNTH_EXE) ref --top $(2) --lib $(STDCELL_SLOW_LIB) \
    $(foreach macro,$(5),--lib $(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib) \
    $(foreach block,$(6),--blackbox $(block)) $(foreach port,$(7),--remove-port $(port)) \
    --findings $$job/in/findings.txt -o $$job/in/ref.v $(3) \
    > $$job/ref.log 2>&1 || { tail -20 $$job/ref.log; exit 1; } ; \
  python3 $(TOOLS_DIR)/equiv_netlist.py $(4) $$job/in/net.v $(2) $(7) && \
  cp -r $(8) $$job/in/stages && \
  golden_x=free; if grep -q '^x ' $$job/in/findings.txt; then golden_x=dont_care; fi && \
  sed -e 's|@TOP@|$(2)|g' -e "s|@GOLDEN_X@|$$golden_x|" \
      -e 's|@LIBS@|$(STDCELL_SLOW_LIB)$(foreach macro,$(5),$(comma) $(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib)|' \
      -e 's|@CONSTANTS@|$(if $(7),{scan_en: 0},{})|' \
      -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
      $(TOOLS_DIR)/equiv.yaml.in > $$job/job.yaml && \
  cd $$job && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
  status=$$?; tail -3 $$job/equiv.log; \
  if [ $$status -ne 0 ]; then echo "equivalence of $(2) in $(1) failed with exit $$status"; exit 1; fi

comma := ,

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_EXE) --version && $(OPENROAD_EXE) --version && $(SIM_EXE) --version && $(EQUIV_EXE) --version

endif
