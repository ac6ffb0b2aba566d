FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

-include $(PROJECT_DIR)/tools/tools.mk
OPENROAD_EXE ?= $(shell command -v openroad)
OPENROAD_VERSION ?= $(OPENROAD_EXE) --version
PICTURE_EXE ?= openroad

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef)
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# TIMING LIBRARIES
# Each level's slow and fast corners, its macros and hardened blocks included.
timing_macros_correlator = RM_IHPSG13_1P_256x48_c2_bm_bist
timing_macros_refiner = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
timing_blocks_slow_refiner = $(PROJECT_DIR)/build/correlator/correlator_slow.lib
timing_blocks_fast_refiner = $(PROJECT_DIR)/build/correlator/correlator_fast.lib
slow_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(timing_macros_$(1)),$(SRAM_LIB_DIR)/$(macro)_slow_1p08V_125C.lib) $(timing_blocks_slow_$(1))
fast_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(timing_macros_$(1)),$(SRAM_LIB_DIR)/$(macro)_fast_1p32V_m55C.lib) $(timing_blocks_fast_$(1))

level_dir = $(PROJECT_DIR)/build/$(1)
level_results = $(call level_dir,$(1))/results/ihp-sg13g2/$(1)/base
eco_results = $(call level_dir,$(1))/results/ihp-sg13g2/$(1)/eco
level_stamps = $(call level_dir,$(1))/stamps
level_make = $(MAKE) --no-print-directory -C $(call level_dir,$(1)) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(call level_dir,$(1)) \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"

# EXTRACTION
# Sign-off's rules, which the kit ships for its flows.
EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# STAGES
# Each stage runs through the open flow's do- targets, which check no dates.
# Whether it runs is decided here, by the stamp of its own inputs.
STAGES = synth floorplan place cts grt route finish

result_synth = 1_synth.odb
result_floorplan = 2_floorplan.odb
result_place = 3_place.odb
result_cts = 4_cts.odb
result_grt = 5_1_grt.odb
result_route = 5_route.odb
result_finish = 6_final.odb

steps_synth = do-1_synth
steps_floorplan = do-floorplan
steps_place = do-place
steps_cts = do-cts
steps_grt = do-5_1_grt
steps_route = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
steps_finish = do-finish do-gds

clean_synth = 1_
clean_floorplan = 2_
clean_place = 3_
clean_cts = 4_
clean_grt = 5_1_ route.guide
clean_route = 5_2_ 5_3_ 5_route
clean_finish = 6_

# Settings files are read by their capital section comments: a stage takes
# the section of its own name, and the first stage every other section.
section_floorplan = FLOORPLAN
section_place = PLACE
section_cts = CTS
section_grt = GLOBAL ROUTE
section_route = DETAILED ROUTE
section_finish = FINISH
LATER_SECTIONS = PLACE CTS "GLOBAL ROUTE" "DETAILED ROUTE" FINISH

scripts_floorplan = tracks.tcl fastroute.tcl scan_swap.tcl macro_halos.tcl
scripts_floorplan_correlator = correlator_pins.tcl correlator_macros.tcl correlator_pdn.tcl
scripts_floorplan_refiner = refiner_rows.tcl refiner_pins.tcl refiner_macros.tcl refiner_pdn.tcl strip_outline.py
scripts_place = place_repair.tcl global_place_done.tcl scan_stitch.tcl spares.tcl scan_exceptions.tcl
scripts_place_correlator = feedthroughs.tcl
scripts_cts = pre_cts.tcl post_cts.tcl clock_report.tcl scan_exceptions.tcl port_buffers.tcl
scripts_grt_refiner = block_antennas.tcl

later_synth = $(STAGES)
later_floorplan = $(wordlist 2,7,$(later_synth))
later_place = $(wordlist 3,7,$(later_synth))
later_cts = $(wordlist 4,7,$(later_synth))
later_grt = $(wordlist 5,7,$(later_synth))
later_route = route finish
later_finish = finish
previous_floorplan = synth
previous_place = floorplan
previous_cts = place
previous_grt = cts
previous_route = grt
previous_finish = route

