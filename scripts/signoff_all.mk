# Sign-off of both revisions, one target for each step
# scripts/signoff_all.sh runs this file with make -k, so that steps that do
# not need each other run side by side and a failed step stops only the steps
# that need it. Each step writes its log to LOG/NAME.log and, when it passes,
# LOG/NAME.pass; the wrapper removes both before a run and prints the summary.

SHELL := /bin/bash
LOG ?= build/release
# Threads of each sign-off run: the partitions' runs go side by side
PARTITION_JOBS ?= 4
TOP_JOBS ?= 8
ECO_PARTITIONS ?=
ECO_TOP ?=
# A sub-make gets no job server of this one: each flow step pins its threads
SUBMAKE := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory

# Run one step: $(1) name, $(2) command
define step
	@mkdir -p $(LOG)
	@echo "signoff-all: $(1): $(2)"
	@start=$$SECONDS; if ( $(2) ) > $(LOG)/$(1).log 2>&1; then \
	  echo "signoff-all: $(1) pass after $$((SECONDS - start)) s"; touch $(LOG)/$(1).pass; \
	else \
	  echo "signoff-all: $(1) fail after $$((SECONDS - start)) s (log $(LOG)/$(1).log)"; \
	  grep -E "^SIGNOFF |^measure: .*MISS|FAIL|Error" $(LOG)/$(1).log | tail -n 5 | sed "s/^/signoff-all:   /"; \
	  exit 1; \
	fi
endef

# A sign-off run passes only on SIGNOFF PASS
# An OPEN run (only pending items failed) leaves LOG/NAME.open, so that the
# summary lists it as open while the steps that read its outputs, such as
# flat timing, still run. Any other verdict fails the step.
signoff_pass = signoff run $(1) -j $(2) --out $(3) --record && \
  python3 -c 'import json, sys, pathlib; verdict = json.load(open(sys.argv[1]))["verdict"]; \
    verdict == "OPEN" and pathlib.Path(sys.argv[2]).touch(); sys.exit(verdict not in ("PASS", "OPEN"))' \
  $(3)/report.json $(LOG)/$(4).open

pass = $(LOG)/$(1).pass

BASE_STEPS := base-partitions base-views base-top \
  signoff-sca_hash_lane signoff-sca_stats signoff-inhassoro_sca \
  flat-timing cell-report scan-shift four-state \
  floorplan-sca_hash_lane floorplan-sca_stats floorplan-inhassoro_sca
ECO_STEPS := $(foreach t,$(ECO_PARTITIONS) $(ECO_TOP),eco-$(t) signoff-$(t) scan-shift-$(t)) \
  $(if $(ECO_TOP),flat-timing-eco cell-report-eco four-state-eco)

.PHONY: all
all: $(foreach s,$(BASE_STEPS) $(ECO_STEPS),$(call pass,$(s)))

# Base revision: layouts
$(call pass,base-partitions):
	$(call step,base-partitions,$(SUBMAKE) -j 2 gds-sca_hash_lane gds-sca_stats)
$(call pass,base-views): $(call pass,base-partitions)
	$(call step,base-views,$(SUBMAKE) views)
$(call pass,base-top): $(call pass,base-views)
	$(call step,base-top,$(SUBMAKE) gds-inhassoro_sca)

# Base revision: sign-off, the partitions before the top
$(call pass,signoff-sca_hash_lane): $(call pass,base-partitions)
	$(call step,signoff-sca_hash_lane,$(call signoff_pass,signoff/sca_hash_lane.toml,$(PARTITION_JOBS),build/signoff/sca_hash_lane,signoff-sca_hash_lane))
$(call pass,signoff-sca_stats): $(call pass,base-partitions)
	$(call step,signoff-sca_stats,$(call signoff_pass,signoff/sca_stats.toml,$(PARTITION_JOBS),build/signoff/sca_stats,signoff-sca_stats))
