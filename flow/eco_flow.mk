# Functional ECOs on the routed partitions

# The ECO revision carries both ECOs. Each partition that an ECO changes is
# built as LEVEL_eco in build/LEVEL_eco, from the routed base in build/LEVEL
# and the ECO revision's sources that eco/eco.mk writes to build/eco/src
# (ECO 2's patches, then ECO 1's). ECO 1 changes the lane, ECO 2 sca_stats.
ECO_TARGETS := sca_hash_lane_eco sca_stats_eco
ECO_THREADS := 4
ECO_OPENROAD = openroad -no_init -threads $(ECO_THREADS) -exit
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile PROJECT_DIR=$(PROJECT_DIR) \
  NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$(DONT_USE)"

# $(1) LEVEL_ecoN, $(2) level, $(3) ecoN
define eco_rules
# Synthesize the patched RTL with the level's own settings
$(BUILD_DIR)/$(1)/1_synth.sum: $(BUILD_DIR)/$(3)/source.done FORCE
	$$(call content_sum,$$(sort $$(wildcard $(BUILD_DIR)/$(3)/src/rtl/*.sv)) $(FLOW_DIR)/config/common.mk \
	  $(FLOW_DIR)/config/$(2).mk,$(3))

$(BUILD_DIR)/$(1)/1_synth.v: $(BUILD_DIR)/$(1)/1_synth.sum
	rm -rf $(BUILD_DIR)/$(1)/orfs
	/usr/bin/time -f "synth $(1): %e s" $$(ECO_ORFS) DESIGN_CONFIG=$(FLOW_DIR)/config/$(2).mk \
	  WORK_HOME=$(BUILD_DIR)/$(1)/orfs RTL_FILES="$$(sort $$(wildcard $(BUILD_DIR)/$(3)/src/rtl/*.sv))" \
	  $(BUILD_DIR)/$(1)/orfs/results/asap7/$(2)/base/1_2_yosys.v \
	  > $(BUILD_DIR)/$(1)/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/synth.log; exit 1)
	cp $(BUILD_DIR)/$(1)/orfs/reports/asap7/$(2)/base/synth_stat.txt $(BUILD_DIR)/$(1)/synth_stat.txt
	cp $(BUILD_DIR)/$(1)/orfs/results/asap7/$(2)/base/1_2_yosys.v $$@
	@grep -E "cells$$$$|Chip area" $(BUILD_DIR)/$(1)/synth_stat.txt | tail -2

# List the cells that the changed registers need on the base netlist
$(BUILD_DIR)/$(1)/patch.txt: $(BUILD_DIR)/$(1)/1_synth.v $(BUILD_DIR)/$(2)/final.v $(FLOW_DIR)/scripts/eco_diff.py
	$(PYTHON) $(FLOW_DIR)/scripts/eco_diff.py --top $(2) --prefix $(3) \
	  --base $(BUILD_DIR)/$(2)/final.v --new $(BUILD_DIR)/$(1)/1_synth.v \
	  --work $(BUILD_DIR)/$(1)/diff --out $$@ 2>&1 | tee $(BUILD_DIR)/$(1)/eco_diff.log; exit $$$${PIPESTATUS[0]}

# Edit, place and route the patch on the base's routed database
$(BUILD_DIR)/$(1)/14_eco.sum: $(BUILD_DIR)/$(2)/14_eco.odb $(BUILD_DIR)/$(1)/patch.txt FORCE
	$$(call content_sum,$(FLOW_DIR)/scripts/setup.tcl $(FLOW_DIR)/scripts/clock_report.tcl \
	  $(FLOW_DIR)/scripts/eco_functional.tcl $(call sdc_inputs,$(2)) \
	  $(BUILD_DIR)/$(2)/14_eco.odb $(BUILD_DIR)/$(2)/scan_chains.txt $(BUILD_DIR)/$(1)/patch.txt,$(3))

$(BUILD_DIR)/$(1)/14_eco.odb: $(BUILD_DIR)/$(1)/14_eco.sum
	@echo "$(1): functional eco"
	@mkdir -p $(BUILD_DIR)/$(1)/logs $(BUILD_DIR)/$(1)/reports
	cd $(PROJECT_DIR) && LEVEL=$(2) PROJECT_DIR=$(PROJECT_DIR) LEVEL_BUILD=$(BUILD_DIR)/$(1) \
	  ECO_BASE=$(BUILD_DIR)/$(2) ECO_PATCH=$(BUILD_DIR)/$(1)/patch.txt ECO_NAME=$(3) \
	  /usr/bin/time -f "$(1) functional eco: %e s, %M kB" $(ECO_OPENROAD) $(FLOW_DIR)/scripts/eco_functional.tcl \
	  > $(BUILD_DIR)/$(1)/logs/14_eco.log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/logs/14_eco.log; exit 1)
	@grep -E "^eco:" $(BUILD_DIR)/$(1)/logs/14_eco.log || true
	@tail -1 $(BUILD_DIR)/$(1)/logs/14_eco.log

# Fill and stream with the level's own scripts
$(BUILD_DIR)/$(1)/final.odb: $(BUILD_DIR)/$(1)/14_eco.odb $(FLOW_DIR)/scripts/finish.tcl
	@echo "$(1): finish"
	cd $(PROJECT_DIR) && LEVEL=$(2) PROJECT_DIR=$(PROJECT_DIR) LEVEL_BUILD=$(BUILD_DIR)/$(1) \
	  /usr/bin/time -f "$(1) finish: %e s, %M kB" $(ECO_OPENROAD) $(FLOW_DIR)/scripts/finish.tcl \
	  > $(BUILD_DIR)/$(1)/logs/15_finish.log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/logs/15_finish.log; exit 1)
	@grep -E "^finish:" $(BUILD_DIR)/$(1)/logs/15_finish.log

$(BUILD_DIR)/$(1)/final.gds: $(BUILD_DIR)/$(1)/final.odb $(FLOW_DIR)/scripts/stream.sh
	$(FLOW_DIR)/scripts/stream.sh $(2) $(BUILD_DIR)/$(1) $(STREAM_LEFS_$(2)) \
	  > $(BUILD_DIR)/$(1)/logs/16_stream.log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/logs/16_stream.log; exit 1)
	@grep -E "ERROR|stream: wrote" $(BUILD_DIR)/$(1)/logs/16_stream.log

# Shift through the ECO's chains
# scan_shift.py looks for BUILD_DIR/LEVEL, so the ECO folder is linked under
# the level's name.
.PHONY: scan-shift-$(1)
scan-shift-$(1): $(BUILD_DIR)/$(1)/final.odb
	mkdir -p $(BUILD_DIR)/$(1)/shift
	ln -sfn $(BUILD_DIR)/$(1) $(BUILD_DIR)/$(1)/shift/$(2)
	BUILD_DIR=$(BUILD_DIR)/$(1)/shift $(PYTHON) scripts/scan_shift.py --level $(2) --stage final --jobs 1

.PHONY: synth-$(1) eco-$(1) gds-$(1) signoff-$(1)
synth-$(1): $(BUILD_DIR)/$(1)/1_synth.v
eco-$(1): $(BUILD_DIR)/$(1)/14_eco.odb
gds-$(1): $(BUILD_DIR)/$(1)/final.gds
signoff-$(1): $(BUILD_DIR)/$(1)/final.gds
	signoff run signoff/$(1).toml -j $(JOBS) --record
endef
$(foreach target,$(ECO_TARGETS),$(eval $(call eco_rules,$(target),$(word 1,$(subst _eco, ,$(target))),eco$(word 2,$(subst _eco, ,$(target))))))
