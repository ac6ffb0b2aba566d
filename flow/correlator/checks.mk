# FLOORPLAN CHECK
# Bounds of the check's spare and repeater rows, from the Yakima-CORR plan,
# section "Spare cells". The flow reads none of them.
SPARE_MIN_GROUPS = 16
SPARE_MAX_DISTANCE = 240 400
FEEDTHROUGH_REACH = 60
