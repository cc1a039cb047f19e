# ECO ON THE ROUTED TOP
# The frozen design's RTL (rtl/) and layout scripts stay as they are, so make
# rebuilds the release database. Each patch in eco/ changes RTL; make applies
# the patches to a copy, synthesizes the copy, and the ECO stage takes the
# registers whose logic changed into the routed top, with their new cones,
# and routes them. The partitions are not touched.
ECO_DIR := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth/$(TOP)

# RTL
# The patches are applied in name order to a fresh copy of rtl/. A patch
# that does not apply cleanly fails the step.
# Targets that run side by side (the DRC runs) each ask for the copy, so the
# record is written under a name of each make's own before it replaces the
# old one.
$(ECO_DIR)/rtl.sum: $(RTL_FILES) $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha1sum $(filter-out FORCE,$^) > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@

$(ECO_RTL_FILES) &: $(ECO_DIR)/rtl.sum
	rm -rf $(ECO_RTL_DIR).new
	mkdir -p $(ECO_RTL_DIR).new
	cp $(RTL_FILES) $(ECO_RTL_DIR).new/
	for patch in $(ECO_PATCHES); do \
	  patch -s -p2 -F0 -N -d $(ECO_RTL_DIR).new --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rm -rf $(ECO_RTL_DIR)
	mv $(ECO_RTL_DIR).new $(ECO_RTL_DIR)

.PHONY: eco-rtl eco-synth
eco-rtl: $(ECO_RTL_FILES)

# SYNTHESIS
# The patched copy, with the settings of the top's own synthesis
$(ECO_SYNTH_DIR)/synth.sum: $(ECO_RTL_FILES) constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc $(TECH_DIR)/tech.mk \
    $(call RC_FILE,$(TOP)) tools/synth.tcl FORCE
	$(checksum)

$(ECO_SYNTH_DIR)/synth.v: $(ECO_SYNTH_DIR)/synth.sum
	mkdir -p $(@D)
	$(SYNTH_BLOCK) -top $(TOP) -out $(@D) -sdc constraints/$(TOP).func.sdc -tech $(TECH_DIR) \
	  -rc $(call RC_FILE,$(TOP)) \
	  -threads $(THREADS) -margin $(SYNTH_MARGIN) -blackbox $(PARTITION) \
	  -async_reset core_rst_n -async_reset conv_rst_n -async_reset axi_rst_n $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; rm -f $@; exit 1)
	$(SYNTH_LOG_CHECK) $(@D)/synth.log || (rm -f $@; exit 1)
	cp constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc $(@D)/
	cat $(@D)/summary.txt

eco-synth: $(ECO_SYNTH_DIR)/synth.v

# EDIT LIST
# The register pins whose logic differs between the release's synthesis and
# that of the patched copy, and the new netlist's cells for them
$(ECO_TOP_DIR)/edits.tcl: $(SYNTH_DIR)/$(TOP)/synth.v $(ECO_SYNTH_DIR)/synth.v eco/cones.py $(TECH_DIR)/tech.mk \
    $(PART_DIR)/$(PARTITION)_slow.lib
	mkdir -p $(@D)
	$(PYTHON) eco/cones.py --old $(SYNTH_DIR)/$(TOP)/synth.v --new $(ECO_SYNTH_DIR)/synth.v \
	  --liberty $(SLOW_LIB_FILES) $(PART_DIR)/$(PARTITION)_slow.lib --tcl $@ --report $(@D)/cones.txt

# ECO STAGE
# The start is the release's routed top, checked against the release build's
# checksums before the stage runs.
$(ECO_TOP_DIR)/final.sum: eco/functional_eco.tcl eco/eco_cells.tcl eco/start.sha1 $(ECO_TOP_DIR)/edits.tcl $(TOP_DIR)/final.def \
    $(call STAGE_INPUTS,$(TOP)) $(call ROUTE_INPUTS,$(TOP)) constraints/$(TOP).func.sdc FORCE
	$(checksum)

