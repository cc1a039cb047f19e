# Tektite-CEM build: model, cases, bench, synthesis, layout and sign-off.
SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build

include tools/tools.mk

.PHONY: all cases model-test bench ci
all: bench

# REFERENCE MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) -m pytest -q model

include tb/bench.mk
include flow/synth.mk
include flow/layout.mk
