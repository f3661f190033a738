# Hand-off views of every level

# Revision and its inputs
# The base revision reads build/LEVEL and the sign-off run of LEVEL. An ECO
# revision reads build/LEVEL_REVISION, the sign-off run under that name and
# its configuration signoff/LEVEL_REVISION.toml.
HANDOFF_REVISION ?= base
HANDOFF_DIR = $(BUILD_DIR)/handoff/$(HANDOFF_REVISION)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss ff tt
HANDOFF_MODES := func shift
HANDOFF_OPENROAD = openroad -no_init -threads 1 -exit
SPEF_CORNER_TT ?= TT

handoff_name = $(if $(filter base,$(HANDOFF_REVISION)),$(1),$(1)_$(HANDOFF_REVISION))
upper_corner = $(SPEF_CORNER_$(call upper_name,$(1)))
upper_name = $(if $(filter ss,$(1)),SS,$(if $(filter ff,$(1)),FF,TT))

$(foreach level,$(LEVELS),$(eval HANDOFF_SOURCE_$(level) ?= $(BUILD_DIR)/$(call handoff_name,$(level))))
$(foreach level,$(LEVELS),$(eval HANDOFF_SIGNOFF_$(level) ?= $(abspath $(SIGNOFF_DIR))/$(call handoff_name,$(level))))
$(foreach level,$(LEVELS),$(eval HANDOFF_CONFIG_$(level) ?= $(PROJECT_DIR)/signoff/$(call handoff_name,$(level)).toml))
# A partition's views read the flow's extraction: the route's in the base,
# the ECO stage's in an ECO revision
$(foreach p,$(PARTITIONS),$(eval HANDOFF_VIEW_SPEF_$(p) ?= $(if $(filter base,$(HANDOFF_REVISION)),$(HANDOFF_SOURCE_$(p))/14_route.spef,$(or $(ECO_ROUTED_$(p)_$(HANDOFF_REVISION)),$(HANDOFF_SOURCE_$(p)))/14_eco.spef)))

# The sign-off run's extraction of one corner, as flat timing reads it
handoff_spef = $(HANDOFF_SIGNOFF_$(1))/parasitics/$(call upper_corner,$(2)).spef

# Inputs that each level needs
define handoff_inputs
HANDOFF_INPUTS_$(1) := $(HANDOFF_SOURCE_$(1))/final.odb $(HANDOFF_SOURCE_$(1))/final.gds \
  $(foreach c,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(c))) \
  $(HANDOFF_SIGNOFF_$(1))/power/instances.tsv $(HANDOFF_CONFIG_$(1)) \
  $(if $(filter $(1),$(PARTITIONS)),$(HANDOFF_VIEW_SPEF_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_inputs,$(level))))

# Session environment of one level
handoff_env = cd $(PROJECT_DIR) && LEVEL=$(1) PROJECT_DIR=$(PROJECT_DIR) LEVEL_BUILD=$(HANDOFF_SOURCE_$(1)) \
  ABSTRACT_DIR=$(HANDOFF_WORK)/views HANDOFF_OUTPUT=$(HANDOFF_DIR)/$(1)

# Run one session, keeping its log
# $(1) level, $(2) log name, $(3) script, $(4) more environment
define handoff_session
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_DIR)/$(1)
	@echo "handoff $(HANDOFF_REVISION): $(1) $(2)"
	$(call handoff_env,$(1)) $(4) \
	  $(HANDOFF_OPENROAD) $(3) > $(HANDOFF_WORK)/logs/$(1)_$(2).log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/logs/$(1)_$(2).log; exit 1)
endef

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/files.txt)
	@cat $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/timing/summary.txt)
	@cat $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/ir/summary.txt)
	@echo "handoff $(HANDOFF_REVISION): wrote $(HANDOFF_DIR)"

define handoff_level_rules
# Check the inputs and sum their content
# A missing input stops the target, since no database is rebuilt from here.
$(HANDOFF_WORK)/$(1).inputs: FORCE
	@for input in $(HANDOFF_INPUTS_$(1)); do \
	  if [ ! -s $$$$input ]; then echo "handoff $(HANDOFF_REVISION): missing input $$$$input"; exit 1; fi; \
	done
	$$(call content_sum,$(HANDOFF_INPUTS_$(1)),revision=$(HANDOFF_REVISION))

# Copy the layout and the extraction
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1).inputs
	@mkdir -p $$(dir $$@)
	cp $(HANDOFF_SOURCE_$(1))/final.gds $$@

$(foreach c,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(c).spef: $(HANDOFF_WORK)/$(1).inputs
	@mkdir -p $$(dir $$@)
	cp $(call handoff_spef,$(1),$(c)) $$@
)

# Write the netlists
$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1).inputs $(FLOW_DIR)/scripts/handoff_netlist.tcl
	$(call handoff_session,$(1),netlist,$(FLOW_DIR)/scripts/handoff_netlist.tcl)
$(HANDOFF_DIR)/$(1)/$(1).pg.v: $(HANDOFF_DIR)/$(1)/$(1).v

