# FLOORPLAN CHECK
# Bounds of the check's spare rows, from the Yakima-CORR plan, section
# "Spare cells". The flow reads none of them.
SPARE_MIN_GROUPS = 60
SPARE_MAX_DISTANCE = 480 600
