# TECHNOLOGY
TECH_DIR := $(BUILD)/tech

# Estimation values before routing of level $(1)
RC_FILE = $(TECH_DIR)/rc/$(1).tcl

# The cell lists are also committed in flow/tech, and the set-up fails when
# they differ from what it writes. make tech-lists writes them again.
TECH_LISTS := flow/tech/dont_use.txt flow/tech/synth_dont_use.txt flow/tech/hold_cells.txt

.PHONY: tech tech-lists
tech: $(TECH_DIR)/tech.mk

# The set-up goes by dates, since a makefile that make includes can't hang on
# a forced rule. It takes seconds, and the stages after it go by content.
$(TECH_DIR)/tech.mk: flow/tech/setup_tech.py flow/settings/cem_partition.tcl flow/settings/tektite_cem.tcl \
    flow/settings/extraction.tcl $(TECH_LISTS)
	$(PYTHON) flow/tech/setup_tech.py --out $(TECH_DIR) --lists flow/tech

tech-lists:
	$(PYTHON) flow/tech/setup_tech.py --write-lists flow/tech

# SYNTHESIS
# Like the layout stages, synthesis reruns when its inputs' content changes,
# not their dates.
SYNTH_DIR := $(BUILD)/synth
SYNTH_MARGIN ?= 0.7
RTL_FILES := rtl/cem_pkg.sv $(filter-out rtl/cem_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: synth synth-partition synth-top
synth: synth-partition synth-top
synth-partition: $(SYNTH_DIR)/cem_partition/synth.v
synth-top: $(SYNTH_DIR)/tektite_cem/synth.v

$(SYNTH_DIR)/cem_partition/synth.sum: $(RTL_FILES) constraints/cem_partition.func.sdc constraints/cem_partition.shift.sdc $(TECH_DIR)/tech.mk \
    $(call RC_FILE,cem_partition) tools/synth.tcl FORCE
	$(checksum)

$(SYNTH_DIR)/cem_partition/synth.v: $(SYNTH_DIR)/cem_partition/synth.sum
	mkdir -p $(@D)
	$(SYNTH_BLOCK) -top cem_partition -out $(@D) -sdc constraints/cem_partition.func.sdc -tech $(TECH_DIR) \
	  -rc $(call RC_FILE,cem_partition) \
	  -threads $(THREADS) -margin $(SYNTH_MARGIN) $(RTL_FILES) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; rm -f $@; exit 1)
	$(SYNTH_LOG_CHECK) $(@D)/synth.log || (rm -f $@; exit 1)
	cp constraints/cem_partition.func.sdc constraints/cem_partition.shift.sdc $(@D)/
	cat $(@D)/summary.txt

# The partition stays a black box at the top; its views come from its own layout.
# The top's reset ports are asynchronous, and the bound on their paths is left
# to the layout, since synthesis gates no register behind a bounded clear.
$(SYNTH_DIR)/tektite_cem/synth.sum: $(RTL_FILES) constraints/tektite_cem.func.sdc constraints/tektite_cem.shift.sdc $(TECH_DIR)/tech.mk \
    $(call RC_FILE,tektite_cem) tools/synth.tcl FORCE
	$(checksum)

$(SYNTH_DIR)/tektite_cem/synth.v: $(SYNTH_DIR)/tektite_cem/synth.sum
	mkdir -p $(@D)
	$(SYNTH_BLOCK) -top tektite_cem -out $(@D) -sdc constraints/tektite_cem.func.sdc -tech $(TECH_DIR) \
	  -rc $(call RC_FILE,tektite_cem) \
	  -threads $(THREADS) -margin $(SYNTH_MARGIN) -blackbox cem_partition \
	  -async_reset core_rst_n -async_reset conv_rst_n -async_reset axi_rst_n $(RTL_FILES) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; rm -f $@; exit 1)
	$(SYNTH_LOG_CHECK) $(@D)/synth.log || (rm -f $@; exit 1)
	cp constraints/tektite_cem.func.sdc constraints/tektite_cem.shift.sdc $(@D)/
	cat $(@D)/summary.txt

