# OWN CHECKS
# The benches under tests/ run in Poppy and pass or fail by its exit code and
# their closing line. Each -bad target gives its bench a wrong input and passes
# only when the bench fails at its check.

BUILD ?= build
CHECKS_OUT := $(BUILD)/checks
CHECKS_SIM := timeout 120 poppy sim
CHECKS_OPTS := --threads 1 --build-threads 1 --timescale 1ps/1ps -nospecify +incdir+tests/common
CHECKS_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_FILES = $(CHECKS_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(CHECKS_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(CHECKS_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
  tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_64x64.sv \
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/tatoosh.json)
PHASE_SEEDS ?= 1 2 3 4 5 6 7 8

# check_sim = top, bench, seed, plusargs
check_sim = $(CHECKS_SIM) --top $(1) --seed $(3) $(CHECKS_OPTS) $(CHECKS_FILES) $(2) +seed=$(3) $(4)

.PHONY: checks phase-check phase-check-bad reset4-check reset4-check-bad

checks: phase-check phase-check-bad reset4-check reset4-check-bad

# DIVIDED-CLOCK PHASE
phase-check:
	mkdir -p $(CHECKS_OUT)
	@for seed in $(PHASE_SEEDS); do \
	  log=$(CHECKS_OUT)/phase_$$seed.log; \
	  { $(call check_sim,phase_tb,tests/phase/phase_tb.sv,$$seed) > $$log 2>&1 \
	    && grep -q '^phase check PASSED' $$log; } || { grep -v '^start' $$log | tail -40; exit 1; }; \
	  grep '^phase check PASSED' $$log; \
	done
	@sed -n '/^case /,/^FIGURE/p' $(CHECKS_OUT)/phase_$(firstword $(PHASE_SEEDS)).log

# A reference one core cycle late must put every divided edge off it.
phase-check-bad:
	mkdir -p $(CHECKS_OUT)
	@log=$(CHECKS_OUT)/phase_bad.log; \
	if $(call check_sim,phase_tb,tests/phase/phase_tb.sv,1,+ref_offset=1) > $$log 2>&1; then \
	  echo "phase-check-bad: the bench passed against a wrong reference"; exit 1; fi; \
	grep -q '^FATAL.*phase check FAILED' $$log || { tail -20 $$log; exit 1; }; \
	grep -m 3 '^ERROR' $$log; grep '^FIGURE' $$log; \
	echo "phase-check-bad: failed as expected"

# FOUR-STATE RESET
reset4-check:
	mkdir -p $(CHECKS_OUT)
	@log=$(CHECKS_OUT)/reset4.log; \
	{ $(call check_sim,reset4_tb,tests/reset4/reset4_tb.sv,1) > $$log 2>&1 \
	  && grep -q '^reset4 check PASSED' $$log; } || { tail -40 $$log; exit 1; }; \
	sed -n '/^resets released/,/^reset4 check/p' $$log

# Sampling from the first defined inputs, before any reset has acted, must see
# unknown outputs.
reset4-check-bad:
	mkdir -p $(CHECKS_OUT)
	@log=$(CHECKS_OUT)/reset4_bad.log; \
	if $(call check_sim,reset4_tb,tests/reset4/reset4_tb.sv,1,+early) > $$log 2>&1; then \
	  echo "reset4-check-bad: the bench passed while sampling before reset"; exit 1; fi; \
	grep -q '^FATAL.*reset4 check FAILED' $$log || { tail -20 $$log; exit 1; }; \
	grep -m 3 '^ERROR' $$log; grep '^FATAL' $$log; \
	echo "reset4-check-bad: failed as expected"
