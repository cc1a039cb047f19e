# LAYOUT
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
TECH_INPUTS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(TECH_DIR)/tracks.tcl $(TECH_DIR)/dont_use.txt
PART_VIEWS = $(PART_DIR)/$(PARTITION).lef $(PART_DIR)/$(PARTITION)_slow.lib

# The top is placed and routed against the routed partition's views, or with
# PARTITION_VIEWS=placed against those of the placed partition.
PARTITION_VIEWS ?= routed

# Routed stages: eight router threads, pinned so that runs repeat exactly.
ROUTE_THREADS := 8
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
SC_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS = $(subst /lef/,/gds/,$(MACRO_LEFS:.lef=.gds))

# Files that every stage of level $(1) reads
STAGE_INPUTS = flow/load.tcl flow/settings/$(1).tcl $(TECH_INPUTS) $(call RC_FILE,$(1)) $(if $(filter $(TOP),$(1)),$(PART_VIEWS))

# Environment of the router for level $(1)
layout_env = DESIGN=$(1) LAYOUT_DIR=$(LAYOUT_DIR)/$(1) SETTINGS=flow/settings/$(1).tcl \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	MACRO_LEFS="$(MACRO_LEFS) $(if $(filter $(TOP),$(1)),$(PART_DIR)/$(PARTITION).lef)" \
	LIB_FILES="$(SLOW_LIB_FILES) $(if $(filter $(TOP),$(1)),$(PART_DIR)/$(PARTITION)_slow.lib)" \
	TRACKS_TCL=$(TECH_DIR)/tracks.tcl RC_TCL=$(call RC_FILE,$(1)) DONT_USE_FILE=$(TECH_DIR)/dont_use.txt \
	THREADS=$(THREADS) NETLIST=$(BUILD)/synth/$(1)/synth.v SDC=constraints/$(1).func.sdc \
	SHIFT_SDC=constraints/$(1).shift.sdc CTS_HOOK=$(CTS_HOOK)

# Timing corners of the routed stages of level $(1)
route_env = CORNER_LIBS="slow {$(SLOW_LIB_FILES) $(if $(filter $(TOP),$(1)),$(PART_DIR)/$(PARTITION)_slow.lib)} \
	fast {$(FAST_LIB_FILES) $(if $(filter $(TOP),$(1)),$(PART_DIR)/$(PARTITION)_fast.lib)}" \
	HOLD_CELLS_FILE=$(TECH_DIR)/hold_cells.txt RCX_RULES=$(RCX_RULES)
ROUTE_INPUTS = flow/timing.tcl flow/settings/extraction.tcl $(TECH_DIR)/hold_cells.txt $(FAST_LIB_FILES) $(RCX_RULES) \
	constraints/$(1).shift.sdc \
	$(if $(filter $(TOP),$(1)),$(PART_DIR)/$(PARTITION)_fast.lib)

# Runs script $(2) of level $(1) from stage $(3), logging to $(4), with the
# further settings $(5)
run_layout = $(call layout_env,$(1)) $(if $(3),FROM_STAGE=$(3)) $(5) \
	$(PNR_RUN) $(4) $(2) > /dev/null \
	|| (tail -n 20 $(4); exit 1)

# A stage reruns only when the content of an input changes, because its
# NAME.sum of checksums is rewritten only then. Touching an input reruns nothing.
define checksum
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# Stage $(2) of level $(1): script $(4) on stage $(3), with further inputs $(5)
# and settings $(6)
define layout_stage
$(LAYOUT_DIR)/$(1)/$(2).sum: $(4) $(call STAGE_INPUTS,$(1)) $(5) $(if $(3),$(LAYOUT_DIR)/$(1)/$(3).def) FORCE
	$$(checksum)

$(LAYOUT_DIR)/$(1)/$(2).def: $(LAYOUT_DIR)/$(1)/$(2).sum
	$$(call run_layout,$(1),$(4),$(3),$(LAYOUT_DIR)/$(1)/$(2).log,$(6))

.PHONY: $(1)-$(2)
$(1)-$(2): $(LAYOUT_DIR)/$(1)/$(2).def
endef