# EQUIVALENCE
EQUIV_DIR := $(BUILD)/equiv

.PHONY: equiv-partition
equiv-partition: $(SYNTH_DIR)/cem_partition/synth.v
	$(EQUIV_BLOCK) --top cem_partition --synth $(SYNTH_DIR)/cem_partition --tech $(TECH_DIR) \
	  --out $(EQUIV_DIR)/cem_partition --clock core_clk --threads $(THREADS)

# The CI flow ends on the stitched partition. Its netlist is written from the
# database, and the scan outputs, which the RTL ties low, are taken off both
# designs. EQUIV_STAGE=6_place proves the repaired placement instead.
EQUIV_STAGE ?= 5_stitch
PLACED_DB := $(BUILD)/layout/cem_partition/$(EQUIV_STAGE)
PLACED_NETLIST := $(EQUIV_DIR)/netlists/cem_partition_$(EQUIV_STAGE).v

.PHONY: equiv-placed-partition
equiv-placed-partition: $(PLACED_DB).def $(SYNTH_DIR)/cem_partition/synth.v flow/write_netlist.tcl
	mkdir -p $(dir $(PLACED_NETLIST))
	STAGE_DB=$(PLACED_DB).odb NETLIST=$(PLACED_NETLIST) \
	  $(PNR_RUN) $(PLACED_NETLIST:.v=.log) flow/write_netlist.tcl > /dev/null || (tail -n 20 $(PLACED_NETLIST:.v=.log); exit 1)
	SYNTH="$(SYNTH)" $(EQUIV_BLOCK) --top cem_partition --synth $(SYNTH_DIR)/cem_partition --tech $(TECH_DIR) \
	  --netlist $(PLACED_NETLIST) --remove-port scan_out --rtl $(RTL_FILES) \
	  --out $(EQUIV_DIR)/cem_partition_$(EQUIV_STAGE) --clock core_clk --threads $(THREADS)

# The routed partition adds the clock tree, the hold and repair buffers and
# the fill cells, which have no pins and are left out of the proof.
.PHONY: equiv-routed-partition
equiv-routed-partition:
	$(MAKE) EQUIV_STAGE=final equiv-placed-partition

# CLOCK GATES OF THE TOP'S MEMORIES
# The top's synthesized netlist, whose FIFO memories and drive table load
# through clock gates, against the RTL with those gates switched off, in
# which each word loads through its enable as in release 1.3. The golden copy
# differs from rtl/tektite_cem.sv in the three GATED switches alone, or the
# run stops. The proof holds with scan_en and test_mode low; in test mode the
# gates stand open, as every gate of the design does.
GATING_DIR := $(EQUIV_DIR)/gating

.PHONY: gating-equiv
gating-equiv: $(SYNTH_DIR)/tektite_cem/synth.v $(RTL_FILES) tools/equiv_rtl.py
	rm -rf $(GATING_DIR)
	mkdir -p $(GATING_DIR)/golden
	sed "s/\.GATED(1'b1)/.GATED(1'b0)/" rtl/tektite_cem.sv > $(GATING_DIR)/golden/tektite_cem.sv
	[ $$(diff rtl/tektite_cem.sv $(GATING_DIR)/golden/tektite_cem.sv | grep -c '^[<>]') = 6 ] \
	  || { echo "gating-equiv FAIL: the golden copy does not differ in the three switches alone"; exit 1; }
	$(EQUIV_RTL) --top tektite_cem --golden $(filter-out rtl/tektite_cem.sv,$(RTL_FILES)) $(GATING_DIR)/golden/tektite_cem.sv \
	  --netlist $(SYNTH_DIR)/tektite_cem/synth.v --hints $(SYNTH_DIR)/tektite_cem/hints --blackbox cem_partition \
	  --tech $(TECH_DIR) --out $(GATING_DIR)/run --clock core_clk --clock conv_clk --const scan_en=0 --const test_mode=0 \
	  --threads $(THREADS)
