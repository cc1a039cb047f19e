# LAYOUT
# Each stage reads the previous stage's database and writes NAME.odb, NAME.def
# and NAME.log in its level's folder. A stage reruns only when the content of
# one of its inputs changes: NAME.sum holds their checksums and is rewritten
# only then.
LAYOUT_DIR := $(BUILD)/layout
PARTITION := cem_partition
TOP := tektite_cem
PART_DIR := $(LAYOUT_DIR)/$(PARTITION)
TOP_DIR := $(LAYOUT_DIR)/$(TOP)
CORNERS := slow typ fast
IMAGE_WIDTH ?= 900

-include $(TECH_DIR)/tech.mk

CORNER_LIBS_slow = $(SLOW_LIB_FILES)
CORNER_LIBS_typ = $(TYP_LIB_FILES)
CORNER_LIBS_fast = $(FAST_LIB_FILES)
TECH_INPUTS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(TECH_DIR)/tracks.tcl $(TECH_DIR)/rc.tcl $(TECH_DIR)/dont_use.txt
PART_VIEWS = $(PART_DIR)/$(PARTITION).lef $(PART_DIR)/$(PARTITION)_slow.lib

# Files that every stage of level $(1) reads
STAGE_INPUTS = flow/load.tcl flow/settings/$(1).tcl $(TECH_INPUTS) $(if $(filter $(TOP),$(1)),$(PART_VIEWS))

# Environment of the router for level $(1)
layout_env = DESIGN=$(1) LAYOUT_DIR=$(LAYOUT_DIR)/$(1) SETTINGS=flow/settings/$(1).tcl \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	MACRO_LEFS="$(MACRO_LEFS) $(if $(filter $(TOP),$(1)),$(PART_DIR)/$(PARTITION).lef)" \
	LIB_FILES="$(SLOW_LIB_FILES) $(if $(filter $(TOP),$(1)),$(PART_DIR)/$(PARTITION)_slow.lib)" \
	TRACKS_TCL=$(TECH_DIR)/tracks.tcl RC_TCL=$(TECH_DIR)/rc.tcl DONT_USE_FILE=$(TECH_DIR)/dont_use.txt \
	THREADS=$(THREADS) NETLIST=$(BUILD)/synth/$(1)/synth.v SDC=constraints/$(1).func.sdc

# Runs script $(2) of level $(1) from stage $(3), logging to $(4), with the
# further settings $(5)
run_layout = $(call layout_env,$(1)) $(if $(3),FROM_STAGE=$(3)) $(5) \
	$(PNR_RUN) $(4) $(2) > /dev/null \
	|| (tail -n 20 $(4); exit 1)

define checksum
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# Stage $(2) of level $(1): script $(4) on stage $(3), with further inputs $(5)
define layout_stage
$(LAYOUT_DIR)/$(1)/$(2).sum: $(4) $(call STAGE_INPUTS,$(1)) $(5) $(if $(3),$(LAYOUT_DIR)/$(1)/$(3).def) FORCE
	$$(checksum)

$(LAYOUT_DIR)/$(1)/$(2).def: $(LAYOUT_DIR)/$(1)/$(2).sum
	$$(call run_layout,$(1),$(4),$(3),$(LAYOUT_DIR)/$(1)/$(2).log)

.PHONY: $(1)-$(2)
$(1)-$(2): $(LAYOUT_DIR)/$(1)/$(2).def
endef

# Both levels: floorplan, scan swap, grid, global placement, stitching, and
# repair with detailed placement
define layout_level
$(call layout_stage,$(1),1_floorplan,,flow/$(2)_floorplan.tcl,$(BUILD)/synth/$(1)/synth.v)
$(call layout_stage,$(1),2_scan_swap,1_floorplan,flow/scan_swap.tcl)
$(call layout_stage,$(1),3_pdn,2_scan_swap,flow/$(2)_pdn.tcl)
$(call layout_stage,$(1),4_gpl,3_pdn,flow/global_place.tcl,constraints/$(1).func.sdc $(SLOW_LIB_FILES))
$(call layout_stage,$(1),5_stitch,4_gpl,flow/scan_stitch.tcl)
$(call layout_stage,$(1),6_place,5_stitch,flow/place.tcl,constraints/$(1).func.sdc $(SLOW_LIB_FILES))
endef
$(eval $(call layout_level,$(PARTITION),partition))
$(eval $(call layout_level,$(TOP),top))

