# BUS PLAN
# Wire per routing layer, repeaters and stations of every bus, read back from
# the routed databases of both levels, and the latency probe on the netlists
# that sign-off checked.
BUS_PLAN_DIR = $(PROJECT_DIR)/build/busplan
BUS_ODB_correlator ?= $(call eco_results,correlator)/6_final.odb
BUS_ODB_refiner ?= $(call eco_results,refiner)/6_final.odb
LATENCY_TOP_NETLIST ?= $(PROJECT_DIR)/build/signoff/refiner/layout/final.v
LATENCY_BLOCK_NETLIST ?= $(PROJECT_DIR)/build/signoff/correlator/layout/final.v

.PHONY: bus-plan bus-layers latency-netlist

bus-plan: bus-layers latency latency-netlist

bus-layers:
	mkdir -p $(BUS_PLAN_DIR)
	python3 $(PROJECT_DIR)/scripts/bus_plan.py requests $(BUS_PLAN_DIR)/correlator.requests $(BUS_PLAN_DIR)/refiner.requests
	for level in correlator refiner; do \
	  odb=$(BUS_ODB_correlator); [ $$level = refiner ] && odb=$(BUS_ODB_refiner); \
	  ODB_FILE=$$odb BUS_REQUESTS=$(BUS_PLAN_DIR)/$$level.requests BUS_TRACES=$(BUS_PLAN_DIR)/$$level.traces \
	    $(OPENROAD_EXE) -no_init -exit $(FLOW_DIR)/scripts/bus_layers.tcl > $(BUS_PLAN_DIR)/$$level.log 2>&1 || \
	    { rm -f $(BUS_PLAN_DIR)/$$level.traces; tail -5 $(BUS_PLAN_DIR)/$$level.log; exit 1; }; \
	  grep '^bus traces' $(BUS_PLAN_DIR)/$$level.log; \
	done
	python3 $(PROJECT_DIR)/scripts/bus_plan.py report $(BUS_PLAN_DIR)/correlator.traces $(BUS_PLAN_DIR)/refiner.traces \
	  $(BUS_PLAN_DIR)/bus_tables.rst

# The netlists run from X in the simulator, with the kit's cell and SRAM models.
latency-netlist:
	LATENCY_NETLIST=1 SIM_COMMAND='$(SIM_NETLIST_COMMAND)' CHECKS_BUILD=$(BUS_PLAN_DIR) \
	  $(PROJECT_DIR)/tests/latency/run.sh $(LATENCY_TOP_NETLIST) $(LATENCY_BLOCK_NETLIST)
