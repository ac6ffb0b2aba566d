# ACTIVITY
# Busy fractions, macro accesses, bus toggles and register changes of the workload run.
# ACTIVITY_FRAMES cuts the window to its first frames, and ACTIVITY_REGISTERS=0 leaves
# out the trace and the register table.
ACTIVITY_FRAMES ?=
ACTIVITY_REGISTERS ?= 1

.PHONY: activity
activity:
	SIM_COMMAND='$(SIM_TRACE_COMMAND)' CHECKS_BUILD=$(CHECKS_BUILD) ACTIVITY_FRAMES=$(ACTIVITY_FRAMES) \
	  ACTIVITY_REGISTERS=$(ACTIVITY_REGISTERS) tests/activity/run.sh $(CHECKS_RTL)
