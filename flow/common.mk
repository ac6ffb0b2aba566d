export PLATFORM = ihp-sg13g2
export PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_HOME)/flow/scripts
export SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib) \
                        $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_fast_1p32V_m55C.lib) \
                        $(BLOCK_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_typ_1p20V_25C.lib) \
                       $(BLOCK_TYP_LIBS)
export ADDITIONAL_LEFS += $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lef/$(macro).lef)
export ADDITIONAL_GDS += $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/gds/$(macro).gds)

# FLOORPLAN
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The pin scripts place every pin, so the flow's own pin placer is skipped.
export LOAD_ADDITIONAL_FILES = 0

# Scan flops must be in before the grid: the kit's scan swap crashes once the grid exists.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# PLACE
export PLACE_DENSITY ?= 0.62

# The chains are stitched by location after global placement, so that the
# detailed placer legalizes the lockup latches and repair sees the shift paths.
# The spare cells follow, outside the chains.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done.tcl
export SPARE_PREFIX = spare_
export SPARE_GATES = sg13g2_tiehi sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_buf_2 sg13g2_antennanp sg13g2_a21oi_1 sg13g2_xnor2_1 sg13g2_mux2_1
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_TIE = sg13g2_tielo
export SPARE_TIE_FANOUT = 8
export SPARE_MIN_SHARE = 0.25
export SPARE_RING_GROUPS = 2

# CTS
# CTS_TOOL_ARGS carries the router's own tree options, from the tool layer.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS ?= 0
