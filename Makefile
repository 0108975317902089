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
	signoff run signoff/tatoosh_port.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/mutants_tatoosh_port
	signoff run signoff/tatoosh.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/mutants_tatoosh

early: place
	signoff run signoff/tatoosh_port.toml --early $(BUILD)/tatoosh_port/place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_tatoosh_port
	signoff run signoff/tatoosh.toml --early $(BUILD)/tatoosh/place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_tatoosh

# CONTINUOUS INTEGRATION
# The layout runs through detailed routing and fill at both levels; the slack check then also fails on router
# violations that signoff/pending does not hold.
ci: tools-check mutants place slack-check flat-timing-bad early floorplan-check placement-check placement-check-bad checks equiv equiv-bad \
  scan-check scan-check-bad

# FULL SIGN-OFF
# Builds every level, runs the project's own checks on the final layouts, then the whole sign-off of the
# partition and of the top. Every step runs even when an earlier one fails, and the target fails at the end if
# any did.
OWN_CHECKS := checks scan-check scan-check-bad phase-check-netlist phase-check-netlist-bad clock-check \
  clock-check-bad crossing-check crossing-check-bad flat-timing flat-timing-bad equiv equiv-bad slack-check floorplan-check placement-check \
  placement-check-bad ir-check ir-check-bad

signoff: place
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	signoff run signoff/tatoosh_port.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/tatoosh_port \
	  || failed="$$failed signoff:tatoosh_port"; \
	signoff run signoff/tatoosh.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/tatoosh \
	  || failed="$$failed signoff:tatoosh"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

clean:
	rm -rf $(BUILD)/*
