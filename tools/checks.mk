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

.PHONY: checks phase-check phase-check-bad reset4-check reset4-check-bad scan-mode-check scan-mode-check-bad

checks: phase-check phase-check-bad reset4-check reset4-check-bad scan-mode-check scan-mode-check-bad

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

# SCAN-MODE BENCH
# The top's extra sign-off bench, here in Poppy with three seeds.
SCAN_MODE_SEEDS ?= 1 2 3

scan-mode-check:
	mkdir -p $(CHECKS_OUT)
	@for seed in $(SCAN_MODE_SEEDS); do \
	  log=$(CHECKS_OUT)/scan_mode_$$seed.log; \
	  { $(call check_sim,scan_mode_tb,tests/scan_mode/scan_mode_tb.sv,$$seed,+test=scan_mode) > $$log 2>&1 \
	    && grep -q '^BENCH PASS' $$log; } || { grep -E '^(ERROR|BENCH)' $$log | head -20; tail -5 $$log; exit 1; }; \
	  echo "seed $$seed: $$(grep '^scan mode:' $$log)"; \
	done

# A ring synchronizer that is not held released in scan mode must fail the
# bench after the exit. The case edits a copy of the reset controller.
SCAN_MODE_BAD := $(CHECKS_OUT)/scan_mode_bad

scan-mode-check-bad:
	mkdir -p $(SCAN_MODE_BAD)
	sed -f tests/cases/scan_mode_bad/reset_ctrl.sed rtl/reset_ctrl.sv > $(SCAN_MODE_BAD)/reset_ctrl.sv
	@cmp -s rtl/reset_ctrl.sv $(SCAN_MODE_BAD)/reset_ctrl.sv \
	  && { echo "scan-mode-check-bad: the case changed nothing"; exit 1; }; \
	log=$(SCAN_MODE_BAD)/sim.log; \
	if $(CHECKS_SIM) --top scan_mode_tb --seed 1 $(CHECKS_OPTS) \
	  $(subst rtl/reset_ctrl.sv,$(SCAN_MODE_BAD)/reset_ctrl.sv,$(CHECKS_FILES)) tests/scan_mode/scan_mode_tb.sv \
	  +seed=1 +test=scan_mode > $$log 2>&1; then \
	  echo "scan-mode-check-bad: the bench passed on the broken reset hold"; exit 1; fi; \
	grep -q '^BENCH FAIL' $$log || { tail -20 $$log; exit 1; }; \
	grep -m 3 '^ERROR' $$log; \
	echo "scan-mode-check-bad: failed as expected"

# GATE-LEVEL CHECKS
# The netlists run on the kit's cell models, which name RVT cells only: the LVT and SLVT cells are copies with
# the names changed, written under build/ so that nothing of the kit is kept in the project.
GATE_OUT := $(BUILD)/scansim
GATE_SIM := /usr/bin/time -f "wall %e s, peak %M kB" timeout 600 poppy sim
GATE_OPTS := --threads 1 --build-threads 1 --timescale 1ps/1ps -nospecify +incdir+tests/common
GATE_KIT_FILES := $(wildcard $(CHECKS_KIT)/asap7sc7p5t_*_RVT_*.v) $(CHECKS_KIT)/empty.v
GATE_COPIES := $(foreach vt,L SL,$(foreach file,$(GATE_KIT_FILES),$(GATE_OUT)/cells/$(vt)_$(notdir $(file))))
GATE_FILES = $(GATE_KIT_FILES) $(GATE_COPIES) tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_64x64.sv \
  rtl/tatoosh_pkg.sv
GATE_MODELS := --cells '$(CHECKS_KIT)/asap7sc7p5t_*.v' --cells '$(CHECKS_KIT)/empty.v' --cells 'tb/macros/*.sv'
PORT_NETLIST ?= $(BUILD)/tatoosh_port/layout/final.v
TOP_NETLIST ?= $(BUILD)/tatoosh/eco/final.v
PORT_CHAIN_REPORT ?= $(BUILD)/tatoosh_port/reports/scan_chains.rpt
TOP_CHAIN_REPORT ?= $(BUILD)/tatoosh/reports/scan_chains.rpt
TOP_CHAIN_REPORTS = tatoosh_port=$(PORT_CHAIN_REPORT) tatoosh=$(TOP_CHAIN_REPORT)
NETLIST_STAGE ?= place
PHASE_NETLIST_SEEDS ?= $(PHASE_SEEDS)

.PHONY: gate-cells scan-netlists scan-check scan-check-port scan-check-top scan-check-bad \
  phase-check-netlist phase-check-netlist-bad

gate-cells: $(GATE_COPIES)

$(GATE_OUT)/cells/L_%.v: $(CHECKS_KIT)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(GATE_OUT)/cells/SL_%.v: $(CHECKS_KIT)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# NETLISTS FROM THE LAYOUT DATABASES
# For the gate-level checks ahead of the final netlists: make scan-check PORT_NETLIST=$(GATE_OUT)/tatoosh_port.v
# TOP_NETLIST=$(GATE_OUT)/tatoosh.v. The databases are read as they stand and never rebuilt from here, because a
# prerequisite on them would run the layout flow's stages.
scan-netlists:
	@mkdir -p $(GATE_OUT)
	@for level in tatoosh_port tatoosh; do \
	  odb=$(BUILD)/$$level/$(NETLIST_STAGE).odb; \
	  [ -f $$odb ] || { echo "scan-netlists: no $$odb"; exit 1; }; \
	  NETLIST_ODB=$$odb NETLIST_OUT=$(GATE_OUT)/$$level.v laypnr -exit -threads 2 scripts/write_netlist.tcl \
	    > $(GATE_OUT)/write_$$level.log 2>&1 || { tail -20 $(GATE_OUT)/write_$$level.log; exit 1; }; \
	  echo "$(GATE_OUT)/$$level.v from $$odb"; \
	done

