# TESTBENCH
BENCH_DIR := $(BUILD)/bench
# The sign-off command takes at most 12 runs, so core_reset goes on with
# core_reset_ready and last_frame_status, and axi_reset with reset_in_access,
# each after a core reset. The three runs that stop core_clk depend on the
# bench's state after the first reset, so they stay runs of their own. They
# and the runs of overlapping short resets are left out of the sign-off's
# bench and mutants.
BENCH_TESTS := workload detuning_limits halt_clear_run drive_order drive_slot_read core_reset axi_reset conv_reset registers capture \
	conv_reset_paused conv_reset_paused_drive conv_reset_resume flush_overlap overlap_traffic reset_chains
BENCH_PERIOD_NS := 7.299
VERILATOR ?= verilator

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MODELS := \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CELL_MODELS)/sg13g2_udp.v
BENCH_CELLS := $(CELL_MODELS)/sg13g2_stdcell.v
BENCH_RTL := rtl/cem_pkg.sv $(filter-out rtl/cem_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES := tb/cem_bench_pkg.sv tb/tektite_cem_tb.sv

# A run passes when its last line is BENCH PASS, nothing says BENCH FAIL and the simulator exits 0.
# Verilator's own closing lines start with a dash and are left out.
define BENCH_VERDICT
verdict() { \
  log=$$1; status=$$2; \
  last=$$(grep -v '^- ' $$log | tail -n 1); \
  if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then echo PASS; else echo FAIL; fi; \
}
endef

.PHONY: bench bench-verilator latency drive-slot reset-sync reset-enables flush-overlap

$(BENCH_DIR):
	mkdir -p $@

$(BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_SOURCES) tb/bench.mk | $(BENCH_DIR)
	printf '%s\n' +define+FUNCTIONAL $(BENCH_MODELS) -v $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES) > $@

# Simulator, which compiles and runs each test and stops at the first failure
bench: $(BENCH_DIR)/files.f
	@$(BENCH_VERDICT); \
	for test in $(BENCH_TESTS); do \
	  start=$$(date +%s%N); \
	  $(call SIM_RUN,tektite_cem_tb) $(BENCH_DIR)/files.f \
	    +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.sim.log 2> $(BENCH_DIR)/$$test.sim.err; \
	  status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  result=$$(verdict $(BENCH_DIR)/$$test.sim.log $$status); \
	  printf 'bench %-16s %s %4d.%d s\n' $$test $$result $$((tenths / 10)) $$((tenths % 10)); \
	  if [ $$result != PASS ]; then grep -m 5 'BENCH ERROR' $(BENCH_DIR)/$$test.sim.log; exit 1; fi; \
	done

# Verilator, built once and run as the sign-off runs it
$(BENCH_DIR)/verilator/Vtektite_cem_tb: $(BENCH_DIR)/files.f
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS) \
	  --top-module tektite_cem_tb -Mdir $(BENCH_DIR)/verilator -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/verilator.log; exit 1; }
	touch $@

bench-verilator: $(BENCH_DIR)/verilator/Vtektite_cem_tb
	@$(BENCH_VERDICT); \
	failed=0; \
	for test in $(BENCH_TESTS); do \
	  start=$$(date +%s%N); \
	  $< +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.verilator.log 2>&1; \
	  status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  result=$$(verdict $(BENCH_DIR)/$$test.verilator.log $$status); \
	  printf 'bench-verilator %-16s %s %4d.%d s\n' $$test $$result $$((tenths / 10)) $$((tenths % 10)); \
	  if [ $$result != PASS ]; then grep -m 5 'BENCH ERROR' $(BENCH_DIR)/$$test.verilator.log; failed=1; fi; \
	done; \
	exit $$failed

# Drive-to-probe latency of the workload, from inside the design
latency: $(BENCH_DIR)/files.f
	$(PYTHON) scripts/latency.py --simulator "$(call SIM_RUN,latency_monitor)" --files $(BENCH_DIR)/files.f \
	  --out $(BENCH_DIR)/latency --period $(BENCH_PERIOD_NS)

# Drive words of the drive_slot_read run against the drive table, from inside the design
drive-slot: $(BENCH_DIR)/files.f
	$(call SIM_RUN,drive_slot_monitor) $(BENCH_DIR)/files.f tb/drive_slot_monitor.sv \
	  +test=drive_slot_read +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/drive_slot.monitor.log 2>&1
	@grep '^DRIVE SLOT' $(BENCH_DIR)/drive_slot.monitor.log
	@grep -q '^BENCH PASS' $(BENCH_DIR)/drive_slot.monitor.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/drive_slot.monitor.log \
	  || { grep -m 5 'BENCH ERROR' $(BENCH_DIR)/drive_slot.monitor.log; exit 1; }

