# COMMANDS
SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy sim
VERILATE ?= poppy verilate
EQUIV    ?= eqcheck
THREADS  ?= 8

# SYNTHESIS
# SYNTH_BLOCK takes -top, -out, -sdc, -tech, -rc, -threads, -margin, -blackbox
# and -async_reset, then the RTL files.
SYNTH_BLOCK := $(SYNTH) tools/synth.tcl
# Synthesis passes over a constraint that it cannot run with a warning only,
# so a log with such a warning fails the step.
SYNTH_LOG_CHECK := ! grep -H "Warning: \[SDC-"

# EQUIVALENCE
# EQUIV_BLOCK takes --top, --synth, --tech, --out, --clock and --threads.
EQUIV_BLOCK := EQUIV="$(EQUIV)" $(PYTHON) tools/equiv.py
# EQUIV_RTL takes --top, --golden RTL files, --netlist, --hints, --blackbox,
# --tech, --out, --clock, --const and --threads: a netlist against another
# RTL variant of its design.
EQUIV_RTL := EQUIV="$(EQUIV)" SYNTH="$(SYNTH)" $(PYTHON) tools/equiv_rtl.py

# PLACE AND ROUTE
# PNR_RUN takes the log file and the Tcl script.
PNR_RUN = $(PNR) -threads $(THREADS) -no_init -exit -log
# The clock-tree stage sources CTS_HOOK after building the tree: the router's
# own repair of the built tree. Left empty, the tree stays as built.
CTS_HOOK := tools/cts_hook.tcl

# SIMULATION
# $(call SIM_RUN,TOP) runs module TOP of a file list given next, followed by
# plusargs. A gate-level run leaves out the cells' specify blocks, which in
# the kit's models hold only zero delays and timing checks.
SIM_RUN = $(SIM) --timescale 1ns/1ps --top $(1) -f
SIM_NETLIST_RUN = $(SIM) -nospecify --timescale 1ns/1ps --top $(1) -f
