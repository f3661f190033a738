# Four-state reset and scan shift checks

.PHONY: four-state scan-shift

four-state:
	BUILD_DIR=$(BUILD_DIR) bash scripts/four_state_reset.sh

scan-shift: $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/11_place.odb)
	BUILD_DIR=$(BUILD_DIR) $(PYTHON) scripts/scan_shift.py --jobs 3

# Scan shift through the routed and filled netlists
.PHONY: scan-shift-final
scan-shift-final: $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/final.odb)
	BUILD_DIR=$(BUILD_DIR) $(PYTHON) scripts/scan_shift.py --stage final --jobs 3
