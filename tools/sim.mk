ifndef SIM_MK_INCLUDED
SIM_MK_INCLUDED := 1

# FOUR-STATE SIMULATION
SIM_SEED ?= 1
SIM_THREADS ?= 2

# The check scripts put an argument file in place of @FILES@ and the bench in place of @TOP@.
# FUNCTIONAL selects the kit's behavioural SRAM model.
SIM_RTL_COMMAND = $(SIM_EXE) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps \
  -DFUNCTIONAL -f @FILES@ --top @TOP@

# Traces that a script reads keep the unpacked arrays, such as register files, which
# the simulator leaves out unless asked
SIM_TRACE_COMMAND = $(SIM_RTL_COMMAND) +vcd_arrays

# A netlist starts from X through the kit's cell models, without their specify blocks
SIM_NETLIST_COMMAND = $(SIM_RTL_COMMAND) -nospecify

# The scan shift test reads its harness from an include folder in place of @INCLUDE@
SIM_SCAN_COMMAND = $(SIM_NETLIST_COMMAND) +incdir+@INCLUDE@

endif
