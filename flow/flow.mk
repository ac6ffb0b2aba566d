FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

-include $(PROJECT_DIR)/tools/tools.mk
OPENROAD_EXE ?= $(shell command -v openroad)
PICTURE_EXE ?= openroad

PLATFORM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEFS = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef)

# Every stage of a level runs in build/LEVEL, from the netlist that synthesis left there.
level_make = $(MAKE) --no-print-directory -C $(PROJECT_DIR)/build/$(1) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(PROJECT_DIR)/build/$(1) \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
  -o $(call level_results,$(1))/1_2_yosys.v -o $(call level_results,$(1))/1_2_yosys.sdc
level_results = $(PROJECT_DIR)/build/$(1)/results/ihp-sg13g2/$(1)/base

.PHONY: place-correlator place-refiner abstract-correlator picture-correlator picture-refiner

# The netlist and constraints enter the flow as its synthesis results, kept with their dates so that no stage reruns.
place-correlator place-refiner: place-%:
	mkdir -p $(call level_results,$*)
	cp -u -p $(or $(SYNTH_NETLIST_FILES),$(PROJECT_DIR)/build/$*/synth.v) $(call level_results,$*)/1_2_yosys.v
	cp -u -p $(or $(SDC_FILE),$(PROJECT_DIR)/constraints/$*.sdc) $(call level_results,$*)/1_2_yosys.sdc
	$(call level_make,$*) place
	ODB_FILE=$(call level_results,$*)/3_place.odb DEF_FILE=$(call level_results,$*)/3_place.def \
	  $(OPENROAD_EXE) -no_init -exit $(FLOW_DIR)/scripts/write_def.tcl

abstract-correlator: place-correlator
	$(call level_make,correlator) ABSTRACT_SOURCE=3_place do-generate_abstract

# The router writes no picture, so the pictures come from the open flow's viewer, read from DEF.
picture-correlator picture-refiner: picture-%:
	cd $(PROJECT_DIR)/build/$* && QT_QPA_PLATFORM=offscreen \
	  DEF_FILE=$(call level_results,$*)/3_place.def IMAGE_FILE=$(PROJECT_DIR)/build/$*/place.png \
	  LEF_FILES="$(PLATFORM_LEFS) $(SRAM_LEFS) $(wildcard $(call level_results,correlator)/correlator.lef)" \
	  $(PICTURE_EXE) -no_init -exit $(FLOW_DIR)/scripts/picture.tcl