# The top's reset and level synchronizers at every edge of their clocks, from
# inside the design, under the runs that reset each domain. Every run must
# pass and see each synchronizer release or change.
RESET_SYNC_TESTS := core_reset axi_reset conv_reset capture

reset-sync: $(BENCH_DIR)/files.f
	@status=0; \
	for test in $(RESET_SYNC_TESTS); do \
	  log=$(BENCH_DIR)/reset_sync.$$test.log; \
	  $(call SIM_RUN,reset_sync_monitor) $(BENCH_DIR)/files.f tb/reset_sync_monitor.sv \
	    +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  run=$$?; \
	  counts=$$(grep '^RESET SYNC' $$log | sed 's/^RESET SYNC //' | paste -sd, -); \
	  if [ $$run = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	      && [ $$(grep -c '^RESET SYNC [a-z]* releases [1-9]' $$log) = 3 ] \
	      && [ $$(grep -c '^RESET SYNC [a-z]* level changes [1-9]' $$log) = 3 ]; then \
	    echo "reset-sync $$test PASS: $$counts"; \
	  else \
	    echo "reset-sync $$test FAIL: $$counts"; grep -m 5 'BENCH ERROR' $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# The load conditions of registers that another clock or reset domain
# samples, from inside the design, under the runs that reset each domain.
# Each may change only in the time step of a rising edge of its own clock.
# Every run must pass and see all eleven of them change.
RESET_ENABLE_TESTS := core_reset axi_reset conv_reset short_resets reset_in_access

reset-enables: $(BENCH_DIR)/files.f
	@status=0; \
	for test in $(RESET_ENABLE_TESTS); do \
	  log=$(BENCH_DIR)/reset_enables.$$test.log; \
	  $(call SIM_RUN,reset_enable_monitor) $(BENCH_DIR)/files.f tb/reset_enable_monitor.sv \
	    +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  run=$$?; \
	  counts=$$(grep '^RESET ENABLE' $$log | sed 's/^RESET ENABLE \([a-z_.]*\) changes \([0-9]*\).*/\1 \2/' | paste -sd, -); \
	  if [ $$run = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	      && [ $$(grep -c '^RESET ENABLE [a-z_.]* changes [1-9][0-9]*, off the edge 0$$' $$log) = 11 ]; then \
	    echo "reset-enables $$test PASS: $$counts"; \
	  else \
	    echo "reset-enables $$test FAIL: $$counts"; grep -m 5 'BENCH ERROR' $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# FIFO RESET CHAINS
# One FIFO of each direction alone, under random chains of resets of both
# sides and core_clk stops, for each converter period and seed. A run fails
# on any word read stale, twice or out of order, or lost once both sides
# have settled.
FIFO_CHAIN_DIR := $(BUILD)/bench/fifo_chains
FIFO_CHAIN_RTL := $(addprefix rtl/,cem_sync.sv cem_reset_sync.sv cem_fifo_flush.sv cem_async_fifo.sv)
FIFO_CHAIN_PERIODS := 8.5 10 12 14
FIFO_CHAIN_SEEDS := 1 2 3 4 5 6 7 8

.PHONY: fifo-chains

fifo-chains: $(FIFO_CHAIN_RTL) tb/fifo_chain_tb.sv
	@mkdir -p $(FIFO_CHAIN_DIR)
	@printf '%s\n' $(FIFO_CHAIN_RTL) tb/fifo_chain_tb.sv > $(FIFO_CHAIN_DIR)/drive.f
	@printf '%s\n' +define+PROBE_DIRECTION $(FIFO_CHAIN_RTL) tb/fifo_chain_tb.sv > $(FIFO_CHAIN_DIR)/probe.f
	@$(BENCH_VERDICT); \
	failed=0; runs=0; \
	for direction in drive probe; do for period in $(FIFO_CHAIN_PERIODS); do for seed in $(FIFO_CHAIN_SEEDS); do \
	  log=$(FIFO_CHAIN_DIR)/chains_$${direction}_$${period}_$${seed}.log; \
	  $(call SIM_RUN,fifo_chain_tb) $(FIFO_CHAIN_DIR)/$$direction.f +seed=$$seed \
	    +conv_period_ns=$$period +chains=1000 > $$log 2>&1; \
	  result=$$(verdict $$log $$?); runs=$$((runs + 1)); \
	  if [ $$result != PASS ]; then grep -m 1 '^FIFO CHAINS' $$log || tail -n 3 $$log; grep -m 3 '^ERROR' $$log; failed=$$((failed + 1)); fi; \
	done; done; done; \
	echo "fifo-chains $$((runs - failed)) of $$runs runs pass"; \
	[ $$failed = 0 ]

# Converter resets as a short core reset's flush ends
flush-overlap: $(BENCH_DIR)/files.f
	@$(BENCH_VERDICT); \
	$(call SIM_RUN,tektite_cem_tb) $(BENCH_DIR)/files.f +test=flush_overlap +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/flush_overlap.sim.log 2>&1; \
	result=$$(verdict $(BENCH_DIR)/flush_overlap.sim.log $$?); \
	echo "flush-overlap $$result"; grep -m 5 'BENCH ERROR' $(BENCH_DIR)/flush_overlap.sim.log; \
	[ $$result = PASS ]

# RESET RUNS
# A first reset of two cycles of the slower clock in one domain from unknown
# state, and the workload with converter clocks slow enough that the usual
# first reset lasts under 12 of their cycles. These are not in BENCH_TESTS,
# which the sign-off command's bench mirrors, but make signoff runs them.
RESET_FIRST_RUNS := first_reset_core first_reset_conv first_reset_axi workload:10.01 workload:10.5 workload:12

# The runs that reset one domain alone in mid-traffic, or both in short resets that overlap
RESET_ALONE_RUNS := core_reset core_reset_response conv_reset axi_reset short_resets conv_reset_between_edges \
	core_reset_ready conv_reset_paused conv_reset_paused_drive reset_in_access last_frame_status \
	conv_reset_resume flush_overlap overlap_traffic reset_chains

# $(call RESET_RUNS,TARGET,RUNS) runs each TEST or TEST:CONVERTER_PERIOD and
# prints one line for each, with the first error of a failed run.
define RESET_RUNS
@$(BENCH_VERDICT); \
failed=0; \
for run in $(2); do \
  test=$${run%%:*}; \
  conv=$${run#*:}; \
  options=""; \
  if [ "$$conv" != "$$run" ]; then options="+conv_period_ns=$$conv"; fi; \
  log=$(BENCH_DIR)/$(1).$${run/:/_}.log; \
  start=$$(date +%s%N); \
  $(call SIM_RUN,tektite_cem_tb) $(BENCH_DIR)/files.f \
    +test=$$test +period_ns=$(BENCH_PERIOD_NS) $$options > $$log 2>&1; \
  status=$$?; \
  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
  result=$$(verdict $$log $$status); \
  printf '$(1) %-24s %s %4d.%d s\n' $$run $$result $$((tenths / 10)) $$((tenths % 10)); \
  if [ $$result != PASS ]; then \
    grep -m 1 'BENCH ERROR' $$log || tail -n 3 $$log; \
    failed=1; \
  fi; \
done; \
exit $$failed
endef

.PHONY: reset-first reset-alone

reset-first: $(BENCH_DIR)/files.f
	$(call RESET_RUNS,reset-first,$(RESET_FIRST_RUNS))

reset-alone: $(BENCH_DIR)/files.f
	$(call RESET_RUNS,reset-alone,$(RESET_ALONE_RUNS))

# FLUSH CONTROL FAULT
# The flush control against a copy whose late flag never rises. The late
# flag sets the other side's pair without a clock, for a side whose clock is
# stopped, and must change nothing while both clocks run. Sequential
# equivalence of two RTL variants is a step that the equivalence checker does
# not take, so the open formal tools (SymbiYosys with Yosys and ABC) stand in
# for it.
# The control task proves that both sides' flush controls agree at every
# step, and the fifo task that the FIFOs they drive then agree at their read
# ports. Both proofs are unbounded and hold under the rules written in
# tb/formal/flush_fault_miter.sv, under which neither clock pauses, and the
# short task proves the control again with resets of two edges. The drive and
# probe tasks prove it with the top's late delays, a converter side that
# raises its flag after two cycles and core_clk never the slower. The reach
# task shows that those rules leave room for a word read after a full-length
# reset of each side.
# ABC can hang when TMPDIR is a long path, so the runs use /tmp. The reach
# task searches one step at a time up to step 76, which takes 5 to 12 minutes
# depending on the host, so every task has 30.
SBY ?= sby
FLUSH_FAULT_TIMEOUT := 1800
FLUSH_FAULT_DIR := $(BUILD)/formal/flush_fault
FLUSH_FAULT_TASKS := control fifo reach short drive probe
FLUSH_FAULT_RTL := $(addprefix rtl/,cem_sync.sv cem_reset_sync.sv cem_fifo_flush.sv cem_async_fifo.sv)

.PHONY: flush-fault

# The faulty copy must differ from the design's files in the module names, the
# instance names and the one line, or the run stops.
flush-fault: $(FLUSH_FAULT_RTL) $(wildcard tb/formal/*)
	@rm -rf $(FLUSH_FAULT_DIR)
	@mkdir -p $(FLUSH_FAULT_DIR)
	@cp tb/formal/* $(FLUSH_FAULT_RTL) $(FLUSH_FAULT_DIR)/
	@sed -e 's/^module cem_fifo_flush /module cem_fifo_flush_fault /' \
	  -e "s/late <= own & flush & (&flush_history);/late <= 1'b0;/" \
	  rtl/cem_fifo_flush.sv > $(FLUSH_FAULT_DIR)/cem_fifo_flush_fault.sv
	@sed -e 's/^module cem_async_fifo /module cem_async_fifo_fault /' -e 's/^  cem_fifo_flush /  cem_fifo_flush_fault /' \
	  rtl/cem_async_fifo.sv > $(FLUSH_FAULT_DIR)/cem_async_fifo_fault.sv
	@cd $(FLUSH_FAULT_DIR); \
	[ $$(diff cem_fifo_flush.sv cem_fifo_flush_fault.sv | grep -c '^[<>]') = 4 ] \
	  && [ $$(diff cem_async_fifo.sv cem_async_fifo_fault.sv | grep -c '^[<>]') = 6 ] \
	  || { echo "flush-fault FAIL: the faulty copy does not differ as planned"; exit 1; }
	@cd $(FLUSH_FAULT_DIR); \
	failed=0; \
	for task in $(FLUSH_FAULT_TASKS); do \
	  start=$$(date +%s%N); \
	  TMPDIR=/tmp timeout $(FLUSH_FAULT_TIMEOUT) $(SBY) -f flush_fault.sby $$task > $$task.log 2>&1; \
	  status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  if [ $$status = 0 ] && grep -q 'DONE (PASS, rc=0)' $$task.log; then result=PASS; else result=FAIL; fi; \
	  printf 'flush-fault %-8s %s %4d.%d s\n' $$task $$result $$((tenths / 10)) $$((tenths % 10)); \
	  if [ $$result != PASS ]; then grep -m 5 'summary: \|ERROR' $$task.log || tail -n 3 $$task.log; failed=1; fi; \
	done; \
	exit $$failed

# The hand-off netlists of both levels from unknown state, with a first reset
# of 2 cycles and, for reference, of 16. The netlists are read as they stand
# and are not rebuilt here.
RESET_GATES_CYCLES := 2 16
RESET_GATES_DIR := $(BENCH_DIR)/reset_first_gates
RESET_GATES_NETLISTS = $(HANDOFF_DIR)/tektite_cem/tektite_cem.v $(HANDOFF_DIR)/cem_partition/cem_partition.v

.PHONY: reset-first-gates

reset-first-gates:
	@mkdir -p $(RESET_GATES_DIR)
	@for netlist in $(RESET_GATES_NETLISTS); do \
	  [ -f $$netlist ] || { echo "reset-first-gates FAIL: $$netlist is missing"; exit 1; }; \
	done
	@printf '%s\n' +define+FUNCTIONAL $(BENCH_MODELS) -v $(BENCH_CELLS) $(RESET_GATES_NETLISTS) \
	  rtl/cem_pkg.sv tb/cem_bench_pkg.sv tb/xcheck/first_reset_gates_tb.sv > $(RESET_GATES_DIR)/files.f
	@$(BENCH_VERDICT); \
	failed=0; \
	for cycles in $(RESET_GATES_CYCLES); do \
	  log=$(RESET_GATES_DIR)/reset_$$cycles.log; \
	  start=$$(date +%s%N); \
	  $(call SIM_NETLIST_RUN,first_reset_gates_tb) $(RESET_GATES_DIR)/files.f +reset_cycles=$$cycles > $$log 2>&1; \
	  status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  result=$$(verdict $$log $$status); \
	  printf 'reset-first-gates %2d cycles %s %4d.%d s\n' $$cycles $$result $$((tenths / 10)) $$((tenths % 10)); \
	  if [ $$result != PASS ]; then \
	    grep -m 1 'BENCH ERROR' $$log || tail -n 3 $$log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
