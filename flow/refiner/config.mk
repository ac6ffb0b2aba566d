export DESIGN_NAME = refiner
export DESIGN_NICKNAME = refiner
export SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# HARDENED CORRELATOR
export CORRELATOR_VIEWS = $(PROJECT_HOME)/build/correlator
export ADDITIONAL_LEFS += $(CORRELATOR_VIEWS)/correlator.lef
export BLOCK_SLOW_LIBS = $(CORRELATOR_VIEWS)/correlator_slow.lib
export BLOCK_FAST_LIBS = $(CORRELATOR_VIEWS)/correlator_fast.lib
export BLOCK_TYP_LIBS = $(CORRELATOR_VIEWS)/correlator_typ.lib

# SYNTHESIS
export SYNTH_NETLIST_FILES ?= $(PROJECT_HOME)/build/refiner/synth.v
export SDC_FILE ?= $(PROJECT_HOME)/constraints/refiner.sdc

# FLOORPLAN
# The flow sizes the strip from the netlist's cell area before the floorplan
# and writes the outline to outline.mk: cells grown by STRIP_GROWTH (the top's
# growth from synthesis to the routed layout, antenna cells included), plus
# the six macros, at STRIP_UTILIZATION over the strip, the channels and the
# end strip.
export STRIP_GROWTH = 1.31
export STRIP_UTILIZATION = 0.56
export LEAST_STRIP = 1560.48
export INSTANCE_CHANNEL = 30.24
export END_STRIP = 20.16
export CORE_MARGIN_X = 4.80

# The strip is never wider than release 1.0's, whose outline chip
# integration was given first. From release 4.0 the outline is frozen at
# release 3.0's, which is that width too.
export WIDEST_STRIP = 1560.48

# Release 5.0 keeps the outline and sets the strip at that width. The
# rule's limit stood only 229 um2 of cells above release 4.0's netlist, so
# its figure is now only written to outline.mk.
export SET_STRIP = 1560.48
-include $(PROJECT_HOME)/build/refiner/outline.mk
export SHARED_BAND = 120
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/refiner_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/refiner_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/refiner_pdn.tcl
export MACRO_PLACE_HALO = 10 10
export MACRO_HALO_PINS = 40
export MACRO_HALO_BACK = 10

# PLACE
export PLACE_DENSITY = 0.55
export SCAN_LANES = 4
export SPARE_PITCH = 150 150
export SPARE_WIDTH = $(STRIP_WIDTH)
export SCAN_BLOCK_CHAINS = $(PROJECT_HOME)/build/correlator/scan_chains.txt
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Sign-off reads 12% more capacitance at the slow corner than the router's
# estimates, and an SRAM output allows only 64 fF, so repair keeps a fifth in hand.
export CAP_MARGIN = 20

# Long nets across the strip were left on single-strength cells with 0.7 to
# 1.2 ns edges, since the placement's estimate gave their paths 1.2 ns of
# slack and the routed layout 0.13 ns. Repair holds edges to 0.75 ns.
export SLEW_MARGIN = 70

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/block_antennas.tcl

# FINISH
export ADDITIONAL_GDS += $(CORRELATOR_VIEWS)/final.gds
