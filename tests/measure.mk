# Flat timing, clock tree, threshold mix and utilization

# MEASURE_REVISION=eco reads the ECO revision's levels (LEVEL_eco) in place
# of the base's, and writes to build/measure_eco.
MEASURE_REVISION ?= base
measure_name = $(if $(filter base,$(MEASURE_REVISION)),$(1),$(1)_$(MEASURE_REVISION))
MEASURE_DIR ?= $(BUILD_DIR)/$(if $(filter base,$(MEASURE_REVISION)),measure,measure_$(MEASURE_REVISION))
SIGNOFF_DIR ?= build/signoff
FLAT_TOP ?= inhassoro_sca
FLAT_MAX_UNANNOTATED ?= 10
MEASURE_WITHOUT_SPEF ?= 0
MEASURE_FAIL_ON_MISS ?= 0

# Inputs as a full sign-off run writes them
# The file names of the extraction corners follow the sign-off run.
SPEF_CORNER_SS ?= SS
SPEF_CORNER_FF ?= FF
$(foreach level,$(LEVELS),$(eval NETLIST_$(level) ?= $(SIGNOFF_DIR)/$(call measure_name,$(level))/layout/final.v))
$(foreach level,$(LEVELS),$(eval SPEF_SS_$(level) ?= $(SIGNOFF_DIR)/$(call measure_name,$(level))/parasitics/$(SPEF_CORNER_SS).spef))
$(foreach level,$(LEVELS),$(eval SPEF_FF_$(level) ?= $(SIGNOFF_DIR)/$(call measure_name,$(level))/parasitics/$(SPEF_CORNER_FF).spef))
$(foreach level,$(LEVELS),$(eval CELL_ODB_$(level) ?= $(BUILD_DIR)/$(call measure_name,$(level))/final.odb))
# Build folder of the netlists and databases for the breakdown
BREAKDOWN_BUILD ?= $(BUILD_DIR)

.PHONY: flat-timing clock-tree cell-report cell-breakdown

# One sta session for each mode and corner
# $(1) mode, $(2) corner
define flat_session
.PHONY: flat-$(1)-$(2)
flat-$(1)-$(2):
	@mkdir -p $(MEASURE_DIR)/flat $(MEASURE_DIR)/logs
	FLAT_TOP=$(FLAT_TOP) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUTPUT=$(MEASURE_DIR)/flat \
	  FLAT_MAX_UNANNOTATED=$(FLAT_MAX_UNANNOTATED) MEASURE_WITHOUT_SPEF=$(MEASURE_WITHOUT_SPEF) \
	  $(foreach level,$(LEVELS),NETLIST_$(level)=$(NETLIST_$(level)) SPEF_$(level)=$(SPEF_$(call upper,$(2))_$(level))) \
	  sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl 2>&1 \
	  | tee $(MEASURE_DIR)/logs/flat_$(1)_$(2).log; exit $$$${PIPESTATUS[0]}
endef
upper = $(if $(filter ss,$(1)),SS,FF)
$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call flat_session,$(mode),$(corner)))))

# Collect the figures
# A miss is listed and fails the target only with MEASURE_FAIL_ON_MISS=1.
define collect
	@cat $(2) > $(1)
	@echo "measure: wrote $(1)"
	@grep -v "^run:" $(1) | sed 's/^/measure: /'
	@if [ "$(MEASURE_FAIL_ON_MISS)" = 1 ] && grep -q " MISS$$" $(1); then \
	  echo "measure: $(1) lists a miss"; exit 1; fi
endef

flat-timing: flat-func-ss flat-func-ff flat-shift-ss flat-shift-ff
	$(call collect,$(MEASURE_DIR)/flat_timing.txt,$(foreach name,func_ss func_ff shift_ss shift_ff,$(MEASURE_DIR)/flat/flat_$(name).txt))

clock-tree: flat-func-ss flat-func-ff
	$(call collect,$(MEASURE_DIR)/clock_tree.txt,$(MEASURE_DIR)/flat/clock_tree_ss.txt $(MEASURE_DIR)/flat/clock_tree_ff.txt)

# Threshold mix and utilization of every level
cell-report:
	@mkdir -p $(MEASURE_DIR)
	CELL_REPORT=$(MEASURE_DIR)/cells.txt MEASURE_FAIL_ON_MISS=$(MEASURE_FAIL_ON_MISS) \
	  CELL_LEVELS="$(foreach level,$(LEVELS),$(level)=$(CELL_ODB_$(level)))" \
	  openroad -no_init -threads 1 -exit scripts/cell_report.tcl

# Cells by function at synthesis, scan insertion and after routing
cell-breakdown:
	@mkdir -p $(MEASURE_DIR)
	$(PYTHON) scripts/cell_breakdown.py --build $(BREAKDOWN_BUILD) --report $(MEASURE_DIR)/breakdown.txt