$(ECO_TOP_DIR)/final.def: private THREADS = $(ROUTE_THREADS)
$(ECO_TOP_DIR)/final.def: $(ECO_TOP_DIR)/final.sum
	cd $(TOP_DIR) && sha1sum --check --quiet $(CURDIR)/eco/start.sha1
	cp $(TOP_DIR)/final.odb $(ECO_TOP_DIR)/start.odb
	$(call layout_env,$(TOP)) $(call route_env,$(TOP)) LAYOUT_DIR=$(ECO_TOP_DIR) FROM_STAGE=start \
	  ECO_EDITS=$(ECO_TOP_DIR)/edits.tcl $(PNR_RUN) $(ECO_TOP_DIR)/final.log eco/functional_eco.tcl > /dev/null \
	  || (tail -n 20 $(ECO_TOP_DIR)/final.log; exit 1)

# GDS
# As the release's top: the merge, then metal and Activ fill outside the
# macros and partitions
$(ECO_TOP_DIR)/merged.gds: $(ECO_TOP_DIR)/final.def flow/gds.py $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SC_GDS) $(MACRO_GDS) \
    $(PART_DIR)/$(PARTITION).lef $(PART_DIR)/$(PARTITION).gds
	$(PYTHON) flow/gds.py --def $< --top $(TOP) --map $(LAYER_MAP) --out $@ \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(PART_DIR)/$(PARTITION).lef \
	  --gds $(SC_GDS) $(MACRO_GDS) $(PART_DIR)/$(PARTITION).gds \
	  > $(ECO_TOP_DIR)/gds.log || (tail -n 5 $(ECO_TOP_DIR)/gds.log; exit 1)

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/merged.gds $(ECO_TOP_DIR)/final.def flow/fill_gds.py
	$(PYTHON) flow/fill_gds.py --gds $< --def $(ECO_TOP_DIR)/final.def --top $(TOP) --jobs $(THREADS) \
	  --blocks $(notdir $(basename $(MACRO_LEFS))) $(PARTITION) --space Metal4=0.45 \
	  --out $@ > $(ECO_TOP_DIR)/fill_gds.log || (tail -n 5 $(ECO_TOP_DIR)/fill_gds.log; exit 1)

.PHONY: eco
eco: $(ECO_TOP_DIR)/final.gds

# PARTITION
# The ECO leaves the partitions alone, so their hand-off set must equal
# release 1.2's, GDS dates aside.
.PHONY: partition-unchanged
partition-unchanged: $(addprefix $(HANDOFF_DIR)/$(PARTITION)/,$(call handoff_names,$(PARTITION))) scripts/release_digest.py
	$(PYTHON) scripts/release_digest.py check --manifest eco/partition_release_1.2.sha1 --folder $(HANDOFF_DIR)/$(PARTITION)

# PICTURE
# The ECO'd top, drawn as the release's routed levels are
runs/$(TOP)_eco_route.png: $(ECO_TOP_DIR)/final.def flow/route_image.tcl
	$(call image_env,$(TOP)) IMAGE_DEF=$< IMAGE_FILE=$@ \
		openroad -no_init -no_splash -exit flow/route_image.tcl > $(ECO_TOP_DIR)/route_image.log

.PHONY: eco-image
eco-image: runs/$(TOP)_eco_route.png

# TRIAL WITH EVERY OTHER WIRE HELD
# The ECO's cells placed as the stage places them, and its nets routed with
# every other net's wiring held as fixed shapes. A net that only lost pins
# keeps its wiring less the branches to those pins, and nets whose metal
# covers a pin to reach are routed again, except those on the ports' paths.
# The ports' path nets of both layouts are then compared with the release's
# by nominal extraction. The trial changes no hand-off file.
ECO_TRIAL_DIR := $(ECO_DIR)/held_trial
TRIAL_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(PART_DIR)/$(PARTITION).lef
trial_env = SETTINGS=flow/settings/$(TOP).tcl TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	MACRO_LEFS="$(MACRO_LEFS) $(PART_DIR)/$(PARTITION).lef" THREADS=$(THREADS)

