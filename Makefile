# Tatoosh-UCR build. Tool command lines live in tools/*.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := all
LEVELS := tatoosh_port tatoosh
BUILD := build
SIGNOFF_JOBS ?= 4

-include tools/tools.mk
-include tools/synth.mk
-include tools/pnr.mk
-include tools/checks.mk
-include tools/sta.mk
-include tools/eq.mk
-include model/model.mk

.PHONY: all bench mutants early ci signoff clean

all: place

# SIGN-OFF GROUPS WHILE WORKING
# Each run gets its own folder, because a run empties its folder first.
bench:
	signoff run signoff/tatoosh_port.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench_tatoosh_port
	signoff run signoff/tatoosh.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench_tatoosh

mutants:
	signoff run signoff/tatoosh_port.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mutants_tatoosh_port
	signoff run signoff/tatoosh.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mutants_tatoosh

early: place
	signoff run signoff/tatoosh_port.toml --early $(BUILD)/tatoosh_port/place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_tatoosh_port
	signoff run signoff/tatoosh.toml --early $(BUILD)/tatoosh/place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_tatoosh

# CONTINUOUS INTEGRATION
ci: tools-check mutants place slack-check early floorplan-check checks equiv equiv-bad

# FULL SIGN-OFF
# Builds every level and runs the whole sign-off, partition first.
signoff: place checks
	signoff run signoff/tatoosh_port.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/tatoosh.toml -j $(SIGNOFF_JOBS)

clean:
	rm -rf $(BUILD)/*