$(call pass,signoff-inhassoro_sca): $(call pass,base-top) $(call pass,signoff-sca_hash_lane) $(call pass,signoff-sca_stats)
	$(call step,signoff-inhassoro_sca,$(call signoff_pass,signoff/inhassoro_sca.toml,$(TOP_JOBS),build/signoff/inhassoro_sca,signoff-inhassoro_sca))

# Base revision: the project's own measurements
# Flat timing reads the netlists and extractions that the sign-off runs write.
$(call pass,flat-timing): $(call pass,signoff-inhassoro_sca)
	$(call step,flat-timing,$(SUBMAKE) flat-timing clock-tree MEASURE_FAIL_ON_MISS=1)
$(call pass,cell-report): $(call pass,base-top)
	$(call step,cell-report,$(SUBMAKE) cell-report MEASURE_FAIL_ON_MISS=1)
$(call pass,scan-shift): $(call pass,base-top)
	$(call step,scan-shift,$(SUBMAKE) scan-shift-final)
$(call pass,four-state):
	$(call step,four-state,$(SUBMAKE) four-state)
$(call pass,floorplan-sca_hash_lane): $(call pass,base-partitions)
	$(call step,floorplan-sca_hash_lane,$(SUBMAKE) check-floorplan-sca_hash_lane)
$(call pass,floorplan-sca_stats): $(call pass,base-partitions)
	$(call step,floorplan-sca_stats,$(SUBMAKE) check-floorplan-sca_stats)
$(call pass,floorplan-inhassoro_sca): $(call pass,base-top)
	$(call step,floorplan-inhassoro_sca,$(SUBMAKE) check-floorplan-inhassoro_sca)

# ECO revision: each changed partition on its base's routed database
define eco_partition
$(call pass,eco-$(1)): $(call pass,base-partitions)
	$$(call step,eco-$(1),$(SUBMAKE) gds-$(1))
$(call pass,signoff-$(1)): $(call pass,eco-$(1))
	$$(call step,signoff-$(1),$$(call signoff_pass,signoff/$(1).toml,$(PARTITION_JOBS),build/signoff/$(1),signoff-$(1)))
$(call pass,scan-shift-$(1)): $(call pass,eco-$(1))
	$$(call step,scan-shift-$(1),$(SUBMAKE) scan-shift-$(1))
endef
$(foreach t,$(ECO_PARTITIONS),$(eval $(call eco_partition,$(t))))

# ECO revision: the top on the base top's routed database and the ECO partitions
define eco_top
$(call pass,eco-$(1)): $(call pass,base-top) $(foreach p,$(ECO_PARTITIONS),$(call pass,eco-$(p)))
	$$(call step,eco-$(1),$(SUBMAKE) gds-$(1))
$(call pass,signoff-$(1)): $(call pass,eco-$(1)) $(foreach p,$(ECO_PARTITIONS),$(call pass,signoff-$(p)))
	$$(call step,signoff-$(1),$$(call signoff_pass,signoff/$(1).toml,$(TOP_JOBS),build/signoff/$(1),signoff-$(1)))
$(call pass,scan-shift-$(1)): $(call pass,eco-$(1))
	$$(call step,scan-shift-$(1),$(SUBMAKE) scan-shift-$(1))
$(call pass,flat-timing-eco): $(call pass,signoff-$(1))
	$$(call step,flat-timing-eco,$(SUBMAKE) flat-timing clock-tree MEASURE_REVISION=eco MEASURE_FAIL_ON_MISS=1)
$(call pass,four-state-eco):
	$$(call step,four-state-eco,$(SUBMAKE) four-state-eco)
$(call pass,cell-report-eco): $(call pass,eco-$(1))
	$$(call step,cell-report-eco,$(SUBMAKE) cell-report MEASURE_REVISION=eco MEASURE_FAIL_ON_MISS=1)
endef
$(foreach t,$(ECO_TOP),$(eval $(call eco_top,$(t))))

# The steps in the order of the summary
.PHONY: steps
steps:
	@echo $(BASE_STEPS) $(ECO_STEPS)
