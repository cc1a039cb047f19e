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
ECO_LAYOUT_DIR ?= $(BUILD)/eco/layout
ECO_TOP_DIR := $(ECO_LAYOUT_DIR)/$(TOP)

# RTL
# The patches are applied in name order to a fresh copy of rtl/. A patch
# that does not apply cleanly fails the step.
$(ECO_DIR)/rtl.sum: $(RTL_FILES) $(ECO_PATCHES) FORCE
	$(checksum)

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
