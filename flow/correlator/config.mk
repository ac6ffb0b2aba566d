export DESIGN_NAME = correlator
export DESIGN_NICKNAME = correlator
export SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# SYNTHESIS
export SYNTH_NETLIST_FILES ?= $(PROJECT_HOME)/build/correlator/synth.v
export SDC_FILE ?= $(PROJECT_HOME)/constraints/correlator.sdc

# FLOORPLAN
# 302 rows of 3.78 um by 1,530 sites of 0.48 um, with a margin of 6 sites and one row.
export DIE_AREA = 0 0 740.16 1149.12
export CORE_AREA = 2.88 3.78 737.28 1145.34
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/correlator_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/correlator_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/correlator_pdn.tcl
export MACRO_PLACE_HALO = 10 10
export MACRO_HALO_PINS = 40
export MACRO_HALO_BACK = 10

# PLACE
export PLACE_DENSITY = 0.62
export SCAN_LANES = 16
export SPARE_PITCH = 184 200
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/feedthroughs.tcl
export FEEDTHROUGH_REPEATER = sg13g2_buf_4
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
