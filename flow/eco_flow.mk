# Functional ECOs on the routed partitions

# The ECO revision carries both ECOs. Each partition that an ECO changes is
# built as LEVEL_eco in build/LEVEL_eco, from the routed base in build/LEVEL
# and the ECO revision's sources that eco/eco.mk writes to build/eco/src
# (ECO 2's patches, then ECO 1's). ECO 1 changes the lane, ECO 2 sca_stats.
ECO_TARGETS := sca_hash_lane_eco sca_stats_eco
ECO_THREADS := 4
# The repair on the routed wires routes every signal net again in detail and
# runs alone, so it takes eight threads; the stages before it keep four.
ECO_REPAIR_THREADS := 8
# A route of every signal net of the lane takes four
ECO_REROUTE_THREADS := 4
ECO_RECTIFY := $(sort $(wildcard $(PROJECT_DIR)/eco/*/rectify.txt))
ECO_OPENROAD = openroad -no_init -threads $(ECO_THREADS) -exit
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile PROJECT_DIR=$(PROJECT_DIR) \
  NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$(DONT_USE)"

# Scripts that a round of repair reads, $(1) its steps
eco_repair_inputs = $(addprefix $(FLOW_DIR)/scripts/,setup.tcl clock_report.tcl eco_repair.tcl eco_repair_$(1).tcl)

# One round of repair on the routed wires
# $(1) LEVEL_ecoN, $(2) level, $(3) input folder, $(4) output folder name,
# $(5) what the detailed route routes again (all or changed), $(6) the
# round's steps (flow/scripts/eco_repair_STEPS.tcl)
define eco_repair
	@echo "$(1): repair on the routed wires ($(4))"
	@mkdir -p $(BUILD_DIR)/$(1)/$(4)/logs $(BUILD_DIR)/$(1)/$(4)/reports
	cd $(PROJECT_DIR) && LEVEL=$(2) PROJECT_DIR=$(PROJECT_DIR) LEVEL_BUILD=$(BUILD_DIR)/$(1)/$(4) \
	  ECO_REPAIR_INPUT=$(3) ECO_REPAIR_ROUTE=$(5) ECO_REPAIR_STEPS=$(6) ECO_PATCH=$(BUILD_DIR)/$(1)/patch.txt \
	  /usr/bin/time -f "$(1) repair ($(4)): %e s, %M kB" openroad -no_init -threads $(ECO_REPAIR_THREADS) -exit $(FLOW_DIR)/scripts/eco_repair.tcl \
	  > $(BUILD_DIR)/$(1)/logs/14_eco_$(4).log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/logs/14_eco_$(4).log; exit 1)
	@grep -E "^eco:|^timing after" $(BUILD_DIR)/$(1)/logs/14_eco_$(4).log
endef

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
# An ECO folder's rectify.txt names register outputs that a new register
# masks, so that the patch masks them in place of copying whole cones.
$(BUILD_DIR)/$(1)/patch.txt: $(BUILD_DIR)/$(1)/1_synth.v $(BUILD_DIR)/$(2)/final.v $(FLOW_DIR)/scripts/eco_diff.py $(ECO_RECTIFY)
	$(PYTHON) $(FLOW_DIR)/scripts/eco_diff.py --top $(2) --prefix $(3) \
	  --base $(BUILD_DIR)/$(2)/final.v --new $(BUILD_DIR)/$(1)/1_synth.v $(addprefix --rectify ,$(ECO_RECTIFY)) \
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

# Repair setup and slew on the routed wires, where the targets ask for it
# Six rounds: the first sizes and routes every signal net again, the
# second mends the copied paths at their causes and repairs hold, the
# third pulls the copied cells of the paths that still miss onto them,
# the fourth moves new registers off early clock leaves, and the fifth and
# sixth take out the detours that side inputs held in place.
# The later rounds route only what they changed, or every signal net if
# the router stops with DRT-1231. Each round reads the last round's
# extraction and is redone when the content of its input database or of
# its scripts changes.
$(BUILD_DIR)/$(1)/repaired/14_eco.sum: $(BUILD_DIR)/$(1)/14_eco.odb FORCE
	$$(call content_sum,$(call eco_repair_inputs,sizing) $(call sdc_inputs,$(2)) $(BUILD_DIR)/$(1)/patch.txt $(BUILD_DIR)/$(1)/14_eco.odb,$(3) all)

$(BUILD_DIR)/$(1)/repaired/14_eco.odb: $(BUILD_DIR)/$(1)/repaired/14_eco.sum
	$$(call eco_repair,$(1),$(2),$(BUILD_DIR)/$(1),repaired,all,sizing)

$(BUILD_DIR)/$(1)/repaired2/14_eco.sum: $(BUILD_DIR)/$(1)/repaired/14_eco.odb FORCE
	$$(call content_sum,$(call eco_repair_inputs,causes) $(call sdc_inputs,$(2)) $(BUILD_DIR)/$(1)/patch.txt $(BUILD_DIR)/$(1)/repaired/14_eco.odb,$(3) changed)

$(BUILD_DIR)/$(1)/repaired2/14_eco.odb: $(BUILD_DIR)/$(1)/repaired2/14_eco.sum
	$$(call eco_repair,$(1),$(2),$(BUILD_DIR)/$(1)/repaired,repaired2,changed,causes)

$(BUILD_DIR)/$(1)/repaired3/14_eco.sum: $(BUILD_DIR)/$(1)/repaired2/14_eco.odb FORCE
	$$(call content_sum,$(call eco_repair_inputs,straighten) $(call sdc_inputs,$(2)) $(BUILD_DIR)/$(1)/patch.txt $(BUILD_DIR)/$(1)/repaired2/14_eco.odb,$(3) changed)

$(BUILD_DIR)/$(1)/repaired3/14_eco.odb: $(BUILD_DIR)/$(1)/repaired3/14_eco.sum
	$$(call eco_repair,$(1),$(2),$(BUILD_DIR)/$(1)/repaired2,repaired3,changed,straighten)

# The fourth round moves new registers into the base registers' clock
# window (run record ECO revision)
$(BUILD_DIR)/$(1)/repaired4/14_eco.sum: $(BUILD_DIR)/$(1)/repaired3/14_eco.odb FORCE
	$$(call content_sum,$(call eco_repair_inputs,leaves) $(call sdc_inputs,$(2)) $(BUILD_DIR)/$(1)/patch.txt $(BUILD_DIR)/$(1)/repaired3/14_eco.odb,$(3) changed)

$(BUILD_DIR)/$(1)/repaired4/14_eco.odb: $(BUILD_DIR)/$(1)/repaired4/14_eco.sum
	$$(call eco_repair,$(1),$(2),$(BUILD_DIR)/$(1)/repaired3,repaired4,changed,leaves)

# The fifth and sixth rounds, the last of which the finish stage takes, run
# the same steps twice: copied cells that their side inputs hold off their
# path move onto it, and the side inputs that grow long get a buffer
$(BUILD_DIR)/$(1)/repaired5/14_eco.sum: $(BUILD_DIR)/$(1)/repaired4/14_eco.odb FORCE
	$$(call content_sum,$(call eco_repair_inputs,pull) $(call sdc_inputs,$(2)) $(BUILD_DIR)/$(1)/patch.txt $(BUILD_DIR)/$(1)/repaired4/14_eco.odb,$(3) changed)

$(BUILD_DIR)/$(1)/repaired5/14_eco.odb: $(BUILD_DIR)/$(1)/repaired5/14_eco.sum
	$$(call eco_repair,$(1),$(2),$(BUILD_DIR)/$(1)/repaired4,repaired5,changed,pull)

$(BUILD_DIR)/$(1)/repaired6/14_eco.sum: $(BUILD_DIR)/$(1)/repaired5/14_eco.odb FORCE
	$$(call content_sum,$(call eco_repair_inputs,pull) $(call sdc_inputs,$(2)) $(BUILD_DIR)/$(1)/patch.txt $(BUILD_DIR)/$(1)/repaired5/14_eco.odb,$(3) changed)

$(BUILD_DIR)/$(1)/repaired6/14_eco.odb: $(BUILD_DIR)/$(1)/repaired6/14_eco.sum
	$$(call eco_repair,$(1),$(2),$(BUILD_DIR)/$(1)/repaired5,repaired6,changed,pull)

# Route every signal net again in detail, where the targets ask for it
$(BUILD_DIR)/$(1)/rerouted/14_eco.sum: $(BUILD_DIR)/$(1)/14_eco.odb FORCE
	$$(call content_sum,$(FLOW_DIR)/scripts/setup.tcl $(FLOW_DIR)/scripts/clock_report.tcl $(FLOW_DIR)/scripts/eco_reroute.tcl \
	  $(call sdc_inputs,$(2)) $(BUILD_DIR)/$(1)/14_eco.odb,$(3) reroute)

$(BUILD_DIR)/$(1)/rerouted/14_eco.odb: $(BUILD_DIR)/$(1)/rerouted/14_eco.sum
	@echo "$(1): detailed route of every signal net"
	@mkdir -p $(BUILD_DIR)/$(1)/rerouted/logs $(BUILD_DIR)/$(1)/rerouted/reports
	cd $(PROJECT_DIR) && LEVEL=$(2) PROJECT_DIR=$(PROJECT_DIR) LEVEL_BUILD=$(BUILD_DIR)/$(1)/rerouted \
	  ECO_REPAIR_INPUT=$(BUILD_DIR)/$(1) \
	  /usr/bin/time -f "$(1) reroute: %e s, %M kB" openroad -no_init -threads $(ECO_REROUTE_THREADS) -exit $(FLOW_DIR)/scripts/eco_reroute.tcl \
	  > $(BUILD_DIR)/$(1)/logs/14_eco_rerouted.log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/logs/14_eco_rerouted.log; exit 1)
	@grep -E "^eco:|^timing after" $(BUILD_DIR)/$(1)/logs/14_eco_rerouted.log

# Fill and stream with the level's own scripts
$(BUILD_DIR)/$(1)/final.odb: $(ECO_ROUTED_$(1))/14_eco.odb $(FLOW_DIR)/scripts/finish.tcl
	@echo "$(1): finish"
	cd $(PROJECT_DIR) && LEVEL=$(2) PROJECT_DIR=$(PROJECT_DIR) LEVEL_BUILD=$(ECO_ROUTED_$(1)) \
	  /usr/bin/time -f "$(1) finish: %e s, %M kB" $(ECO_OPENROAD) $(FLOW_DIR)/scripts/finish.tcl \
	  > $(BUILD_DIR)/$(1)/logs/15_finish.log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/logs/15_finish.log; exit 1)
	@grep -E "^finish:" $(BUILD_DIR)/$(1)/logs/15_finish.log
	$(if $(filter $(1),$(ECO_REPAIR_TARGETS) $(ECO_REROUTE_TARGETS)),cp $(ECO_ROUTED_$(1))/final.def $(ECO_ROUTED_$(1))/final.v $(BUILD_DIR)/$(1)/ \
	  && cp $(ECO_ROUTED_$(1))/final.odb $$@)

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
# Targets whose routed patch is repaired on its own extraction, in six rounds
# ECO 2's copied cones left 23 endpoints of sca_stats up to 199 ps short
# and 35 pins over the slew limit after routing, against +25 ps on the
# placement estimate, and still 46 ps short after the first round's route.
# ECO_ROUTED is the folder of a target's last routed database and
# extraction.
ECO_REPAIR_TARGETS := sca_stats_eco
# Targets whose patch is routed again with every signal net
# ECO 1's route on the lane of 05b57bf stopped at 104 DRC violations.
ECO_REROUTE_TARGETS := sca_hash_lane_eco
$(foreach target,$(ECO_TARGETS),$(eval ECO_ROUTED_$(target) := $(BUILD_DIR)/$(target)$(if $(filter $(target),$(ECO_REPAIR_TARGETS)),/repaired6)$(if $(filter $(target),$(ECO_REROUTE_TARGETS)),/rerouted)))
$(foreach target,$(ECO_TARGETS),$(eval $(call eco_rules,$(target),$(word 1,$(subst _eco, ,$(target))),eco$(word 2,$(subst _eco, ,$(target))))))

# ECO revision views of the changed partitions, one corner a session
# They read the extraction that the ECO stage wrote after its route.
ECO_VIEW_DIR := $(BUILD_DIR)/views_eco
ECO_VIEW_LEVELS := $(foreach target,$(ECO_TARGETS),$(word 1,$(subst _eco, ,$(target))))
define eco_view_rules
$(ECO_VIEW_DIR)/$(1)_$(2).lib: $(BUILD_DIR)/$(1)_eco/final.odb $(FLOW_DIR)/scripts/views.tcl $(call sdc_inputs,$(1))
	@mkdir -p $(ECO_VIEW_DIR)
	cd $(PROJECT_DIR) && LEVEL=$(1) PROJECT_DIR=$(PROJECT_DIR) LEVEL_BUILD=$(BUILD_DIR)/$(1)_eco \
	  VIEW_DIR=$(ECO_VIEW_DIR) VIEW_CORNER=$(2) VIEW_SPEF=$(ECO_ROUTED_$(1)_eco)/14_eco.spef \
	  $(ECO_OPENROAD) $(FLOW_DIR)/scripts/views.tcl > $(BUILD_DIR)/$(1)_eco/logs/views_$(2).log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/$(1)_eco/logs/views_$(2).log; exit 1)
	@grep -E "^views:" $(BUILD_DIR)/$(1)_eco/logs/views_$(2).log
$(ECO_VIEW_DIR)/$(1)_clock_$(2).txt: $(ECO_VIEW_DIR)/$(1)_$(2).lib
endef
$(foreach p,$(ECO_VIEW_LEVELS),$(eval $(ECO_VIEW_DIR)/$(p).lef: $(ECO_VIEW_DIR)/$(p)_ss.lib))
$(foreach p,$(ECO_VIEW_LEVELS),$(foreach c,ss ff tt,$(eval $(call eco_view_rules,$(p),$(c)))))

.PHONY: views-eco
views-eco: $(foreach p,$(ECO_VIEW_LEVELS),$(foreach c,ss ff tt,$(ECO_VIEW_DIR)/$(p)_$(c).lib))

# ECO revision of the top
# Neither ECO changes the top's RTL, and the ECO stages keep the partitions'
# pins and outlines, so the ECO top is the base top's routed database, with
# the reset ports' input buffers swapped to SLVT in place, streamed with
# the ECO partitions' GDS and timed with their views. The top
# is synthesized again from the ECO revision's sources, and the rule stops
# when that netlist or a partition's abstract differs from the base's: the
# top would then need an ECO stage of its own. The netlists are compared
# without their source attributes, which name the sources' folder.
ECO_TOP_BUILD := $(BUILD_DIR)/inhassoro_sca_eco

$(ECO_TOP_BUILD)/1_synth.v: $(BUILD_DIR)/eco/source.done $(BUILD_DIR)/inhassoro_sca/1_synth.v
	rm -rf $(ECO_TOP_BUILD)/orfs
	@mkdir -p $(ECO_TOP_BUILD)
	/usr/bin/time -f "synth inhassoro_sca_eco: %e s" $(ECO_ORFS) DESIGN_CONFIG=$(FLOW_DIR)/config/inhassoro_sca.mk \
	  WORK_HOME=$(ECO_TOP_BUILD)/orfs RTL_FILES="$(sort $(wildcard $(BUILD_DIR)/eco/src/rtl/*.sv))" \
	  $(ECO_TOP_BUILD)/orfs/results/asap7/inhassoro_sca/base/1_2_yosys.v \
	  > $(ECO_TOP_BUILD)/synth.log 2>&1 || (tail -20 $(ECO_TOP_BUILD)/synth.log; exit 1)
	@if ! cmp <(sed -E 's/\(\* src = "[^"]*" \*\)//' $(ECO_TOP_BUILD)/orfs/results/asap7/inhassoro_sca/base/1_2_yosys.v) \
	  <(sed -E 's/\(\* src = "[^"]*" \*\)//' $(BUILD_DIR)/inhassoro_sca/1_synth.v); then \
	  echo "inhassoro_sca_eco: the ECO revision's top netlist differs from the base's"; exit 1; fi
	cp $(ECO_TOP_BUILD)/orfs/results/asap7/inhassoro_sca/base/1_2_yosys.v $@
	@echo "inhassoro_sca_eco: top netlist equal to the base's"

# Its one ECO stage (flow/scripts/eco_top.tcl) swaps the reset ports' input
# buffers to SLVT in place, and is redone when the content of its inputs
# changes.
$(ECO_TOP_BUILD)/final.sum: $(ECO_TOP_BUILD)/1_synth.v $(BUILD_DIR)/inhassoro_sca/final.odb FORCE
	$(call content_sum,$(FLOW_DIR)/scripts/setup.tcl $(FLOW_DIR)/scripts/eco_top.tcl $(BUILD_DIR)/inhassoro_sca/final.odb,eco top)

$(ECO_TOP_BUILD)/final.odb: $(ECO_TOP_BUILD)/final.sum \
  $(foreach p,$(ECO_VIEW_LEVELS),$(ECO_VIEW_DIR)/$(p).lef $(BUILD_DIR)/views/$(p).lef)
	@for p in $(ECO_VIEW_LEVELS); do \
	  if ! cmp $(ECO_VIEW_DIR)/$$p.lef $(BUILD_DIR)/views/$$p.lef; then \
	    echo "inhassoro_sca_eco: the abstract of $$p differs from the base's"; exit 1; fi; \
	  echo "inhassoro_sca_eco: abstract of $$p equal to the base's"; \
	done
	@mkdir -p $(ECO_TOP_BUILD)/logs
	cp $(BUILD_DIR)/inhassoro_sca/scan_chains.txt $(ECO_TOP_BUILD)/
	cd $(PROJECT_DIR) && LEVEL=inhassoro_sca PROJECT_DIR=$(PROJECT_DIR) LEVEL_BUILD=$(ECO_TOP_BUILD) \
	  ECO_TOP_BASE=$(BUILD_DIR)/inhassoro_sca $(ECO_OPENROAD) $(FLOW_DIR)/scripts/eco_top.tcl \
	  > $(ECO_TOP_BUILD)/logs/15_eco_top.log 2>&1 || (tail -20 $(ECO_TOP_BUILD)/logs/15_eco_top.log; exit 1)
	@grep -E "^eco_top:" $(ECO_TOP_BUILD)/logs/15_eco_top.log

# Stream with the ECO partitions' GDS
ECO_TOP_GDS := $(foreach p,$(PARTITIONS),$(if $(filter $(p),$(ECO_VIEW_LEVELS)),$(BUILD_DIR)/$(p)_eco/final.gds,$(BUILD_DIR)/$(p)/final.gds))
$(ECO_TOP_BUILD)/final.gds: $(ECO_TOP_BUILD)/final.odb $(FLOW_DIR)/scripts/stream.sh $(ECO_TOP_GDS)
	STREAM_GDS="$(ECO_TOP_GDS)" $(FLOW_DIR)/scripts/stream.sh inhassoro_sca $(ECO_TOP_BUILD) $(STREAM_LEFS_inhassoro_sca) \
	  > $(ECO_TOP_BUILD)/logs/16_stream.log 2>&1 || (tail -20 $(ECO_TOP_BUILD)/logs/16_stream.log; exit 1)
	@grep -E "ERROR|stream: wrote" $(ECO_TOP_BUILD)/logs/16_stream.log

.PHONY: gds-inhassoro_sca_eco scan-shift-inhassoro_sca_eco signoff-inhassoro_sca_eco
gds-inhassoro_sca_eco: $(ECO_TOP_BUILD)/final.gds views-eco

# The script writes the top's partitions from final.odb beside it, so the
# ECO partitions are linked in under their levels' names
scan-shift-inhassoro_sca_eco: $(ECO_TOP_BUILD)/final.odb $(foreach target,$(ECO_TARGETS),$(BUILD_DIR)/$(target)/final.odb)
	mkdir -p $(ECO_TOP_BUILD)/shift
	ln -sfn $(ECO_TOP_BUILD) $(ECO_TOP_BUILD)/shift/inhassoro_sca
	$(foreach target,$(ECO_TARGETS),ln -sfn $(BUILD_DIR)/$(target) $(ECO_TOP_BUILD)/shift/$(target:_eco=);)
	BUILD_DIR=$(ECO_TOP_BUILD)/shift $(PYTHON) scripts/scan_shift.py --level inhassoro_sca --stage final --jobs 1

signoff-inhassoro_sca_eco: gds-inhassoro_sca_eco
	signoff run signoff/inhassoro_sca_eco.toml -j $(JOBS) --record
