# PROJECT CHECKS
CHECKS_DIR := $(BUILD)/checks
RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Levels, technology and the router for the scripts that load a layout
CHECK_FLOW_ARGS = --build $(BUILD) --tech-mk $(TECH_DIR)/tech.mk --rc $(call RC_FILE,{level}) \
	--router "$(PNR_RUN)" --threads $(THREADS) \
	--partition-lef $(PART_DIR)/$(PARTITION).lef --partition-lib $(PART_DIR)/$(PARTITION)_{corner}.lib

.PHONY: scan-shift reset-xcheck flat-timing flow-margins flow-correlation skew-insertion ir-split liberty-compare \
	chip-constraints reset-paths

# Every chain of both levels, on netlists written from the latest database
scan-shift:
	mkdir -p $(CHECKS_DIR)/scan_shift
	printf '%s\n' +define+FUNCTIONAL $(BENCH_MODELS) -v $(BENCH_CELLS) > $(CHECKS_DIR)/scan_shift/models.f
	$(PYTHON) scripts/scan_shift.py $(CHECK_FLOW_ARGS) --simulator "$(call SIM_NETLIST_RUN,scan_shift_tb)" \
		--models $(CHECKS_DIR)/scan_shift/models.f --out $(CHECKS_DIR)/scan_shift

# Control outputs of the top's RTL after its resets, from unknown state
reset-xcheck:
	mkdir -p $(CHECKS_DIR)/reset_xcheck
	printf '%s\n' +define+FUNCTIONAL $(BENCH_MODELS) -v $(BENCH_CELLS) $(RTL_FILES) tb/xcheck/reset_xcheck_tb.sv \
		> $(CHECKS_DIR)/reset_xcheck/files.f
	$(PYTHON) scripts/reset_xcheck.py --simulator "$(call SIM_RUN,reset_xcheck_tb)" --files $(CHECKS_DIR)/reset_xcheck/files.f \
		--out $(CHECKS_DIR)/reset_xcheck

# Setup at the slow corner and hold at the fast one, in both modes, across
# the hierarchy
flat-timing:
	$(PYTHON) scripts/flat_timing.py $(CHECK_FLOW_ARGS) --out $(CHECKS_DIR)/flat_timing

# What each mode times and excepts from the reset ports, across the
# hierarchy: in func only the synchronizers, in shift every clear with no
# exception
reset-paths:
	$(PYTHON) scripts/reset_paths.py $(CHECK_FLOW_ARGS) --out $(CHECKS_DIR)/reset_paths

flow-margins:
	$(PYTHON) scripts/flow_margins.py --build $(BUILD) --table runs/flow_margins.rst

flow-correlation:
	$(PYTHON) scripts/flow_correlation.py $(CHECK_FLOW_ARGS) --rcx-rules $(RCX_RULES) \
		--out $(CHECKS_DIR)/flow_correlation

skew-insertion:
	$(PYTHON) scripts/skew_insertion.py $(CHECK_FLOW_ARGS) --out $(CHECKS_DIR)/skew_insertion \
		--table runs/clock_trees.rst

# The drops of the partition's and the top's sign-off runs, each of
# which must have read the layout that stands now
ir-split:
	$(PYTHON) scripts/ir_split.py --signoff $(BUILD)/signoff \
		--layout $(PARTITION)=$(PART_DIR)/final.def --layout $(TOP)=$(TOP_DIR)/final.def

# Each level's Liberty models against flat timing of that level, port by
# port, on the sign-off's netlists and extraction and on the views' own. Any
# arc on which a model is optimistic fails.
liberty-compare:
	$(PYTHON) scripts/liberty_compare.py $(CHECK_FLOW_ARGS) --out $(CHECKS_DIR)/liberty_compare

# The chip's lines for what the top's model can't carry, the forwarded clock's
# division and the reset ports' bound, in both modes, tried on a wrapper of
# the slow model
chip-constraints:
	$(PYTHON) scripts/chip_constraints.py $(CHECK_FLOW_ARGS) --out $(CHECKS_DIR)/chip_constraints