.PHONY: eco-held-trial
eco-held-trial: $(ECO_TOP_DIR)/edits.tcl $(ECO_TOP_DIR)/final.def $(TOP_DIR)/final.def $(TOP_DIR)/$(TOP)_slow.spef
	rm -rf $(ECO_TRIAL_DIR)
	mkdir -p $(ECO_TRIAL_DIR)
	cp $(TOP_DIR)/final.odb $(ECO_TRIAL_DIR)/start.odb
	$(call layout_env,$(TOP)) $(call route_env,$(TOP)) LAYOUT_DIR=$(ECO_TRIAL_DIR) FROM_STAGE=start ECO_EDITS=$(ECO_TOP_DIR)/edits.tcl \
	  ECO_PLACED_DEF=$(ECO_TRIAL_DIR)/placed.def $(PNR_RUN) $(ECO_TRIAL_DIR)/placed.log eco/held_trial.tcl > /dev/null
	$(trial_env) LIB_FILES="$(SLOW_LIB_FILES) $(PART_DIR)/$(PARTITION)_slow.lib" PATHS_DEF=$(TOP_DIR)/final.def \
	  PATHS_SPEF=$(TOP_DIR)/$(TOP)_slow.spef PATHS_SDC=$(TOP_DIR)/views.sdc PATHS_REPORT=$(ECO_TRIAL_DIR)/port_paths.rpt \
	  $(PNR_RUN) $(ECO_TRIAL_DIR)/port_paths.log eco/port_paths.tcl > /dev/null
	$(PYTHON) eco/held_route.py scratch --start $(TOP_DIR)/final.def --eco $(ECO_TRIAL_DIR)/placed.def --lef $(TRIAL_LEFS) \
	  --pin-margin 0.1 --pin-layers Metal2 --paths $(ECO_TRIAL_DIR)/port_paths.rpt \
	  --out $(ECO_TRIAL_DIR)/scratch.def --nets $(ECO_TRIAL_DIR)/route_nets.txt
	$(trial_env) SCRATCH_DEF=$(ECO_TRIAL_DIR)/scratch.def ROUTED_DEF=$(ECO_TRIAL_DIR)/routed.def \
	  ROUTED_DRC=$(ECO_TRIAL_DIR)/routed.drc.rpt $(PNR_RUN) $(ECO_TRIAL_DIR)/route.log eco/route_held.tcl > /dev/null
	$(PYTHON) eco/held_route.py splice --start $(TOP_DIR)/final.def --eco $(ECO_TRIAL_DIR)/placed.def --lef $(TRIAL_LEFS) \
	  --pin-margin 0.1 --pin-layers Metal2 --paths $(ECO_TRIAL_DIR)/port_paths.rpt \
	  --routed $(ECO_TRIAL_DIR)/routed.def --out $(ECO_TRIAL_DIR)/final.def
	for layout in release:$(TOP_DIR)/final.def eco:$(ECO_TOP_DIR)/final.def trial:$(ECO_TRIAL_DIR)/final.def; do \
	  $(trial_env) RCX_RULES=$(RCX_RULES) EXTRACT_DEF=$${layout#*:} EXTRACT_SPEF=$(ECO_TRIAL_DIR)/$${layout%%:*}.spef \
	    $(PNR_RUN) $(ECO_TRIAL_DIR)/extract_$${layout%%:*}.log eco/extract.tcl > /dev/null || exit 1; \
	done
	$(PYTHON) eco/held_route.py compare --paths $(ECO_TRIAL_DIR)/port_paths.rpt --before $(ECO_TRIAL_DIR)/release.spef \
	  --after eco=$(ECO_TRIAL_DIR)/eco.spef trial=$(ECO_TRIAL_DIR)/trial.spef \
	  --start $(TOP_DIR)/final.def --eco $(ECO_TRIAL_DIR)/placed.def --lef $(TRIAL_LEFS) > $(ECO_TRIAL_DIR)/compare.txt \
	  || { cat $(ECO_TRIAL_DIR)/compare.txt; exit 1; }
	cat $(ECO_TRIAL_DIR)/compare.txt