# Both levels: floorplan, scan swap, grid, global placement, stitching, and
# repair with detailed placement
define layout_level
$(call layout_stage,$(1),1_floorplan,,flow/$(2)_floorplan.tcl,$(BUILD)/synth/$(1)/synth.v)
$(call layout_stage,$(1),2_scan_swap,1_floorplan,flow/scan_swap.tcl)
$(call layout_stage,$(1),3_pdn,2_scan_swap,flow/$(2)_pdn.tcl)
$(call layout_stage,$(1),4_gpl,$(if $(filter $(TOP),$(1)),3_ties,3_pdn),flow/global_place.tcl,constraints/$(1).func.sdc $(SLOW_LIB_FILES))
$(call layout_stage,$(1),5_stitch,4_gpl,flow/scan_stitch.tcl)
$(call layout_stage,$(1),6_place,5_stitch,flow/place.tcl,constraints/$(1).func.sdc $(SLOW_LIB_FILES))
endef
$(eval $(call layout_level,$(PARTITION),partition))
$(eval $(call layout_level,$(TOP),top))

# The top's constant nets are split into nets within the fan-out limit,
# each with a tie cell of its own, before global placement, which would
# otherwise buffer them. The partition's tie cells each drive one or two
# pins and need no such stage.
TIE_FANOUT := 8
$(eval $(call layout_stage,$(TOP),3_ties,3_pdn,flow/ties.tcl,,TIE_FANOUT=$(TIE_FANOUT)))

# ROUTING
# Both levels: clock tree with repair, global route with repair and antenna
# cells, detailed route, fill, and the ECO stage, which writes final.def.
define route_level
$(call layout_stage,$(1),7_cts,6_place,flow/cts.tcl,$(call ROUTE_INPUTS,$(1)) constraints/$(1).func.sdc $(CTS_HOOK),$(call route_env,$(1)))
$(call layout_stage,$(1),8_grt,7_cts,flow/global_route.tcl,$(call ROUTE_INPUTS,$(1)) constraints/$(1).func.sdc,$(call route_env,$(1)))
$(call layout_stage,$(1),9_drt,8_grt,flow/detail_route.tcl,$(call ROUTE_INPUTS,$(1)) constraints/$(1).func.sdc,$(call route_env,$(1)))
$(call layout_stage,$(1),10_fill,9_drt,flow/fill.tcl)
$(call layout_stage,$(1),final,10_fill,flow/eco.tcl,$(call ROUTE_INPUTS,$(1)) constraints/$(1).func.sdc,$(call route_env,$(1)))

$(foreach stage,7_cts 8_grt 9_drt 10_fill final,$(LAYOUT_DIR)/$(1)/$(stage).def): private THREADS = $(ROUTE_THREADS)

# The kit's layer map draws each pin on its metal too.
$(LAYOUT_DIR)/$(1)/merged.gds: $(LAYOUT_DIR)/$(1)/final.def flow/gds.py $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SC_GDS) $$(MACRO_GDS) \
		$(if $(filter $(TOP),$(1)),$(PART_DIR)/$(PARTITION).lef $(PART_DIR)/$(PARTITION).gds)
	$(PYTHON) flow/gds.py --def $$< --top $(1) --map $(LAYER_MAP) --out $$@ \
		--lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(if $(filter $(TOP),$(1)),$(PART_DIR)/$(PARTITION).lef) \
		--gds $(SC_GDS) $$(MACRO_GDS) $(if $(filter $(TOP),$(1)),$(PART_DIR)/$(PARTITION).gds) \
		> $(LAYOUT_DIR)/$(1)/gds.log || (tail -n 5 $(LAYOUT_DIR)/$(1)/gds.log; exit 1)

# Metal and Activ fill in the GDS alone, outside the macros and, at the top,
# outside the partitions, whose own fill comes with their GDS. The top's
# Metal4 fill keeps 0.45 um between shapes, as the other metals do: at the
# kit's 1.2 um the 800 um window over the empty monitor keep-out held 22.9%
# Metal4 against the kit's 25% (Run 027: Metal4 fill at the top).
$(LAYOUT_DIR)/$(1)/final.gds: $(LAYOUT_DIR)/$(1)/merged.gds $(LAYOUT_DIR)/$(1)/final.def flow/fill_gds.py
	$(PYTHON) flow/fill_gds.py --gds $$< --def $(LAYOUT_DIR)/$(1)/final.def --top $(1) --jobs $(THREADS) \
		--blocks $(notdir $(basename $(MACRO_LEFS))) $(if $(filter $(TOP),$(1)),$(PARTITION) --space Metal4=0.45) \
		--out $$@ > $(LAYOUT_DIR)/$(1)/fill_gds.log || (tail -n 5 $(LAYOUT_DIR)/$(1)/fill_gds.log; exit 1)
