# Four-state reset and scan shift checks

.PHONY: four-state scan-shift

four-state:
	BUILD_DIR=$(BUILD_DIR) bash scripts/four_state_reset.sh

# The same check on the ECO revision's sources (make eco-source), every
# file of which is given in place of the base's; the list is read when the
# check runs, and an empty folder fails it
.PHONY: four-state-eco
four-state-eco: $(BUILD_DIR)/eco/source.done
	BUILD_DIR=$(BUILD_DIR)/eco bash scripts/four_state_reset.sh \
	  $$(for f in $(BUILD_DIR)/eco/src/rtl/*.sv; do printf -- '--replace %s ' "$$f"; done)

scan-shift: $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/11_place.odb)
	BUILD_DIR=$(BUILD_DIR) $(PYTHON) scripts/scan_shift.py --jobs 3

# Scan shift through the routed and filled netlists
.PHONY: scan-shift-final
scan-shift-final: $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/final.odb)
	BUILD_DIR=$(BUILD_DIR) $(PYTHON) scripts/scan_shift.py --stage final --jobs 3