# SCAN SHIFT
# scan_run = level, netlists, chain reports, log prefix, defines
# The trace writes its table even when it finds faults, so the simulation runs in every case and both verdicts
# are printed. The status is 0 only when both passed.
define scan_run
	{ python3 scripts/scan_chains.py --top $(1) $(foreach file,$(2),--netlist $(file)) $(GATE_MODELS) \
	    $(foreach report,$(3),--report $(report)) --table $(4).chains > $(4)_chains.log 2>&1; \
	  trace=$$?; \
	  $(GATE_SIM) --top scan_tb --seed 1 $(GATE_OPTS) $(5) $(GATE_FILES) $(2) tests/scan/scan_tb.sv \
	    +chains=$(4).chains > $(4)_sim.log 2>&1; \
	  sim=$$?; \
	  grep -E '^(  chain|  domain|  FAULT|scan chains|tatoosh)' $(4)_chains.log || tail -20 $(4)_chains.log; \
	  sed -n '/^chain  length/,/^FIGURE/p' $(4)_sim.log; \
	  grep -E '^(scan check|FATAL)' $(4)_sim.log || tail -20 $(4)_sim.log; \
	  grep -h '^wall' $(4)_sim.log; \
	  grep -q '^scan chains PASSED' $(4)_chains.log && grep -q '^scan check PASSED' $(4)_sim.log \
	    && [ $$trace -eq 0 ] && [ $$sim -eq 0 ]; }
endef

scan-check: scan-check-port scan-check-top

scan-check-port: $(GATE_COPIES)
	@mkdir -p $(GATE_OUT)
	@$(call scan_run,tatoosh_port,$(PORT_NETLIST),tatoosh_port=$(PORT_CHAIN_REPORT),$(GATE_OUT)/port,) \
	  && echo "scan-check-port: PASSED" || { echo "scan-check-port: FAILED"; exit 1; }

# The top runs flat, with the partition's netlist under each of its four instances.
scan-check-top: $(GATE_COPIES)
	@mkdir -p $(GATE_OUT)
	@$(call scan_run,tatoosh,$(PORT_NETLIST) $(TOP_NETLIST),$(TOP_CHAIN_REPORTS),$(GATE_OUT)/top,+define+SCAN_TOP) \
	  && echo "scan-check-top: PASSED" || { echo "scan-check-top: FAILED"; exit 1; }

# Chains crossed, a scan enable tied low and a register bypassed in a copy of the partition's netlist: both the
# trace and the simulation must fail on it.
scan-check-bad: $(GATE_COPIES)
	@mkdir -p $(GATE_OUT)/bad
	@python3 scripts/scan_case.py --top tatoosh_port --netlist $(PORT_NETLIST) $(GATE_MODELS) \
	  --faults tests/cases/scan_bad/faults --out $(GATE_OUT)/bad/tatoosh_port.v
	@if $(call scan_run,tatoosh_port,$(GATE_OUT)/bad/tatoosh_port.v,tatoosh_port=$(PORT_CHAIN_REPORT),$(GATE_OUT)/bad/port,); then \
	  echo "scan-check-bad: the check passed on a netlist with broken chains"; exit 1; fi
	@grep -q '^scan chains FAILED' $(GATE_OUT)/bad/port_chains.log \
	  || { echo "scan-check-bad: the trace did not fail at its check"; exit 1; }
	@grep -q '^FATAL.*scan check FAILED: [0-9]* of' $(GATE_OUT)/bad/port_sim.log \
	  || { echo "scan-check-bad: the simulation did not fail at its check"; exit 1; }
	@echo "scan-check-bad: failed as expected"

# DIVIDED-CLOCK PHASE ON THE NETLISTS
phase-check-netlist: $(GATE_COPIES)
	@mkdir -p $(GATE_OUT)
	@for seed in $(PHASE_NETLIST_SEEDS); do \
	  log=$(GATE_OUT)/phase_$$seed.log; \
	  { $(GATE_SIM) --top phase_tb --seed $$seed $(GATE_OPTS) +define+PHASE_NETLIST $(GATE_FILES) \
	      $(PORT_NETLIST) $(TOP_NETLIST) tests/phase/phase_tb.sv +seed=$$seed > $$log 2>&1 \
	    && grep -q '^phase check PASSED' $$log; } || { grep -v '^start' $$log | tail -40; exit 1; }; \
	  grep -h '^phase check PASSED\|^wall' $$log | paste -sd ' '; \
	done
	@sed -n '/^case /,/^FIGURE/p' $(GATE_OUT)/phase_$(firstword $(PHASE_NETLIST_SEEDS)).log

# A reference one core cycle late must put every divided edge off it.
phase-check-netlist-bad: $(GATE_COPIES)
	@mkdir -p $(GATE_OUT)
	@log=$(GATE_OUT)/phase_bad.log; \
	if $(GATE_SIM) --top phase_tb --seed 1 $(GATE_OPTS) +define+PHASE_NETLIST $(GATE_FILES) \
	    $(PORT_NETLIST) $(TOP_NETLIST) tests/phase/phase_tb.sv +seed=1 +ref_offset=1 > $$log 2>&1; then \
	  echo "phase-check-netlist-bad: the bench passed against a wrong reference"; exit 1; fi; \
	grep -q '^FATAL.*phase check FAILED' $$log || { tail -20 $$log; exit 1; }; \
	grep -m 3 '^ERROR' $$log; grep '^FIGURE' $$log; \
	echo "phase-check-netlist-bad: failed as expected"