netlist = $(PROJECT_DIR)/build/$(1)/synth.v
constraints = $(PROJECT_DIR)/constraints/$(1).sdc
BLOCK_VIEW_FILES = $(addprefix $(PROJECT_DIR)/build/correlator/,correlator.lef correlator_slow.lib correlator_typ.lib correlator_fast.lib)
synth_inputs = $(call netlist,$(1)) $(call constraints,$(1)) $(if $(filter refiner,$(1)),$(BLOCK_VIEW_FILES))
# The top's chains run through the correlator's, so its place stage reads
# their list, and its GDS takes in the correlator's.
BLOCK_CHAINS = $(PROJECT_DIR)/build/correlator/scan_chains.txt
inputs_place_refiner = $(BLOCK_CHAINS)
inputs_finish_refiner = $(PROJECT_DIR)/build/correlator/final.gds
stage_inputs = $(if $(filter synth,$(2)),$(call synth_inputs,$(1)),$(call level_results,$(1))/$(result_$(previous_$(2)))) $(inputs_$(2)_$(1))

# The top's strip is sized from its netlist just before its floorplan.
strip_outline = python3 $(FLOW_DIR)/scripts/strip_outline.py $(call level_results,refiner)/1_2_yosys.v \
  --settings $(FLOW_DIR)/refiner/config.mk --block-lef $(PROJECT_DIR)/build/correlator/correlator.lef \
  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS) > $(call level_dir,refiner)/outline.mk.new && \
  mv $(call level_dir,refiner)/outline.mk.new $(call level_dir,refiner)/outline.mk

# $(1) level, $(2) stage
define stage_rules
$(call level_stamps,$(1))/$(2): $(if $(previous_$(2)),$(call level_results,$(1))/$(result_$(previous_$(2))),$(if $(BUILD),$(BUILD)/$(1)/synth.v)) FORCE
	@python3 $(FLOW_DIR)/scripts/stamp.py $$@ \
	  --files $(call stage_inputs,$(1),$(2)) $(addprefix $(FLOW_DIR)/scripts/,$(scripts_$(2)) $(scripts_$(2)_$(1))) \
	  --settings $(FLOW_DIR)/common.mk $(FLOW_DIR)/$(1)/config.mk \
	  $(if $(previous_$(2)),--sections "$(section_$(2))",--other-sections --claimed FLOORPLAN $(LATER_SECTIONS) --command "$(OPENROAD_VERSION)") \
	  $(if $(filter cts,$(2)),--command "echo $(CTS_TOOL_ARGS)") \
	  --results $(call level_results,$(1)) --clean $(foreach stage,$(later_$(2)),$(clean_$(stage))) \
	  --outputs $(call level_dir,$(1))/final.def $(call level_dir,$(1))/final.gds \
	    $(addprefix $(call level_stamps,$(1))/,$(filter-out $(2),$(later_$(2))))

$(call level_results,$(1))/$(result_$(2)): $(call level_stamps,$(1))/$(2)
	$(if $(previous_$(2)),,mkdir -p $(call level_results,$(1)) && \
	  cp $(call netlist,$(1)) $(call level_results,$(1))/1_2_yosys.v && \
	  cp $(call constraints,$(1)) $(call level_results,$(1))/1_2_yosys.sdc)
	$(if $(filter refiner-floorplan,$(1)-$(2)),$(strip_outline))
	$(call level_make,$(1)) $(steps_$(2)) > $(call level_dir,$(1))/flow_$(2).log 2>&1 || \
	  { tail -30 $(call level_dir,$(1))/flow_$(2).log; exit 1; }
	@test -f $$@ || { echo "$(2) of $(1) wrote no $(result_$(2))"; exit 1; }
endef

