SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build

include tools/tools.mk

.PHONY: all cases model-test bench
all: bench

# REFERENCE MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) -m pytest -q model

include tb/bench.mk
include flow/synth.mk
include flow/layout.mk
include flow/checks.mk

# CONTINUOUS INTEGRATION
# The function checks at both levels, the drive slot, synchronizer and
# crossing load-condition runs and the first-reset and reset-alone runs from
# inside the design, the random FIFO reset chains, the
# partition through placement with its checks and equivalence, the top
# placed on the partition's abstract, the floorplan check, and the early
# sign-off of both placed levels.
SIGNOFF ?= signoff
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-function ci-flow ci-early
ci: model-test ci-function drive-slot reset-sync reset-enables reset-first reset-alone fifo-chains ci-flow ci-early

ci-function:
	$(SIGNOFF) run signoff/tektite_cem.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/tektite_cem
	$(SIGNOFF) run signoff/cem_partition.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/cem_partition

ci-flow: ci-place-partition equiv-placed-partition place-partition abstract-partition place-top check-floorplan

ci-early: ci-flow
	$(SIGNOFF) run signoff/cem_partition.toml --early $(BUILD)/layout/cem_partition/6_place.def --out $(CI_DIR)/early_cem_partition
	$(SIGNOFF) run signoff/tektite_cem.toml --early $(BUILD)/layout/tektite_cem/6_place.def --out $(CI_DIR)/early_tektite_cem

# SIGN-OFF
# Every level from the build to GDS, the hand-off views, the sign-off
# command on the partition and then the top, its release bars on both, and
# the project's own checks, with the first-reset runs on the RTL and on the
# hand-off netlists and the flush control's fault comparison. Every step
# runs, and the target fails if any of them failed.
SIGNOFF_DIR := $(BUILD)/signoff
RELEASE_DIR := $(BUILD)/signoff-release
PROJECT_CHECKS := scan-shift reset-xcheck reset-paths flat-timing flow-margins flow-correlation skew-insertion ir-split latency \
	check-floorplan liberty-compare chip-constraints equiv-routed-partition views-compare partition-unchanged \
	reset-first reset-alone reset-enables fifo-chains reset-first-gates flush-fault gating-equiv power-area

.PHONY: signoff
signoff: layout views
	status=0; \
	$(SIGNOFF) run signoff/cem_partition.toml --out $(SIGNOFF_DIR)/cem_partition || status=1; \
	$(SIGNOFF) run signoff/tektite_cem.toml --out $(SIGNOFF_DIR)/tektite_cem || status=1; \
	$(SIGNOFF) run signoff/cem_partition.toml --release --out $(RELEASE_DIR)/cem_partition || status=1; \
	$(SIGNOFF) run signoff/tektite_cem.toml --release --out $(RELEASE_DIR)/tektite_cem || status=1; \
	$(MAKE) -k $(PROJECT_CHECKS) || status=1; \
	exit $$status

# RELEASE TAGS
# vX.Y and flow-X.Y on each commit of the release table, in this clone only.
.PHONY: release-tags
release-tags:
	$(PYTHON) scripts/release_tags.py doc/releases.rst