# PARTITION VIEWS
# The top is placed with the placed partition's LEF and Liberty, each corner
# written in a session of its own.
$(PART_DIR)/abstract_lef.sum: flow/abstract.tcl $(call STAGE_INPUTS,$(PARTITION)) $(PART_DIR)/6_place.def FORCE
	$(checksum)

$(PART_DIR)/$(PARTITION).lef: $(PART_DIR)/abstract_lef.sum
	$(call run_layout,$(PARTITION),flow/abstract.tcl,6_place,$(PART_DIR)/abstract_lef.log)

$(PART_DIR)/abstract_%.sum: flow/abstract.tcl $(call STAGE_INPUTS,$(PARTITION)) $(PART_DIR)/6_place.def constraints/$(PARTITION).func.sdc FORCE
	$(checksum)

$(PART_DIR)/$(PARTITION)_%.lib: $(PART_DIR)/abstract_%.sum
	$(call run_layout,$(PARTITION),flow/abstract.tcl,6_place,$(PART_DIR)/abstract_$*.log,LIB_FILES="$(CORNER_LIBS_$*)" CORNER=$*)

.SECONDARY: $(foreach corner,$(CORNERS),$(PART_DIR)/abstract_$(corner).sum)

# GLOBAL ROUTE TRIAL
# A global route of the placed design, for its overflow, which is not saved.
define route_trial
.PHONY: route-trial-$(1)
route-trial-$(1): $(LAYOUT_DIR)/$(1)/6_place.def flow/route_trial.tcl
	$$(call run_layout,$(1),flow/route_trial.tcl,6_place,$(LAYOUT_DIR)/$(1)/route_trial.log)
endef
$(eval $(call route_trial,$(PARTITION)))
$(eval $(call route_trial,$(TOP)))

# PICTURES
# OpenROAD's viewer draws them from the placed DEF.
runs/%_place.png: $(LAYOUT_DIR)/%/6_place.def flow/image.tcl
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	MACRO_LEFS="$(MACRO_LEFS) $(if $(filter $(TOP),$*),$(PART_DIR)/$(PARTITION).lef)" \
	IMAGE_DEF=$< IMAGE_PREFIX=runs/$* IMAGE_WIDTH=$(IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/image.tcl > $(LAYOUT_DIR)/$*/image.log

# TARGETS
.PHONY: place-partition abstract-partition place-top layout-images check-floorplan ci-place-partition
place-partition: $(PART_DIR)/6_place.def
abstract-partition: $(PART_VIEWS) $(foreach corner,typ fast,$(PART_DIR)/$(PARTITION)_$(corner).lib)
place-top: $(TOP_DIR)/6_place.def
layout-images: runs/$(PARTITION)_place.png runs/$(TOP)_place.png

CHECK_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(PART_DIR)/$(PARTITION).lef

check-floorplan: $(PART_DIR)/6_place.def $(TOP_DIR)/6_place.def
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --lef $(CHECK_LEFS)

# The CI flow: the partition through stitching after global placement, then
# the checks of constraints, macros, supplies and placement on that database,
# and the floorplan and scan checks.
ci-place-partition: $(PART_DIR)/5_stitch.def
	$(call run_layout,$(PARTITION),flow/ci_checks.tcl,5_stitch,$(PART_DIR)/ci_checks.log)
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --levels $(PARTITION) --stage 5_stitch \
		--lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

.PHONY: FORCE
FORCE:
