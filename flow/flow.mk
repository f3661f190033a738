# Physical flow through detailed placement

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

NUM_CORES := 6
PLACE_DENSITY ?= 0.60
LEVELS := sca_hash_lane sca_stats inhassoro_sca
PARTITIONS := sca_hash_lane sca_stats

# Keep cells out of mapping
# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin, and SDF and ICG cells come only from the RTL and the scan swap.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile PROJECT_DIR=$(PROJECT_DIR) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(if $(RTL_FILES),RTL_FILES="$(RTL_FILES)")
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

RTL_INPUTS = $(if $(RTL_FILES),$(RTL_FILES),$(wildcard $(PROJECT_DIR)/rtl/*.sv))
# The constraints that a level's flow reads: its functional-mode file and the
# shared files that this sources. The scan shift files are read only by
# sign-off and flat timing, so they are no input of any stage.
SDC_SHARED_inhassoro_sca := inhassoro_sca.sdc sca_common.sdc
SDC_SHARED_sca_hash_lane := sca_partition.sdc sca_common.sdc
SDC_SHARED_sca_stats := sca_partition.sdc sca_common.sdc
sdc_inputs = $(addprefix $(PROJECT_DIR)/constraints/,$(1).func.sdc $(SDC_SHARED_$(1)))

# Write a content sum, touching the file only when the content changes
# A stage is redone when its inputs' content changes, whatever their dates.
define content_sum
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sed 's| .*/| |' > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
# ORFS stops at its netlist: its own database step would need the
# partitions' abstracts at the top, and the stages below read the netlist.
# The clock period is set in the configuration, so the constraints are no
# input of synthesis.

define synth_rules
$(BUILD_DIR)/$(1)/1_synth.sum: FORCE
	$$(call content_sum,$(RTL_INPUTS) $(FLOW_DIR)/config/common.mk $(FLOW_DIR)/config/$(1).mk $(wildcard $(FLOW_DIR)/config/$(1).*.tcl),NUM_BANKS=$(NUM_BANKS))

$(BUILD_DIR)/$(1)/1_synth.v: $(BUILD_DIR)/$(1)/1_synth.sum
	rm -rf $(BUILD_DIR)/$(1)/orfs
	/usr/bin/time -f "synth $(1): %e s" $$(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/config/$(1).mk \
	  WORK_HOME=$(BUILD_DIR)/$(1)/orfs $(if $(NUM_BANKS),NUM_BANKS=$(NUM_BANKS)) \
	  $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
	  > $(BUILD_DIR)/$(1)/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/synth.log; exit 1)
	cp $(BUILD_DIR)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD_DIR)/$(1)/synth_stat.txt
	cp $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	@tail -1 $(BUILD_DIR)/$(1)/synth.log
	@grep -E "cells$$$$|Chip area" $(BUILD_DIR)/$(1)/synth_stat.txt | tail -2

.PHONY: synth-$(1)
synth-$(1): $(BUILD_DIR)/$(1)/1_synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# Placement stages

STAGE_floorplan := 2_floorplan
STAGE_macros := 3_macros
STAGE_pins := 4_pins
STAGE_pdn := 5_pdn
STAGE_taps := 6_taps
STAGE_scan := 7_scan
STAGE_global_place := 8_gpl
STAGE_stitch := 9_stitch
STAGE_repair := 10_repair
STAGE_detail_place := 11_place

# The floorplan of every level follows the synthesized areas of all three
ENV_sca_hash_lane := BUILD_ROOT=$(BUILD_DIR)
ENV_sca_stats := BUILD_ROOT=$(BUILD_DIR)
# The top is placed with the routed partitions' abstracts and views
ENV_inhassoro_sca := BUILD_ROOT=$(BUILD_DIR) ABSTRACT_DIR=$(BUILD_DIR)/views VIEW_DIR=$(BUILD_DIR)/views

PLAN_INPUTS := $(FLOW_DIR)/scripts/plan.tcl
INPUT_floorplan_sca_hash_lane = $(PLAN_INPUTS)
INPUT_floorplan_sca_stats = $(PLAN_INPUTS)
INPUT_floorplan_inhassoro_sca = $(PLAN_INPUTS) $(foreach p,$(PARTITIONS),$(BUILD_DIR)/views/$(p).lef $(BUILD_DIR)/views/$(p)_ss.lib)
INPUT_pdn_inhassoro_sca = $(FLOW_DIR)/scripts/pdn_top.tcl

# The top's own steps count in every stage of the top
TOP_STEPS := $(FLOW_DIR)/scripts/top_strips.tcl
$(foreach s,floorplan macros pins pdn taps scan global_place stitch repair detail_place,$(eval INPUT_$(s)_inhassoro_sca += $(TOP_STEPS)))

# One rule pair for each stage of each level
# $(1) level, $(2) script, $(3) earlier script
define stage_rules
$(BUILD_DIR)/$(1)/$(STAGE_$(2)).sum: $(if $(3),$(BUILD_DIR)/$(1)/$(STAGE_$(3)).odb,$(BUILD_DIR)/$(1)/1_synth.v) $(INPUT_$(2)_$(1)) FORCE
	$$(call content_sum,$(FLOW_DIR)/scripts/setup.tcl $(FLOW_DIR)/scripts/$(2).tcl $(call sdc_inputs,$(1)) \
	  $(if $(3),$(BUILD_DIR)/$(1)/$(STAGE_$(3)).odb,$(BUILD_DIR)/$(1)/1_synth.v) $(INPUT_$(2)_$(1)),density=$(PLACE_DENSITY))

$(BUILD_DIR)/$(1)/$(STAGE_$(2)).odb: $(BUILD_DIR)/$(1)/$(STAGE_$(2)).sum
	@echo "$(1): $(2)"
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	cd $(PROJECT_DIR) && LEVEL=$(1) PROJECT_DIR=$(PROJECT_DIR) LEVEL_BUILD=$(BUILD_DIR)/$(1) \
	  NETLIST=$(BUILD_DIR)/$(1)/1_synth.v PLACE_DENSITY=$(PLACE_DENSITY) $(ENV_$(1)) \
	  /usr/bin/time -f "$(1) $(2): %e s, %M kB" $(OPENROAD) $(FLOW_DIR)/scripts/$(2).tcl \
	  > $(BUILD_DIR)/$(1)/logs/$(STAGE_$(2)).log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/logs/$(STAGE_$(2)).log; exit 1)
	@tail -1 $(BUILD_DIR)/$(1)/logs/$(STAGE_$(2)).log
endef

define level_rules
$(call stage_rules,$(1),floorplan,)
$(call stage_rules,$(1),macros,floorplan)
$(call stage_rules,$(1),pins,macros)
$(call stage_rules,$(1),pdn,pins)
$(call stage_rules,$(1),taps,pdn)
$(call stage_rules,$(1),scan,taps)
$(call stage_rules,$(1),global_place,scan)
$(call stage_rules,$(1),stitch,global_place)
$(call stage_rules,$(1),repair,stitch)
$(call stage_rules,$(1),detail_place,repair)

$(BUILD_DIR)/$(1)/outline.tcl: $(BUILD_DIR)/$(1)/2_floorplan.odb
$(BUILD_DIR)/$(1)/synth_stat.txt: $(BUILD_DIR)/$(1)/1_synth.v

$(BUILD_DIR)/$(1)/reports/place.txt: $(BUILD_DIR)/$(1)/11_place.odb $(FLOW_DIR)/scripts/report.tcl
	@mkdir -p $(BUILD_DIR)/$(1)/reports
	cd $(PROJECT_DIR) && LEVEL=$(1) PROJECT_DIR=$(PROJECT_DIR) LEVEL_BUILD=$(BUILD_DIR)/$(1) $(ENV_$(1)) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_DIR)/scripts/report.tcl \
	  > $(BUILD_DIR)/$(1)/logs/report.log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/logs/report.log; exit 1)
	@cat $$@