endef
$(eval $(call route_level,$(PARTITION)))
$(eval $(call route_level,$(TOP)))

# HAND-OFF VIEWS
# Each level hands off its LEF abstract, a Liberty model per corner, each
# written in a session of its own, its netlist, parasitics per corner and
# constraints. The partition's LEF and Liberty come from the routed
# partition, or with PARTITION_VIEWS=placed from the placed one. The top's
# come from its routed database and are timed against the partition's
# models of the same corner.
ifeq ($(PARTITION_VIEWS),placed)
PART_VIEW_STAGE := 6_place
PART_LIB_SCRIPT := flow/abstract.tcl
else
PART_VIEW_STAGE := final
PART_LIB_SCRIPT := flow/views.tcl
endif

# Settings of view $(2) of level $(1)
views_env = VIEW=$(2) VIEWS_DIR=$(LAYOUT_DIR)/$(1) RCX_RULES=$(RCX_RULES)

# Libraries of corner $(2) for level $(1)
view_libs = $(CORNER_LIBS_$(2)) $(if $(filter $(TOP),$(1)),$(PART_DIR)/$(PARTITION)_$(2).lib)

# Views of level $(1) from stage $(2), with the Liberty written by script $(3)
define level_views
$(LAYOUT_DIR)/$(1)/abstract_lef.sum: flow/views.tcl $(call STAGE_INPUTS,$(1)) $(LAYOUT_DIR)/$(1)/$(2).def FORCE
	$$(checksum)

$(LAYOUT_DIR)/$(1)/$(1).lef: $(LAYOUT_DIR)/$(1)/abstract_lef.sum
	$$(call run_layout,$(1),flow/views.tcl,$(2),$(LAYOUT_DIR)/$(1)/abstract_lef.log,$(call views_env,$(1),lef))

$(LAYOUT_DIR)/$(1)/abstract_%.sum: $(3) $(call STAGE_INPUTS,$(1)) $(LAYOUT_DIR)/$(1)/$(2).def constraints/$(1).func.sdc \
		$(if $(filter flow/views.tcl,$(3)),$(LAYOUT_DIR)/$(1)/$(1)_%.spef $(LAYOUT_DIR)/$(1)/signoff_extraction_%.spef \
			flow/liberty_merge.py) \
		$(if $(filter $(TOP),$(1)),$(PART_DIR)/$(PARTITION)_%.lib) FORCE
	$$(checksum)

ifeq ($(3),flow/views.tcl)
$(LAYOUT_DIR)/$(1)/$(1)_%.lib: $(LAYOUT_DIR)/$(1)/abstract_%.sum
	$$(call run_layout,$(1),$(3),$(2),$(LAYOUT_DIR)/$(1)/abstract_$$*.log,\
		LIB_FILES="$$(call view_libs,$(1),$$*)" CORNER=$$* LIB_SPEF=$(LAYOUT_DIR)/$(1)/$(1)_$$*.spef \
		LIB_OUT=$(LAYOUT_DIR)/$(1)/model_views_$$*.lib $(call views_env,$(1),lib))
	$$(call run_layout,$(1),$(3),$(2),$(LAYOUT_DIR)/$(1)/abstract_signoff_$$*.log,\
		LIB_FILES="$$(call view_libs,$(1),$$*)" CORNER=$$* LIB_SPEF=$(LAYOUT_DIR)/$(1)/signoff_extraction_$$*.spef \
		LIB_OUT=$(LAYOUT_DIR)/$(1)/model_signoff_$$*.lib $(call views_env,$(1),lib))
	$(PYTHON) flow/liberty_merge.py --views $(LAYOUT_DIR)/$(1)/model_views_$$*.lib \
		--signoff $(LAYOUT_DIR)/$(1)/model_signoff_$$*.lib --out $$@
else
$(LAYOUT_DIR)/$(1)/$(1)_%.lib: $(LAYOUT_DIR)/$(1)/abstract_%.sum
	$$(call run_layout,$(1),$(3),$(2),$(LAYOUT_DIR)/$(1)/abstract_$$*.log,\
		LIB_FILES="$$(call view_libs,$(1),$$*)" CORNER=$$* $(call views_env,$(1),lib))
endif

.SECONDARY: $(foreach corner,$(CORNERS),$(LAYOUT_DIR)/$(1)/abstract_$(corner).sum)

