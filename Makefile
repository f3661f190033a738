# Inhassoro-SCA build

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
LEVELS := sca_hash_lane sca_stats inhassoro_sca

.PHONY: help cases check-cases bench mutants coverage early lint signoff

help:
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make check-cases    fail if tests/cases differs from the model's output"
	@echo "make bench          signoff lock, design and bench checks of the top"
	@echo "make mutants        signoff mutant checks of every level"
	@echo "make coverage       signoff line and branch coverage of every level"
	@echo "make early          signoff --early on every level"
	@echo "make model          Murphi models of the lane's table pipeline (outside CI)"
	@echo "make four-state     Icarus four-state reset check of the top"
	@echo "make scan-shift     shift simulation through every chain of every placed level"
	@echo "make synth-LEVEL, place-LEVEL, gpl-sca_hash_lane, check-floorplan-LEVEL"
	@echo "make cts-LEVEL, groute-LEVEL, route-LEVEL, finish-LEVEL, gds-LEVEL, views"
	@echo "make signoff-LEVEL  whole sign-off run of one level, recorded in runs/signoff.csv"
	@echo "make signoff        every level of both revisions from the sources, sign-off and own checks"
	@echo "make handoff        hand-off views of every level (HANDOFF_REVISION=base or eco)"

# Reference model and cases
cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

# Function checks
bench:
	signoff run signoff/inhassoro_sca.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants: $(addprefix mutants-,$(LEVELS))

mutants-%:
	signoff run signoff/$*.toml --only mutants -j $(JOBS) --out build/signoff/mutants-$*

coverage: $(addprefix coverage-,$(LEVELS))

coverage-%:
	signoff run signoff/$*.toml --only coverage -j $(JOBS) --out build/signoff/coverage-$*

# Whole sign-off runs, recorded in runs/signoff.csv
# A partition's run must come before the top's, whose levels check reads it.
.PHONY: signoff-sca_hash_lane signoff-sca_stats signoff-inhassoro_sca
signoff-sca_hash_lane: build/sca_hash_lane/final.gds
	signoff run signoff/sca_hash_lane.toml -j $(JOBS) --record

signoff-sca_stats: build/sca_stats/final.gds
	signoff run signoff/sca_stats.toml -j $(JOBS) --record

signoff-inhassoro_sca: build/inhassoro_sca/final.gds
	signoff run signoff/inhassoro_sca.toml -j $(JOBS) --record

# Both revisions from the sources to sign-off, with the project's own checks
# The ECO revision's levels are built on the base's routed databases. Steps
# that do not need each other run side by side (scripts/signoff_all.mk);
# ECO_PARTITIONS= ECO_TOP= runs the base revision alone.
ECO_PARTITIONS ?= sca_hash_lane_eco sca_stats_eco
ECO_TOP ?= inhassoro_sca_eco
signoff:
	ECO_PARTITIONS="$(ECO_PARTITIONS)" ECO_TOP="$(ECO_TOP)" bash scripts/signoff_all.sh

include flow/flow.mk
include flow/eco_flow.mk
include formal/formal.mk
include tests/checks.mk
include tests/measure.mk
include flow/handoff.mk
include eco/eco.mk

# Lane through global placement and chain stitching, as CI runs it
.PHONY: ci-lane-placement
ci-lane-placement: $(BUILD_DIR)/sca_hash_lane/9_stitch.odb

# Early sign-off: constraints and taps before routing
# The lane is judged on its stitched placement, the others on their netlists.
.PHONY: early early-sca_hash_lane early-sca_stats early-inhassoro_sca
early: early-sca_hash_lane early-sca_stats early-inhassoro_sca

early-sca_hash_lane: $(BUILD_DIR)/sca_hash_lane/9_stitch.odb
	signoff run signoff/sca_hash_lane.toml --early $< -j $(JOBS) --out build/signoff/early-sca_hash_lane

early-sca_stats: $(BUILD_DIR)/sca_stats/1_synth.v
	signoff run signoff/sca_stats.toml --early $< -j $(JOBS) --out build/signoff/early-sca_stats

early-inhassoro_sca: $(BUILD_DIR)/inhassoro_sca/1_synth.v
	signoff run signoff/inhassoro_sca.toml --early $< -j $(JOBS) --out build/signoff/early-inhassoro_sca
