export DESIGN_NAME = refiner
export DESIGN_NICKNAME = refiner
export SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# HARDENED CORRELATOR
export BLOCK_RESULTS = $(PROJECT_HOME)/build/correlator/results/ihp-sg13g2/correlator/base
export ADDITIONAL_LEFS += $(BLOCK_RESULTS)/correlator.lef
export BLOCK_SLOW_LIBS = $(BLOCK_RESULTS)/correlator_slow.lib
export BLOCK_FAST_LIBS = $(BLOCK_RESULTS)/correlator_fast.lib

# SYNTHESIS
export SYNTH_NETLIST_FILES ?= $(PROJECT_HOME)/build/refiner/synth.v
export SDC_FILE ?= $(PROJECT_HOME)/constraints/refiner.sdc

# FLOORPLAN
# Strip of 1,010.4 um, 30.24 um channels, four instances of 855.84 um and a 20.16 um end strip.
export DIE_AREA = 0 0 4584.48 1160.46
export CORE_AREA = 4.80 3.78 4579.68 1156.68
export STRIP_WIDTH = 1010.40
export INSTANCE_CHANNEL = 30.24
export SHARED_BAND = 120
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/refiner_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/refiner_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/refiner_pdn.tcl
export MACRO_PLACE_HALO = 10 10
export MACRO_HALO_PINS = 40
export MACRO_HALO_BACK = 10
export SCAN_LANES = 4

# PLACE
export PLACE_DENSITY = 0.55
