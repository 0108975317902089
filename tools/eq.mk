# EQUIVALENCE
EQ := eqcheck
EQ_REF := gatesyn ref
EQ_TIME := /usr/bin/time -f "wall %e s, peak %M kB"
EQ_THREADS := 3
EQ_WALL_S ?= 900
EQ_RSS_GB ?= 8
BUILD ?= build

# The checker refuses a path through a symbolic link and inputs in its own folder, so each level runs in the real
# folder behind build/ and reads its inputs from the folders below it.
EQ_DIR := $(BUILD)/equiv
EQ_REAL_BUILD := $(shell readlink -m $(BUILD))
EQ_REAL := $(EQ_REAL_BUILD)/equiv

EQ_NETLIST_tatoosh_port ?= $(BUILD)/tatoosh_port/layout/final.v
EQ_NETLIST_tatoosh ?= $(BUILD)/tatoosh/eco/final.v

# The functional clocks divided from clk_core are gated inside both levels, so clk_core is the only clock of the
# partition. The top adds clk_scan, which its root muxes pass only under scan_mode.
EQ_CLOCKS_tatoosh_port := clk_core
EQ_CLOCKS_tatoosh := clk_core clk_scan
EQ_BOXES_tatoosh := --blackbox tatoosh_port

# Same libraries as synthesis, SRAM views last
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,R L SL,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
  $(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeregfile_64x64.lib

eq_rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_comma := ,
eq_list = [$(subst $(eq_space),$(eq_comma)$(eq_space),$(strip $(1)))]

.PHONY: equiv equiv-synth equiv-bad eq-force

equiv: equiv-layout-tatoosh_port equiv-chain-tatoosh

equiv-synth: equiv-synth-tatoosh_port equiv-synth-tatoosh

eq-force:

# JOB FILE
# Scan is held off and scan_out is taken off both sides. The divided clocks and the clock muxes make the golden a
# design of several clocks, which the pulse rule refuses, so control_rule is off: glitches on the gated clocks
# and on resets are left to timing and the clock-gate checks.
# $(1) level, $(2) netlist kind
define eq_job
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['$(2)/netlist.v', 'ref/ref.v.boxes']
verilog_design1_top: $(1)
verilog_design2_top: $(1)
liberty_files: $(call eq_list,$(patsubst %,'%',$(EQ_LIBS)))
mode: replace
golden_x: free
coarse_cells: true
clock: $(call eq_list,$(EQ_CLOCKS_$(1)))
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
report_json: $(2).json
log_file: $(2).log
threads: $(EQ_THREADS)
budget_wall_s: $(EQ_WALL_S)
budget_rss_gb: $(EQ_RSS_GB)
endef

# RUN
# Only the expected exit code passes. Exit 2 (no answer within the budget) fails like a difference. The synthesis
# stages guide the search where they exist, and the check does not rebuild them.
# $(1) target, $(2) level, $(3) netlist kind, $(4) exit code that passes, $(5) more prerequisites
define eq_check
.PHONY: $(1)

$(1): export EQ_JOB = $$(call eq_job,$(2),$(3))
$(1): $(EQ_DIR)/$(2)/ref/ref.v $(EQ_DIR)/$(2)/$(3)/netlist.v $(5)
	@cd $(EQ_REAL)/$(2) && printf '%s\n' "$$$$EQ_JOB" > $(3).yaml && rm -f $(3).json $(3).log && \
	  if [ -d $(EQ_REAL_BUILD)/$(2)/synth/stages ]; then echo "hints: ['$(EQ_REAL_BUILD)/$(2)/synth/stages']" >> $(3).yaml; fi && \
	  { $(EQ_TIME) -o $(3).time $(EQ) --config $(3).yaml > $(3).out 2>&1; status=$$$$?; }; \
	  echo "$(2) $(3): exit $$$$status, $$$$(tail -1 $(3).time)"; grep -m 1 'Verdict' $(3).out || tail -5 $(3).out; \
	  grep -o '"hints":"[^"]*"' $(3).json; \
	  test $$$$status -eq $(4)
endef

# LEVELS
# $(1) level
define eq_level
$(EQ_DIR)/$(1)/ref/ref.v: eq-force $(call eq_rtl_files,$(1)) designs/$(1).json
	@mkdir -p $$(@D)
	@echo "reference of $(1) from the RTL in $$@"
	@$(EQ_REF) --top $(1) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(EQ_BOXES_$(1)) --remove-port scan_out --threads $(EQ_THREADS) \
	  --findings $$(@D)/ref.findings -o $$@ $(call eq_rtl_files,$(1)) > $$(@D)/ref.log 2>&1 || { tail -20 $$(@D)/ref.log; exit 1; }

$(EQ_DIR)/$(1)/layout/netlist.v: eq-force $(EQ_NETLIST_$(1)) scripts/drop_ports.py
	python3 scripts/drop_ports.py --top $(1) --port scan_out $(EQ_NETLIST_$(1)) $$@

$(EQ_DIR)/$(1)/synth/netlist.v: eq-force $(BUILD)/$(1)/synth/synth.v scripts/drop_ports.py
	python3 scripts/drop_ports.py --top $(1) --port scan_out $(BUILD)/$(1)/synth/synth.v $$@

$(call eq_check,equiv-layout-$(1),$(1),layout,0)
$(call eq_check,equiv-synth-$(1),$(1),synth,0,$(BUILD)/$(1)/synth/synth.v)
endef

$(foreach level,$(LEVELS),$(eval $(call eq_level,$(level))))

# The top holds the partition as a box compared at its pins, so its proof stands on the partition's own.
equiv-layout-tatoosh: equiv-layout-tatoosh_port
equiv-synth-tatoosh: equiv-synth-tatoosh_port

# THE TOP'S LAYOUT IN TWO STEPS
# Against the RTL with free registers, the top's routed netlist was left undecided within 900 s (and within 1,800
# s with its clock gates read as enables): its 473 copies of clock gates, which the clock tree step adds, leave the
# search no relation between the registers. Its proof is a chain: the synthesized netlist equal to the RTL (as
# above), and the routed netlist equal to the synthesized one register by register, where the copies of a clock
# gate count as the gate and each clock gate as an enable: on T22 the tree step put copies on other leaves of the
# tree than their gate, which left 478 registers without a partner while the gates were read as cells. Both steps
# must pass.
# $(1) level, $(2) candidate kind
define eq_pair_job
input_paths:
  - ['synth/netlist.v', 'ref/ref.v.boxes']
  - ['$(2)/netlist.v', 'ref/ref.v.boxes']
verilog_design1_top: $(1)
verilog_design2_top: $(1)
liberty_files: $(call eq_list,$(patsubst %,'%',$(EQ_LIBS)))
registers: paired
cloned_gates: allow
clock_gates: as_enables
clock: $(call eq_list,$(EQ_CLOCKS_$(1)))
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
report_json: pair_$(2).json
log_file: pair_$(2).log
threads: $(EQ_THREADS)
budget_wall_s: $(EQ_WALL_S)
budget_rss_gb: $(EQ_RSS_GB)
endef

.PHONY: equiv-pair-tatoosh equiv-chain-tatoosh equiv-pair-bad

# $(1) target, $(2) candidate kind, $(3) exit code that passes, $(4) more prerequisites
define eq_pair
$(1): export EQ_JOB = $$(call eq_pair_job,tatoosh,$(2))
$(1): $(EQ_DIR)/tatoosh/ref/ref.v $(EQ_DIR)/tatoosh/synth/netlist.v $(EQ_DIR)/tatoosh/$(2)/netlist.v $(4)
	@cd $(EQ_REAL)/tatoosh && printf '%s\n' "$$$$EQ_JOB" > pair_$(2).yaml && rm -f pair_$(2).json pair_$(2).log && \
	  { $(EQ_TIME) -o pair_$(2).time $(EQ) --config pair_$(2).yaml > pair_$(2).out 2>&1; status=$$$$?; }; \
	  echo "tatoosh $(2) against synthesis: exit $$$$status, $$$$(tail -1 pair_$(2).time)"; \
	  grep -m 1 'Verdict' pair_$(2).out || tail -5 pair_$(2).out; \
	  test $$$$status -eq $(3)
endef

$(eval $(call eq_pair,equiv-pair-tatoosh,layout,0))

# One XOR2 of the top's routed netlist becomes an XNOR2, and the register-by-register step must not pass it. It
# ends undecided (exit 2: "a register's pin rests on a register that has no partner, such as a cloned clock
# gate"), not as a difference (exit 1), and so did a changed AND2; only exit 0 passes, so the step fails on it.
$(EQ_DIR)/tatoosh/bad/netlist.v: $(EQ_DIR)/tatoosh/layout/netlist.v scripts/mutate_gate.py
	python3 scripts/mutate_gate.py --cell XOR2x2 --to XNOR2x2 $< $@

$(eval $(call eq_pair,equiv-pair-bad-run,bad,2))

equiv-pair-bad: equiv-pair-bad-run
	@grep -q -E 'Verdict: (INCONCLUSIVE|NOT-EQUIVALENT)' $(EQ_REAL)/tatoosh/pair_bad.out
	@echo "equiv-pair-bad: the changed gate was not passed, as it must not be"

equiv-chain-tatoosh: equiv-synth-tatoosh equiv-pair-tatoosh
	@echo "tatoosh: the routed netlist equals the synthesized one, which equals the RTL"

# BAD CASE
# One AND2 of the partition's netlist becomes an OR2, and the check must find it.
$(EQ_DIR)/tatoosh_port/bad/netlist.v: $(EQ_DIR)/tatoosh_port/layout/netlist.v scripts/mutate_gate.py
	python3 scripts/mutate_gate.py --cell AND2x2 --to OR2x2 $< $@

$(eval $(call eq_check,equiv-bad-run,tatoosh_port,bad,1))

equiv-bad: equiv-bad-run equiv-pair-bad
	@grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_REAL)/tatoosh_port/bad.out
	@echo "equiv-bad: the changed gate was found, as it must be"
