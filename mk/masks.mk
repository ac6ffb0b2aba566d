# MASK COMPARISON
# A metal-only change may alter Metal1 to Metal5 and Via1 to Via4. Every
# other layer of the top GDS must match the release it builds on.
MASKS_BEFORE ?= $(BUILD)/refiner/final.gds
MASKS_AFTER ?= $(BUILD)/change/final.gds
MASKS_REPORT ?= $(BUILD)/change/masks.txt
MASKS_ALLOWED := Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

.PHONY: masks masks-faults
masks:
	python3 scripts/compare_masks.py $(MASKS_BEFORE) $(MASKS_AFTER) --allow $(MASKS_ALLOWED) --out $(MASKS_REPORT)

masks-faults:
	tests/masks/run.sh $(MASKS_BEFORE) $(MASKS_ALLOWED)