.PHONY: place-$(1) gpl-$(1) check-floorplan-$(1) report-$(1)
place-$(1): $(BUILD_DIR)/$(1)/11_place.odb
gpl-$(1): $(BUILD_DIR)/$(1)/8_gpl.odb
report-$(1): $(BUILD_DIR)/$(1)/reports/place.txt
check-floorplan-$(1): $(BUILD_DIR)/$(1)/reports/place.txt
	cd $(PROJECT_DIR) && LEVEL=$(1) PROJECT_DIR=$(PROJECT_DIR) LEVEL_BUILD=$(BUILD_DIR)/$(1) \
	  python3 $(PROJECT_DIR)/scripts/check_floorplan.py --level $(1) --build $(BUILD_DIR)/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Timing views of the placed partitions
# Each corner is written in a session of its own, because with several corners
# loaded every view gets the slow corner's clock-to-output.
define abstract_rules
$(BUILD_DIR)/abstract/$(1)_$(2).lib: $(BUILD_DIR)/$(1)/11_place.odb $(FLOW_DIR)/scripts/abstract.tcl $(call sdc_inputs,$(1))
	@mkdir -p $(BUILD_DIR)/abstract $(BUILD_DIR)/$(1)/logs
	cd $(PROJECT_DIR) && LEVEL=$(1) PROJECT_DIR=$(PROJECT_DIR) LEVEL_BUILD=$(BUILD_DIR)/$(1) \
	  ABSTRACT_DIR=$(BUILD_DIR)/abstract ABSTRACT_CORNER=$(2) \
	  $(OPENROAD) $(FLOW_DIR)/scripts/abstract.tcl > $(BUILD_DIR)/$(1)/logs/abstract_$(2).log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/$(1)/logs/abstract_$(2).log; exit 1)
endef
$(foreach p,$(PARTITIONS),$(foreach c,ss ff tt,$(eval $(call abstract_rules,$(p),$(c)))))
$(foreach p,$(PARTITIONS),$(eval $(BUILD_DIR)/abstract/$(p).lef: $(BUILD_DIR)/abstract/$(p)_ss.lib))

define abstract_target
.PHONY: abstract-$(1)
abstract-$(1): $(foreach c,ss ff tt,$(BUILD_DIR)/abstract/$(1)_$(c).lib)
endef
$(foreach p,$(PARTITIONS),$(eval $(call abstract_target,$(p))))

.PHONY: abstracts
abstracts: $(foreach p,$(PARTITIONS),abstract-$(p))

# Clock tree and routing stages
# Each reads the database before it in a slow and a fast corner, and
# clock_report.tcl carries the corner loading and the clock tree report.

STAGE_cts := 12_cts
STAGE_global_route := 13_groute
STAGE_detail_route := 14_route
STAGE_eco := 14_eco
ROUTE_INPUTS := $(FLOW_DIR)/scripts/clock_report.tcl

define route_rules
$(BUILD_DIR)/$(1)/$(STAGE_$(2)).sum: $(BUILD_DIR)/$(1)/$(STAGE_$(3)).odb $(ROUTE_INPUTS_$(1)) FORCE
	$$(call content_sum,$(FLOW_DIR)/scripts/setup.tcl $(FLOW_DIR)/scripts/$(2).tcl $(ROUTE_INPUTS) $(ROUTE_INPUTS_$(1)) $(call sdc_inputs,$(1)) \
	  $(BUILD_DIR)/$(1)/$(STAGE_$(3)).odb,corners=ss ff)

