# The top's constraints give every input a driving cell, the clock ports
# included. A timing model can count the clock port's driving cell into
# every arc, so the views are written without the constraints' driving
# cells, as the correlator's are.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
source $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
