# Tool commands of the team flow; the rest of the Makefile names only these variables.
SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy sim
VERILATE ?= poppy verilate
EQUIV    ?= eqcheck
THREADS  ?= 4