$(LAYOUT_DIR)/$(1)/$(1).v: $(LAYOUT_DIR)/$(1)/final.def flow/views.tcl
	$$(call run_layout,$(1),flow/views.tcl,final,$(LAYOUT_DIR)/$(1)/views_netlist.log,$(call views_env,$(1),netlist))

$(foreach corner,$(CORNERS),$(LAYOUT_DIR)/$(1)/$(1)_$(corner).spef) &: $(LAYOUT_DIR)/$(1)/final.def flow/views.tcl \
		flow/settings/$(1).tcl flow/settings/extraction.tcl $(RCX_RULES)
	$$(call run_layout,$(1),flow/views.tcl,final,$(LAYOUT_DIR)/$(1)/views_spef.log,$(call views_env,$(1),spef))

# The sign-off's extraction of the routed level, which a second Liberty
# write of each corner reads. It runs in OpenROAD from the DEF, whose
# extraction matched the sign-off's net for net where the router's did not
# (Run 029: Liberty models against the sign-off).
$(foreach corner,$(CORNERS),$(LAYOUT_DIR)/$(1)/signoff_extraction_$(corner).spef) &: $(LAYOUT_DIR)/$(1)/final.def \
		flow/signoff_extraction.tcl flow/settings/extraction.tcl $(RCX_RULES) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
		$(if $(filter $(TOP),$(1)),$(PART_DIR)/$(PARTITION).lef)
	DESIGN=$(1) LAYOUT_DIR=$(LAYOUT_DIR)/$(1) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) RCX_RULES=$(RCX_RULES) \
	MACRO_LEFS="$(MACRO_LEFS) $(if $(filter $(TOP),$(1)),$(PART_DIR)/$(PARTITION).lef)" \
		openroad -threads $(THREADS) -no_init -no_splash -exit -log $(LAYOUT_DIR)/$(1)/signoff_extraction.log \
		flow/signoff_extraction.tcl > /dev/null || (tail -n 20 $(LAYOUT_DIR)/$(1)/signoff_extraction.log; exit 1)

$(LAYOUT_DIR)/$(1)/$(1).%.sdc: $(LAYOUT_DIR)/$(1)/final.def $(LAYOUT_DIR)/$(1)/$(1)_slow.spef flow/views.tcl constraints/$(1).%.sdc
	$$(call run_layout,$(1),flow/views.tcl,final,$(LAYOUT_DIR)/$(1)/views_sdc_$$*.log,\
		$(call views_env,$(1),sdc) MODE=$$* SDC=constraints/$(1).$$*.sdc)
endef
$(eval $(call level_views,$(PARTITION),$(PART_VIEW_STAGE),$(PART_LIB_SCRIPT)))
$(eval $(call level_views,$(TOP),final,flow/views.tcl))

MODES := func shift
PART_HANDOFF = $(PART_DIR)/$(PARTITION).v $(foreach corner,$(CORNERS),$(PART_DIR)/$(PARTITION)_$(corner).spef) \
	$(foreach mode,$(MODES),$(PART_DIR)/$(PARTITION).$(mode).sdc) $(PART_DIR)/$(PARTITION).gds
top_views = $(1)/$(TOP).lef $(foreach corner,$(CORNERS),$(1)/$(TOP)_$(corner).lib $(1)/$(TOP)_$(corner).spef) \
	$(1)/$(TOP).v $(foreach mode,$(MODES),$(1)/$(TOP).$(mode).sdc)
TOP_VIEWS = $(call top_views,$(TOP_DIR))

$(PART_DIR)/$(PARTITION).gds: $(PART_DIR)/final.gds
	cp $< $@

# HAND-OFF SET
# Each level's views in a folder of its own, the top's GDS under the
# design's name. Each SDC view is then
# read alone with the netlist and the Liberty of every corner, and the SPEF
# files are held to the extraction corners and read back.
HANDOFF_DIR := $(BUILD)/views
VIEWS_CHECK_DIR := $(BUILD)/checks/views
STA ?= sta

handoff_names = $(1).gds $(1).lef $(1).v $(foreach corner,$(CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(MODES),$(1).$(mode).sdc)
HANDOFF = $(foreach level,$(PARTITION) $(TOP),$(addprefix $(HANDOFF_DIR)/$(level)/,$(call handoff_names,$(level))))

define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(LAYOUT_DIR)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/%: $(LAYOUT_DIR)/$(1)/%
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_level,$(PARTITION)))
$(eval $(call handoff_level,$(TOP)))

