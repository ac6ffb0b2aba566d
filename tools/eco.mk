ifndef TOOLS_ECO_MK
TOOLS_ECO_MK := 1

include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

# SYNTHESIS OF A CHANGED COPY
# The same script as a level's own synthesis, on the RTL of a patched copy.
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

endif