# Time each mode at each corner, one session each
# The slow session of a mode also writes that mode's SDC.
$(foreach m,$(HANDOFF_MODES),$(foreach c,ss ff,
$(HANDOFF_DIR)/$(1)/timing/$(m)_$(c).txt: $(HANDOFF_WORK)/$(1).inputs $(FLOW_DIR)/scripts/handoff_timing.tcl \
  $(PROJECT_DIR)/constraints/$(1).$(m).sdc $(call sdc_inputs,$(1)) $(HANDOFF_VIEWS_$(1)_$(c))
	$(call handoff_session,$(1),timing_$(m)_$(c),$(FLOW_DIR)/scripts/handoff_timing.tcl,\
	  HANDOFF_MODE=$(m) HANDOFF_CORNER=$(c) HANDOFF_SPEF=$(call handoff_spef,$(1),$(c)))
	@cat $$@
))
$(foreach m,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/$(1).$(m).sdc: $(HANDOFF_DIR)/$(1)/timing/$(m)_ss.txt
)

$(HANDOFF_DIR)/$(1)/timing/summary.txt: $(foreach m,$(HANDOFF_MODES),$(foreach c,ss ff,$(HANDOFF_DIR)/$(1)/timing/$(m)_$(c).txt))
	cat $$^ > $$@

# Analyse the static drop of each rail at the typical corner
$(foreach rail,VDD VSS,
$(HANDOFF_DIR)/$(1)/ir/$(rail).txt: $(HANDOFF_WORK)/$(1).inputs $(FLOW_DIR)/scripts/handoff_ir.tcl $(HANDOFF_BLOCK_POWER_$(1)) $(HANDOFF_VIEWS_$(1)_tt)
	$(call handoff_session,$(1),ir_$(rail),$(FLOW_DIR)/scripts/handoff_ir.tcl,\
	  HANDOFF_RAIL=$(rail) HANDOFF_POWER=$(HANDOFF_SIGNOFF_$(1))/power/instances.tsv \
	  HANDOFF_CONFIG=$(HANDOFF_CONFIG_$(1)) HANDOFF_BLOCKS="$(HANDOFF_BLOCKS_$(1))")
	@cat $$@
)

$(HANDOFF_DIR)/$(1)/ir/summary.txt: $(HANDOFF_DIR)/$(1)/ir/VDD.txt $(HANDOFF_DIR)/$(1)/ir/VSS.txt
	cat $$^ > $$@

# List the delivered files with their sizes and sums
$(HANDOFF_DIR)/$(1)/files.txt: $(HANDOFF_DELIVERED_$(1))
	cd $(HANDOFF_DIR)/$(1) && find . -type f ! -name files.txt -printf '%P\n' | sort \
	  | while read -r name; do echo "$$$$(stat -c %s $$$$name) $$$$(sha256sum $$$$name | cut -c1-16) $$$$name"; done \
	  > $(HANDOFF_WORK)/$(1).files
	mv $(HANDOFF_WORK)/$(1).files $$@
	@echo "handoff $(HANDOFF_REVISION): $(1), $$$$(wc -l < $$@) files"
endef

# Views of the partitions, one corner a session, by the script of make views
define handoff_partition_rules
$(foreach c,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(c).lib: $(HANDOFF_WORK)/$(1).inputs $(FLOW_DIR)/scripts/views.tcl $(call sdc_inputs,$(1))
	$(call handoff_session,$(1),view_$(c),$(FLOW_DIR)/scripts/views.tcl,VIEW_DIR=$(HANDOFF_DIR)/$(1) VIEW_CORNER=$(c) VIEW_SPEF=$(HANDOFF_VIEW_SPEF_$(1)))
	@grep -E "^views:" $(HANDOFF_WORK)/logs/$(1)_view_$(c).log

$(HANDOFF_WORK)/views/$(1)_$(c).lib: $(HANDOFF_DIR)/$(1)/$(1)_$(c).lib
	@mkdir -p $$(dir $$@)
	ln -sf $$< $$@
)
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/$(1)_ss.lib
endef

# View and abstract of the top, one corner a session
define handoff_top_rules
$(foreach c,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(c).lib: $(HANDOFF_WORK)/$(1).inputs $(FLOW_DIR)/scripts/top_view.tcl $(call sdc_inputs,$(1)) $(HANDOFF_VIEWS_$(1)_$(c))
	$(call handoff_session,$(1),view_$(c),$(FLOW_DIR)/scripts/top_view.tcl,\
	  VIEW_DIR=$(HANDOFF_DIR)/$(1) VIEW_CORNER=$(c) VIEW_SPEF=$(call handoff_spef,$(1),$(c)))
)
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/$(1)_ss.lib
endef

# The top reads its partitions' views and their power
$(foreach c,$(HANDOFF_CORNERS),$(eval HANDOFF_VIEWS_inhassoro_sca_$(c) := $(foreach p,$(PARTITIONS),$(HANDOFF_WORK)/views/$(p)_$(c).lib)))
HANDOFF_BLOCK_POWER_inhassoro_sca := $(foreach p,$(PARTITIONS),$(HANDOFF_DIR)/$(p)/ir/VDD.txt)
HANDOFF_BLOCKS_inhassoro_sca := $(foreach p,$(PARTITIONS),$(p)=$(HANDOFF_DIR)/$(p)/ir/VDD.txt)

# Everything delivered for one level
define handoff_delivered
HANDOFF_DELIVERED_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef $(1).v $(1).pg.v \
  $(foreach c,$(HANDOFF_CORNERS),$(1)_$(c).lib $(1)_$(c).spef) $(foreach m,$(HANDOFF_MODES),$(1).$(m).sdc) \
  timing/summary.txt ir/summary.txt)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_delivered,$(level))))

$(foreach p,$(PARTITIONS),$(eval $(call handoff_partition_rules,$(p))))
$(eval $(call handoff_top_rules,inhassoro_sca))
$(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(level))))