$(foreach level,correlator refiner,$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# LEVEL TARGETS
.PHONY: FORCE $(foreach stage,place cts grt route eco final timing,$(stage)-correlator $(stage)-refiner) \
        abstract-correlator picture-correlator picture-refiner

define level_rules
place-$(1): $(call level_results,$(1))/3_place.def
cts-$(1): $(call level_results,$(1))/4_cts.odb
grt-$(1): $(call level_results,$(1))/5_1_grt.odb
route-$(1): $(call level_results,$(1))/5_route.odb
final-$(1): $(call level_dir,$(1))/final.def $(call level_dir,$(1))/final.gds

# The early checks and the floorplan check read the placed layout as DEF.
$(call level_results,$(1))/3_place.def: $(call level_results,$(1))/3_place.odb
	ODB_FILE=$$< DEF_FILE=$$@ $(OPENROAD_EXE) -no_init -exit $(FLOW_DIR)/scripts/write_def.tcl \
	  > $(call level_dir,$(1))/write_def.log 2>&1

eco-$(1): $(call eco_results,$(1))/6_final.odb

$(call level_dir,$(1))/final.def: $(call eco_results,$(1))/6_final.odb
	cp $(call eco_results,$(1))/6_final.def $$@

$(call level_dir,$(1))/final.gds: $(call eco_results,$(1))/6_final.odb
	cp $(call eco_results,$(1))/6_final.gds $$@

# The top keeps release 2.0's setup margin of about 0.4 ns.
eco_setup_aim_refiner = 0.45

# ECO
# The routed database gets up to four rounds of sizing for the few ends that
# the extracted wires leave late. The best routed round is filled in a second
# session and written as the fill database of the flow variant eco, which the
# open flow's report and GDS steps then finish. The ECO extracts with
# sign-off's rules and corner factors, before and after every round.
$(call level_stamps,$(1))/eco: $(call level_results,$(1))/6_final.odb FORCE
	@python3 $(FLOW_DIR)/scripts/stamp.py $$@ --command "echo $(eco_setup_aim_$(1))" \
	  --files $$< $(call constraints,$(1)) $(call slow_libs,$(1)) $(call fast_libs,$(1)) $(EXTRACTION_RULES) \
	    $(FLOW_DIR)/scripts/eco_timing.tcl $(FLOW_DIR)/scripts/eco_finish.tcl $(FLOW_DIR)/scripts/extract_corners.tcl \
	    $(FLOW_DIR)/scripts/scan_exceptions.tcl $(FLOW_DIR)/scripts/port_buffers.tcl \
	  --results $(call eco_results,$(1)) --clean 6_ --outputs $(call level_dir,$(1))/final.def $(call level_dir,$(1))/final.gds

$(call eco_results,$(1))/6_final.odb: $(call level_stamps,$(1))/eco
	mkdir -p $(call eco_results,$(1)) $(call level_dir,$(1))/reports/ihp-sg13g2/$(1)/eco
	ODB_FILE=$(call level_results,$(1))/6_final.odb EXTRACTION_RULES=$(EXTRACTION_RULES) TECH_LEF=$(TECH_LEF) ECO_SETUP_AIM=$(eco_setup_aim_$(1)) \
	  SDC=$(call constraints,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SCRIPTS=$(FLOW_DIR)/scripts \
	  SLOW_LIBS="$(call slow_libs,$(1))" FAST_LIBS="$(call fast_libs,$(1))" \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  ECO_RESULTS=$(call eco_results,$(1)) ECO_REPORT_DIR=$(call level_dir,$(1))/reports/ihp-sg13g2/$(1)/eco \
	  $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit $(FLOW_DIR)/scripts/eco_timing.tcl > $(call level_dir,$(1))/flow_eco.log 2>&1 || \
	  { tail -30 $(call level_dir,$(1))/flow_eco.log; exit 1; }
	@grep -E '^eco ' $(call level_dir,$(1))/flow_eco.log
	SDC=$(call constraints,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SCRIPTS=$(FLOW_DIR)/scripts \
	  SLOW_LIBS="$(call slow_libs,$(1))" FAST_LIBS="$(call fast_libs,$(1))" FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  ECO_RESULTS=$(call eco_results,$(1)) \
	  $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit $(FLOW_DIR)/scripts/eco_finish.tcl > $(call level_dir,$(1))/flow_eco_fill.log 2>&1 || \
	  { tail -30 $(call level_dir,$(1))/flow_eco_fill.log; exit 1; }
	@grep -E '^eco ' $(call level_dir,$(1))/flow_eco_fill.log
	$(call level_make,$(1)) FLOW_VARIANT=eco do-6_report do-gds > $(call level_dir,$(1))/flow_eco_finish.log 2>&1 || \
	  { tail -30 $(call level_dir,$(1))/flow_eco_finish.log; exit 1; }
	@test -f $$@ || { echo "eco of $(1) wrote no 6_final.odb"; exit 1; }
endef

$(foreach level,correlator refiner,$(eval $(call level_rules,$(level))))

# SCAN SHIFT
# The shift test runs on the netlist of the placed layout, where the chains
# were stitched. The top's test reads the correlator's placed netlist too.
placed_netlist = $(call level_results,$(1))/3_place.v
scan_netlists_correlator = $(call placed_netlist,correlator)
scan_netlists_refiner = $(call placed_netlist,refiner) $(call placed_netlist,correlator)

$(foreach level,correlator refiner,$(call placed_netlist,$(level))): %/3_place.v: %/3_place.odb
	ODB_FILE=$< NETLIST_FILE=$@ $(OPENROAD_EXE) -no_init -exit $(FLOW_DIR)/scripts/write_netlist.tcl \
	  > $(dir $@)write_netlist.log 2>&1 || { tail -20 $(dir $@)write_netlist.log; rm -f $@; exit 1; }

.PHONY: scan-correlator scan-refiner
scan-correlator: $(scan_netlists_correlator)
scan-refiner: $(scan_netlists_refiner)
scan-correlator scan-refiner: scan-%:
	SCAN_BUILD=$(call level_dir,$*)/scan $(PROJECT_DIR)/tests/scan/run.sh $* $(call level_dir,$*)/scan_chains.txt $(scan_netlists_$*)

# ABSTRACT
# Each corner's view is written in a session of its own: with several corners
# loaded, every view would get the slow clock-to-output.
CORRELATOR_RESULTS = $(call eco_results,correlator)
view_libs_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
view_libs_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
view_libs_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
ABSTRACT_SOURCE ?= 6_final
ABSTRACT_VIEWS = $(addprefix $(call level_dir,correlator)/,correlator.lef correlator_slow.lib correlator_typ.lib correlator_fast.lib)

# Each corner's view reads that corner's parasitics where the ECO wrote them.
view_spef = $(firstword $(wildcard $(CORRELATOR_RESULTS)/$(ABSTRACT_SOURCE)_$(1).spef) $(CORRELATOR_RESULTS)/$(ABSTRACT_SOURCE).spef)

$(call level_stamps,correlator)/abstract: $(CORRELATOR_RESULTS)/$(ABSTRACT_SOURCE).odb FORCE
	@python3 $(FLOW_DIR)/scripts/stamp.py $@ \
	  --files $< $(call constraints,correlator) $(FLOW_DIR)/scripts/timing_view.tcl \
	    $(wildcard $(foreach corner,slow typ fast,$(call view_spef,$(corner)))) \
	  --outputs $(ABSTRACT_VIEWS)

view_session = ODB_FILE=$(CORRELATOR_RESULTS)/$(ABSTRACT_SOURCE).odb SPEF_FILE=$(call view_spef,$(1)) \
  PLATFORM_DIR=$(PLATFORM_DIR) VIEW_SDC=$(call constraints,correlator) TIMING_VIEW=1 VIEW_LIBS="$(view_libs_$(1))" \
  VIEW_NAME=correlator_$(1) VIEW_LIB=$(call level_dir,correlator)/correlator_$(1).lib $(2) \
  $(OPENROAD_EXE) -no_init -exit $(FLOW_DIR)/scripts/timing_view.tcl > $(call level_dir,correlator)/view_$(1).log 2>&1 || \
  { tail -20 $(call level_dir,correlator)/view_$(1).log; exit 1; }

$(call level_dir,correlator)/correlator.lef: $(call level_stamps,correlator)/abstract
	$(call view_session,fast,)
	$(call view_session,typ,)
	$(call view_session,slow,VIEW_LEF=$@)

$(filter %.lib,$(ABSTRACT_VIEWS)): $(call level_dir,correlator)/correlator.lef

abstract-correlator: $(ABSTRACT_VIEWS)

# PICTURES
# The router draws no picture, so the pictures come from the open flow's
# viewer, read from DEF, and are cut to a small palette for the records.
picture_def = $(firstword $(wildcard $(call level_dir,$(1))/final.def) $(call level_results,$(1))/3_place.def)
picture_resolution_correlator = 1.0
picture_resolution_refiner = 2.0

picture-correlator picture-refiner: picture-%:
	cd $(call level_dir,$*) && QT_QPA_PLATFORM=offscreen DEF_FILE=$(call picture_def,$*) \
	  IMAGE_FILE=$(call level_dir,$*)/layout_full.png PICTURE_RESOLUTION=$(picture_resolution_$*) \
	  LEF_FILES="$(PLATFORM_LEFS) $(SRAM_LEFS) $(wildcard $(call level_dir,correlator)/correlator.lef)" \
	  $(PICTURE_EXE) -no_init -exit $(FLOW_DIR)/scripts/picture.tcl > $(call level_dir,$*)/picture.log 2>&1
	convert $(call level_dir,$*)/layout_full.png -colors 32 $(call level_dir,$*)/layout.png

# The spares in red over the layout, from two more pictures: one with the
# spares alone and one with no cells, whose difference marks them.
.PHONY: picture-spares-correlator picture-spares-refiner
picture-spares-correlator picture-spares-refiner: picture-spares-%: picture-%
	cd $(call level_dir,$*) && for keep in spare_ no_cell_; do \
	  QT_QPA_PLATFORM=offscreen DEF_FILE=$(call picture_def,$*) PICTURE_KEEP="$${keep}*" \
	  IMAGE_FILE=$(call level_dir,$*)/layout_$${keep}.png PICTURE_RESOLUTION=$(picture_resolution_$*) \
	  LEF_FILES="$(PLATFORM_LEFS) $(SRAM_LEFS) $(wildcard $(call level_dir,correlator)/correlator.lef)" \
	  $(PICTURE_EXE) -no_init -exit $(FLOW_DIR)/scripts/picture.tcl >> $(call level_dir,$*)/picture.log 2>&1 || exit 1; done
	cd $(call level_dir,$*) && convert layout_full.png \( +clone -fill red -colorize 100 \) \
	  \( layout_spare_.png layout_no_cell_.png -compose difference -composite -colorspace gray -threshold 5% \
	     -morphology Dilate Disk:3 \) -compose over -composite -colors 32 layout_spares.png

# MAPS
# Cell density of the placed layout, and the global route's demand against
# the tracks, from its guides, for each level.
MAP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
.PHONY: maps-correlator maps-refiner
maps-correlator maps-refiner: maps-%:
	mkdir -p $(call level_dir,$*)/maps
	python3 $(PROJECT_DIR)/scripts/layout_maps.py $(call level_results,$*)/3_place.def \
	  $(addprefix --lef ,$(MAP_LEFS) $(if $(filter refiner,$*),$(call level_dir,correlator)/correlator.lef)) \
	  --guide $(call level_results,$*)/route.guide --out $(call level_dir,$*)/maps/$*
	head -8 $(call level_dir,$*)/maps/$*_maps.txt

# STAGE TIMING
# Slack of one stage's database at the slow and fast corners, with the
# feedthrough delays and clock arrivals, for the run records.
TIMING_STAGE ?= 3_place

# TIMING_VARIANT=eco times the databases that the ECO wrote.
TIMING_VARIANT ?= base
timing_results = $(call level_dir,$(1))/results/ihp-sg13g2/$(1)/$(TIMING_VARIANT)

timing-correlator timing-refiner: timing-%:
	ODB_FILE=$(call timing_results,$*)/$(TIMING_STAGE).odb SDC=$(call constraints,$*) \
	  CLOCK_TREE_BUILT=$(if $(filter 2_% 3_%,$(TIMING_STAGE)),0,1) \
	  GLOBAL_ROUTED=$(if $(filter 5_% 6_%,$(TIMING_STAGE)),1,0) \
	  SPEF_FILE=$(call timing_results,$*)/$(TIMING_STAGE).spef PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SCRIPTS=$(FLOW_DIR)/scripts \
	  SLOW_LIBS="$(call slow_libs,$*)" FAST_LIBS="$(call fast_libs,$*)" \
	  $(OPENROAD_EXE) -no_init -exit $(FLOW_DIR)/scripts/stage_timing.tcl > $(call level_dir,$*)/timing_$(TIMING_VARIANT)_$(TIMING_STAGE).log 2>&1
	@grep -E '^(slow|fast): setup|^(slow|fast): data|^clock arrival' $(call level_dir,$*)/timing_$(TIMING_VARIANT)_$(TIMING_STAGE).log

include $(FLOW_DIR)/integration.mk
include $(FLOW_DIR)/handoff.mk
include $(FLOW_DIR)/busplan.mk