# The top's hand-off views against release 1.3's, of which the outline, the
# pins and the port arcs at each corner are kept in views/release-1.3: the
# outline and the pins' names, directions, uses and shapes must be the same,
# and so must each port's timing groups, related pins, senses and table
# indexes. The tables' values and the pins' antenna figures are compared
# and reported, and may move.
RELEASE_VIEWS := views/release-1.3

.PHONY: views-compare
views-compare: $(addprefix $(HANDOFF_DIR)/$(TOP)/,$(TOP).lef $(foreach corner,$(CORNERS),$(TOP)_$(corner).lib)) \
    scripts/compare_views.py
	$(PYTHON) scripts/compare_views.py compare --top $(TOP) --reference $(RELEASE_VIEWS) \
		--views $(HANDOFF_DIR)/$(TOP) --corners $(CORNERS)

# KIT RULES LEFT OUT OF SIGN-OFF
# The kit's extra DRC rules and its density rules, on the partition and the
# top, each run in a folder of its own. The top's run takes the partition as
# a black box, so it needs the partition's passing sign-off run under
# build/signoff.
DRC_DIR := $(BUILD)/drc
DRC_CORES ?= 4

.PHONY: drc-extra drc-density
drc-extra drc-density: drc-%:
	status=0; \
	for level in $(PARTITION) $(TOP); do \
		$(SIGNOFF) run signoff/$$level.drc-$*.toml --only drc -j $(DRC_CORES) --out $(DRC_DIR)/$$level.$* || status=1; \
	done; \
	exit $$status

# The kit's antenna rules with a diode counted only on the layers that reach
# it, on the filled GDS of the partition and of the top (about 15
# minutes, one core each)
ANTENNA_DIR := $(BUILD)/antenna

.PHONY: antenna-strict
antenna-strict: $(PART_DIR)/final.gds $(TOP_DIR)/final.gds
	status=0; \
	for level in $(PARTITION):$(PART_DIR) $(TOP):$(TOP_DIR); do \
		$(PYTHON) scripts/antenna_strict.py --gds $${level#*:}/final.gds --top $${level%%:*} \
			--out $(ANTENNA_DIR)/$${level%%:*} || status=1; \
	done; \
	exit $$status

# PARTITION
# Release 1.4 leaves the partition as it was, so its hand-off set must equal
# release 1.2's, GDS dates aside.
.PHONY: partition-unchanged
partition-unchanged: $(addprefix $(HANDOFF_DIR)/$(PARTITION)/,$(call handoff_names,$(PARTITION))) scripts/release_digest.py
	$(PYTHON) scripts/release_digest.py check --manifest views/partition_release_1.2.sha1 --folder $(HANDOFF_DIR)/$(PARTITION)

# POWER AND AREA
# Each level's power by unit and by group, and its cells by role and cause,
# from the sign-off's power table and the routed DEF; it needs the sign-off
# runs under build/signoff.
POWER_AREA_DIR := $(CHECKS_DIR)/power_area

.PHONY: power-area
power-area: scripts/power_area.py
	$(PYTHON) scripts/power_area.py --level $(PARTITION) --def $(PART_DIR)/final.def --lef $(SC_LEF) \
		--power $(SIGNOFF_DIR)/$(PARTITION)/power/instances.tsv --report $(SIGNOFF_DIR)/$(PARTITION)/report.json \
		--out $(POWER_AREA_DIR)/$(PARTITION).txt
	$(PYTHON) scripts/power_area.py --level $(TOP) --def $(TOP_DIR)/final.def --lef $(SC_LEF) \
		--power $(SIGNOFF_DIR)/$(TOP)/power/instances.tsv --report $(SIGNOFF_DIR)/$(TOP)/report.json \
		--block-report $(PARTITION)=$(SIGNOFF_DIR)/$(PARTITION)/report.json --out $(POWER_AREA_DIR)/$(TOP).txt