VIEWS_CHECK = $(PYTHON) scripts/check_views.py --views $(HANDOFF_DIR) --tech-mk $(TECH_DIR)/tech.mk --sta $(STA) \
	--out $(VIEWS_CHECK_DIR)

$(VIEWS_CHECK_DIR)/sdc.txt: $(HANDOFF) scripts/check_views.py scripts/layout_levels.py
	$(VIEWS_CHECK) sdc

$(VIEWS_CHECK_DIR)/spef.txt: $(HANDOFF) scripts/check_views.py scripts/layout_levels.py flow/settings/extraction.tcl
	$(VIEWS_CHECK) --settings flow/settings/extraction.tcl spef

# The chip's own lines for what the top's Liberty can't carry go with the
# top's views, and the top's LEF is read back in a chip floorplan.
.PHONY: views check-views
views: $(HANDOFF) check-views views-check-top
	$(MAKE) chip-constraints
	cp $(CHECKS_DIR)/chip_constraints/$(TOP).chip.sdc $(HANDOFF_DIR)/$(TOP)/
check-views: $(VIEWS_CHECK_DIR)/sdc.txt $(VIEWS_CHECK_DIR)/spef.txt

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

# The routed levels, and the top's congestion after global routing, drawn
# from the router's own gcell usage.
image_env = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	MACRO_LEFS="$(MACRO_LEFS) $(if $(filter $(TOP),$(1)),$(PART_DIR)/$(PARTITION).lef)" \
	IMAGE_WIDTH=$(IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen

runs/%_route.png: $(LAYOUT_DIR)/%/final.def flow/route_image.tcl
	$(call image_env,$*) IMAGE_DEF=$< IMAGE_FILE=$@ \
		openroad -no_init -no_splash -exit flow/route_image.tcl > $(LAYOUT_DIR)/$*/route_image.log

runs/%_congestion.png: $(LAYOUT_DIR)/%/8_grt.def flow/route_image.tcl
	$(call image_env,$*) IMAGE_DEF=$< IMAGE_FILE=$@ CONGESTION_MAP=$(LAYOUT_DIR)/$*/8_grt.congestion.tsv \
		openroad -no_init -no_splash -exit flow/route_image.tcl > $(LAYOUT_DIR)/$*/congestion_image.log

# TARGETS
.PHONY: place-partition abstract-partition abstract-partition-placed views-partition place-top views-top
.PHONY: route-partition route-top layout layout-images route-images check-floorplan ci-place-partition
place-partition: $(PART_DIR)/6_place.def
abstract-partition: $(PART_VIEWS) $(foreach corner,typ fast,$(PART_DIR)/$(PARTITION)_$(corner).lib)
abstract-partition-placed:
	$(MAKE) abstract-partition PARTITION_VIEWS=placed
place-top: $(TOP_DIR)/6_place.def
route-partition: $(PART_DIR)/final.gds
views-partition: abstract-partition $(PART_HANDOFF)
route-top: $(TOP_DIR)/final.gds
views-top: $(TOP_VIEWS)
layout: views-partition route-top views-top
layout-images: runs/$(PARTITION)_place.png runs/$(TOP)_place.png
route-images: runs/$(PARTITION)_route.png runs/$(TOP)_route.png runs/$(TOP)_congestion.png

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

# CHIP CHECK
# The top's LEF read back in a chip floorplan of the block alone, with
# a stand-in for the process monitor in the keep-out
CHIP_CHECK_DIR := $(BUILD)/chip_check

.PHONY: views-check-top
views-check-top: $(TOP_DIR)/$(TOP).lef $(PART_DIR)/$(PARTITION).lef flow/chip_check.tcl
	mkdir -p $(CHIP_CHECK_DIR)
	CHECK_DIR=$(CHIP_CHECK_DIR) BLOCK=$(TOP) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	BLOCK_LEFS="$(PART_DIR)/$(PARTITION).lef $(TOP_DIR)/$(TOP).lef" TRACKS_TCL=$(TECH_DIR)/tracks.tcl \
		$(PNR_RUN) $(CHIP_CHECK_DIR)/chip_check.log flow/chip_check.tcl > /dev/null \
		|| (grep "^chip check" $(CHIP_CHECK_DIR)/chip_check.log; exit 1)
	grep "^chip check" $(CHIP_CHECK_DIR)/chip_check.log