$(BUILD_DIR)/$(1)/$(STAGE_$(2)).odb: $(BUILD_DIR)/$(1)/$(STAGE_$(2)).sum
	@echo "$(1): $(2)"
	@mkdir -p $(BUILD_DIR)/$(1)/logs $(BUILD_DIR)/$(1)/reports
	cd $(PROJECT_DIR) && LEVEL=$(1) PROJECT_DIR=$(PROJECT_DIR) LEVEL_BUILD=$(BUILD_DIR)/$(1) \
	  NETLIST=$(BUILD_DIR)/$(1)/1_synth.v $(ENV_$(1)) \
	  /usr/bin/time -f "$(1) $(2): %e s, %M kB" $(OPENROAD) $(FLOW_DIR)/scripts/$(2).tcl \
	  > $(BUILD_DIR)/$(1)/logs/$(STAGE_$(2)).log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/logs/$(STAGE_$(2)).log; exit 1)
	@grep -E "^(clock:|timing |groute:|route:|eco:|top:)" $(BUILD_DIR)/$(1)/logs/$(STAGE_$(2)).log || true
	@tail -1 $(BUILD_DIR)/$(1)/logs/$(STAGE_$(2)).log
endef

define route_targets
$(call route_rules,$(1),cts,detail_place)
$(call route_rules,$(1),global_route,cts)
$(call route_rules,$(1),detail_route,global_route)
$(call route_rules,$(1),eco,detail_route)

.PHONY: cts-$(1) groute-$(1) route-$(1) eco-$(1)
cts-$(1): $(BUILD_DIR)/$(1)/12_cts.odb
groute-$(1): $(BUILD_DIR)/$(1)/13_groute.odb
route-$(1): $(BUILD_DIR)/$(1)/14_route.odb
eco-$(1): $(BUILD_DIR)/$(1)/14_eco.odb
endef
$(foreach p,$(PARTITIONS),$(eval $(call route_targets,$(p))))

# The top's tree and routing read the partitions' routed views
ROUTE_INPUTS_inhassoro_sca := $(foreach p,$(PARTITIONS),$(foreach c,ss ff,$(BUILD_DIR)/views/$(p)_$(c).lib $(BUILD_DIR)/views/$(p)_clock_$(c).txt)) $(TOP_STEPS)
$(eval $(call route_targets,inhassoro_sca))

# Clock alignment across the levels on the routed top
# The top's routed clock arrivals differ from the tree stage's estimates by
# up to 100 ps, so the ECO stage's route runs once more on its own routed
# database and extraction, with an alignment that also brings late partition
# pins and leaves forward (flow/scripts/clock_align.tcl). It writes its
# 14_eco database in a folder of its own, and the top's finish reads it.
ALIGN_DIR := $(BUILD_DIR)/inhassoro_sca/aligned
$(ALIGN_DIR)/14_eco.sum: $(BUILD_DIR)/inhassoro_sca/14_eco.odb $(ROUTE_INPUTS_inhassoro_sca) FORCE
	$(call content_sum,$(FLOW_DIR)/scripts/setup.tcl $(FLOW_DIR)/scripts/clock_align.tcl $(ROUTE_INPUTS) $(ROUTE_INPUTS_inhassoro_sca) \
	  $(call sdc_inputs,inhassoro_sca) $(BUILD_DIR)/inhassoro_sca/14_eco.odb $(BUILD_DIR)/inhassoro_sca/14_eco.spef,corners=ss ff align)

$(ALIGN_DIR)/14_eco.odb: $(ALIGN_DIR)/14_eco.sum
	@echo "inhassoro_sca: clock alignment"
	@mkdir -p $(ALIGN_DIR)/logs $(ALIGN_DIR)/reports
	cd $(PROJECT_DIR) && LEVEL=inhassoro_sca PROJECT_DIR=$(PROJECT_DIR) LEVEL_BUILD=$(ALIGN_DIR) \
	  ALIGN_INPUT=$(BUILD_DIR)/inhassoro_sca NETLIST=$(BUILD_DIR)/inhassoro_sca/1_synth.v $(ENV_inhassoro_sca) \
	  /usr/bin/time -f "inhassoro_sca align: %e s, %M kB" $(OPENROAD) $(FLOW_DIR)/scripts/clock_align.tcl \
	  > $(BUILD_DIR)/inhassoro_sca/logs/14_align.log 2>&1 || (tail -20 $(BUILD_DIR)/inhassoro_sca/logs/14_align.log; exit 1)
	@grep -E "^(align:|top: eco|timing )" $(BUILD_DIR)/inhassoro_sca/logs/14_align.log || true

.PHONY: align-inhassoro_sca
align-inhassoro_sca: $(ALIGN_DIR)/14_eco.odb

# Fill and final database
# The top finishes the aligned database and copies the result to its folder.
# Threshold swaps on the aligned top, for the margin that sign-off's port
# budgets take (flow/scripts/top_swap.tcl)
SWAP_DIR := $(BUILD_DIR)/inhassoro_sca/swapped
$(SWAP_DIR)/14_eco.sum: $(ALIGN_DIR)/14_eco.odb $(ROUTE_INPUTS_inhassoro_sca) FORCE
	$(call content_sum,$(FLOW_DIR)/scripts/setup.tcl $(FLOW_DIR)/scripts/top_swap.tcl $(ROUTE_INPUTS) $(ROUTE_INPUTS_inhassoro_sca) \
	  $(call sdc_inputs,inhassoro_sca) $(ALIGN_DIR)/14_eco.odb $(ALIGN_DIR)/14_eco.spef,corners=ss ff swap)

$(SWAP_DIR)/14_eco.odb: $(SWAP_DIR)/14_eco.sum
	@echo "inhassoro_sca: threshold swaps"
	@mkdir -p $(SWAP_DIR)/logs $(SWAP_DIR)/reports
	cd $(PROJECT_DIR) && LEVEL=inhassoro_sca PROJECT_DIR=$(PROJECT_DIR) LEVEL_BUILD=$(SWAP_DIR) \
	  SWAP_INPUT=$(ALIGN_DIR) NETLIST=$(BUILD_DIR)/inhassoro_sca/1_synth.v $(ENV_inhassoro_sca) \
	  /usr/bin/time -f "inhassoro_sca swap: %e s, %M kB" $(OPENROAD) $(FLOW_DIR)/scripts/top_swap.tcl \
	  > $(BUILD_DIR)/inhassoro_sca/logs/14_swap.log 2>&1 || (tail -20 $(BUILD_DIR)/inhassoro_sca/logs/14_swap.log; exit 1)
	@grep -E "^(swap:|timing )" $(BUILD_DIR)/inhassoro_sca/logs/14_swap.log || true

.PHONY: swap-inhassoro_sca
swap-inhassoro_sca: $(SWAP_DIR)/14_eco.odb

FINISH_FROM_inhassoro_sca := $(SWAP_DIR)
FINISH_INPUTS_inhassoro_sca := $(FLOW_DIR)/scripts/clock_align.tcl $(FLOW_DIR)/scripts/top_swap.tcl
define finish_rules
$(BUILD_DIR)/$(1)/final.sum: $(or $(FINISH_FROM_$(1)),$(BUILD_DIR)/$(1))/14_eco.odb FORCE
	$$(call content_sum,$(FLOW_DIR)/scripts/setup.tcl $(FLOW_DIR)/scripts/finish.tcl $(ROUTE_INPUTS) $(ROUTE_INPUTS_$(1)) \
	  $(FINISH_INPUTS_$(1)) $(or $(FINISH_FROM_$(1)),$(BUILD_DIR)/$(1))/14_eco.odb,fill)

$(BUILD_DIR)/$(1)/final.odb: $(BUILD_DIR)/$(1)/final.sum
	@echo "$(1): finish"
	cd $(PROJECT_DIR) && LEVEL=$(1) PROJECT_DIR=$(PROJECT_DIR) LEVEL_BUILD=$(or $(FINISH_FROM_$(1)),$(BUILD_DIR)/$(1)) $(ENV_$(1)) \
	  /usr/bin/time -f "$(1) finish: %e s, %M kB" $(OPENROAD) $(FLOW_DIR)/scripts/finish.tcl \
	  > $(BUILD_DIR)/$(1)/logs/15_finish.log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/logs/15_finish.log; exit 1)
	@grep -E "^finish:" $(BUILD_DIR)/$(1)/logs/15_finish.log
	$(if $(FINISH_FROM_$(1)),cp $(FINISH_FROM_$(1))/final.def $(FINISH_FROM_$(1))/final.v $(BUILD_DIR)/$(1)/ \
	  && cp $(FINISH_FROM_$(1))/final.odb $(BUILD_DIR)/$(1)/final.odb)

$(BUILD_DIR)/$(1)/final.gds: $(BUILD_DIR)/$(1)/final.odb $(FLOW_DIR)/scripts/stream.sh $(STREAM_DEPS_$(1))
	STREAM_GDS="$(STREAM_GDS_$(1))" $(FLOW_DIR)/scripts/stream.sh $(1) $(BUILD_DIR)/$(1) $(STREAM_LEFS_$(1)) \
	  > $(BUILD_DIR)/$(1)/logs/16_stream.log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/logs/16_stream.log; exit 1)
	@grep -E "ERROR|stream: wrote" $(BUILD_DIR)/$(1)/logs/16_stream.log

.PHONY: finish-$(1) gds-$(1)
finish-$(1): $(BUILD_DIR)/$(1)/final.odb
gds-$(1): $(BUILD_DIR)/$(1)/final.gds
endef

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
STREAM_LEFS_sca_hash_lane := $(PLATFORM_LEF)/fakeregfile_64x64.lef
STREAM_LEFS_sca_stats := $(PLATFORM_LEF)/fakeram7_64x28.lef
STREAM_LEFS_inhassoro_sca := $(PLATFORM_LEF)/fakeram7_64x28.lef $(foreach p,$(PARTITIONS),$(BUILD_DIR)/views/$(p).lef)
STREAM_GDS_inhassoro_sca := $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/final.gds)
STREAM_DEPS_inhassoro_sca := $(STREAM_GDS_inhassoro_sca)
$(foreach level,$(LEVELS),$(eval $(call finish_rules,$(level))))

# Timing views of the routed partitions, one corner a session
define view_rules
$(BUILD_DIR)/views/$(1)_$(2).lib: $(BUILD_DIR)/$(1)/final.odb $(FLOW_DIR)/scripts/views.tcl $(call sdc_inputs,$(1))
	@mkdir -p $(BUILD_DIR)/views
	cd $(PROJECT_DIR) && LEVEL=$(1) PROJECT_DIR=$(PROJECT_DIR) LEVEL_BUILD=$(BUILD_DIR)/$(1) \
	  ABSTRACT_DIR=$(BUILD_DIR)/abstract VIEW_DIR=$(BUILD_DIR)/views VIEW_CORNER=$(2) \
	  $(OPENROAD) $(FLOW_DIR)/scripts/views.tcl > $(BUILD_DIR)/$(1)/logs/views_$(2).log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/$(1)/logs/views_$(2).log; exit 1)
	@grep -E "^views:" $(BUILD_DIR)/$(1)/logs/views_$(2).log
$(BUILD_DIR)/views/$(1)_clock_$(2).txt: $(BUILD_DIR)/views/$(1)_$(2).lib
endef
$(foreach p,$(PARTITIONS),$(eval $(BUILD_DIR)/views/$(p).lef: $(BUILD_DIR)/views/$(p)_ss.lib))
$(foreach p,$(PARTITIONS),$(foreach c,ss ff tt,$(eval $(call view_rules,$(p),$(c)))))

.PHONY: views
views: $(foreach p,$(PARTITIONS),$(foreach c,ss ff tt,$(BUILD_DIR)/views/$(p)_$(c).lib))

# Supply feed points of the top, for the [power] table of its sign-off configuration
.PHONY: power-sources
power-sources: $(BUILD_DIR)/inhassoro_sca/5_pdn.odb
	@cd $(PROJECT_DIR) && LEVEL_BUILD=$(BUILD_DIR)/inhassoro_sca $(OPENROAD) $(FLOW_DIR)/scripts/power_sources.tcl 2>&1 \
	  | grep -E "^(sources|\[power\])"
