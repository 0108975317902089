# LAYOUT THROUGH PLACEMENT
PNR := /usr/bin/time -f "wall %e s, peak %M kB" laypnr -exit -threads 4
PNR_VIEWER := QT_QPA_PLATFORM=offscreen openroad -exit -threads 4
BUILD ?= build

PORT := $(BUILD)/tatoosh_port
TOP := $(BUILD)/tatoosh
PORT_ESTIMATES := $(PORT)/abstract/tatoosh_port.estimate.lef $(PORT)/abstract/tatoosh_port_slow.estimate.lib \
  $(PORT)/abstract/tatoosh_port_fast.estimate.lib
PORT_VIEWS := $(PORT)/abstract/tatoosh_port.lef $(PORT)/abstract/tatoosh_port_slow.lib \
  $(PORT)/abstract/tatoosh_port_fast.lib

PNR_NETLIST_tatoosh_port ?= $(PORT)/synth/synth.v
PNR_NETLIST_tatoosh ?= $(TOP)/synth/synth.v
PNR_SDC_tatoosh_port := $(wildcard constraints/tatoosh_port.func.sdc constraints/tatoosh_port.common.sdc)
PNR_SDC_tatoosh := $(wildcard constraints/tatoosh.func.sdc constraints/tatoosh.scan.sdc constraints/tatoosh.common.sdc)
PNR_INPUTS_tatoosh := $(PORT_VIEWS)
PNR_GDS_tatoosh := $(PORT)/layout/final.gds
PNR_ENV_tatoosh_port := NETLIST=$(PNR_NETLIST_tatoosh_port) SDC=constraints/tatoosh_port.func.sdc
PNR_ENV_tatoosh := NETLIST=$(PNR_NETLIST_tatoosh) SDC=constraints/tatoosh.func.sdc SCAN_SDC=constraints/tatoosh.scan.sdc \
  PARTITION_DIR=$(PORT)/abstract

.PHONY: pnr pnr-port pnr-top pnr-images pnr-check pnr-check-bad pnr-force

pnr: pnr-port pnr-top

pnr-port: $(PORT)/reports/place_slow.rpt $(PORT)/reports/place_fast.rpt $(PORT_ESTIMATES) \
  $(PORT)/abstract/tatoosh_port_typical.estimate.lib $(PORT)/layout/final.def $(PORT_VIEWS) \
  $(PORT)/abstract/tatoosh_port_typical.lib $(PORT)/reports/final_slow.rpt $(PORT)/reports/final_fast.rpt

pnr-top: $(TOP)/reports/place_slow.rpt $(TOP)/reports/place_fast.rpt $(TOP)/layout/final.def \
  $(TOP)/reports/final_slow.rpt $(TOP)/reports/final_fast.rpt $(TOP)/eco/final.def $(TOP)/reports/eco_slow.rpt \
  $(TOP)/reports/eco_fast.rpt

pnr-force:

# A stage that fails leaves no output behind, so that a report cut short is not taken as built.
.DELETE_ON_ERROR:

# A stage's stamp holds the md5 sums of its inputs and is rewritten only when they change, so the stage reruns
# on changed content and not on a newer time.
# $(1) target, $(2) inputs, $(3) level, $(4) script, $(5) environment, $(6) log name
define pnr_step
$(BUILD)/$(3)/stamps/$(6).sum: pnr-force $(2)
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1): $(BUILD)/$(3)/stamps/$(6).sum
	@mkdir -p $(BUILD)/$(3)/logs
	LEVEL=$(3) BUILD_DIR=$(BUILD)/$(3) $(5) $(PNR) $(4) > $(BUILD)/$(3)/logs/$(6).log 2>&1 \
	  || { tail -30 $(BUILD)/$(3)/logs/$(6).log; exit 1; }
endef

# ROUTER HOOKS
# The layout scripts keep to OpenROAD's commands and run the router's own at hook points, from files that the
# build writes for each level and rewrites only when their text changes. At the start of placement the long
# nets that the script found keep to the upper layers. The top is mostly blocks and has room to spare, so its
# repair may spend cell area on the long register-to-register wires: by default the router prices area so high
# that it stops with those ends far behind.
define PLACE_START_tatoosh_port
if {[llength $$long_nets]} {
  set_net_routing -layers $$long_net_layers [get_nets $$long_nets]
}
endef

define PLACE_START_tatoosh
set_opt_config -area_per_period 20 -close_reachable 1
if {[llength $$long_nets]} {
  set_net_routing -layers $$long_net_layers [get_nets $$long_nets]
}
endef

# Buffers and inverters that a net drives, level by level, and the nets between them.
define BUFFER_TREE
proc buffer_tree {net} {
  set nets {}
  set cells {}
  set frontier [list $$net]
  while {[llength $$frontier]} {
    set net [lindex $$frontier 0]
    set frontier [lrange $$frontier 1 end]
    lappend nets $$net
    foreach iterm [$$net getITerms] {
      set inst [$$iterm getInst]
      if {![$$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$$inst getMaster] getName]]} continue
      lappend cells $$inst
      lappend frontier [[$$inst findITerm Y] getNet]
    }
  }
  return [list $$nets $$cells]
}
endef

# Both modes hold scan_en constant, so no repair sees the slew on its tree, which sign-off found at up to 0.47 ns
# (S-T13): it is repaired once with the enable free, and then kept from the repairs that follow. From global
# routing on, the top's repairs see scan mode beside func mode: in scan mode every port counts from clk_scan's
# mean arrival with no least delay, and its hold misses (S-T13) lay where func mode times nothing.
define ROUTE_START_tatoosh
$(BUFFER_TREE)
set scan_en_net [[[ord::get_db_block] findBTerm scan_en] getNet]
lassign [buffer_tree $$scan_en_net] nets cells
set buffer_master [[ord::get_db] findMaster $$::scan_en_buffer]
foreach inst $$cells {
  if {[string match HB* [[$$inst getMaster] getName]]} {
    $$inst swapMaster $$buffer_master
  }
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
lassign [buffer_tree $$scan_en_net] nets cells
foreach object [concat $$nets $$cells] {
  $$object setDoNotTouch 1
}
puts "scan enable tree: [llength $$cells] cells kept"
read_sdc -mode func $$::env(SDC)
set_mode func
set_propagated_clock [all_clocks]
set_mode scan
foreach corner {slow fast} {
  define_scene scan_$$corner -mode scan -liberty [library_files $$corner $$::macro_libs]
}
read_sdc -mode scan $$::env(SCAN_SDC)
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -global_routing
foreach mode {func scan} {
  set_mode $$mode
  puts "$$mode mode: worst hold [sta::worst_slack_cmd min] s, worst setup [sta::worst_slack_cmd max] s"
}
set_mode func
endef

# The top's last repair, on the routed and extracted layout: both modes, the output budgets as sign-off counts them,
# and repair of timing only, since the repairs of slew and of late long nets that the final stage also runs
# reroute thousands of nets around the few they mend (each such round there lost 110 to 120 ps of setup, T14).
# Both modes hold scan_mode constant, so no repair saw the slew on its tree, where sign-off found two pins over
# the limit (S-T22), both at hold cells that an earlier repair left on it. Those cells become plain buffers, and
# the slew is then reported with the mode free. A design repair there buffered 4,300 other nets.
define ECO_REPAIR_tatoosh
set ::clock_tree_built 1
source $$::platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
extract_parasitics -for_timing -ext_model_file $$::rules
read_sdc_routed slow -mode func $$::env(SDC)
set_mode func
set_propagated_clock [all_clocks]
remove_fillers
$(BUFFER_TREE)
lassign [buffer_tree [[[ord::get_db_block] findBTerm scan_mode] getNet]] nets cells
set buffer_master [[ord::get_db] findMaster $$::scan_en_buffer]
set swapped 0
follow_edits
foreach inst $$cells {
  if {[string match HB* [[$$inst getMaster] getName]]} {
    $$inst swapMaster $$buffer_master
    incr swapped
  }
}
puts "scan mode tree: $$swapped hold cells of [llength $$cells] made buffers: [follow_edits -detailed -extract_args [list -ext_model_file $$::rules]]"
unset_case_analysis [get_ports scan_mode]
report_check_types -max_slew -violators
set_case_analysis 0 [get_ports scan_mode]
set_mode scan
foreach corner {slow fast} {
  define_scene scan_$$corner -mode scan -liberty [library_files $$corner $$::macro_libs]
}
read_sdc -mode scan $$::env(SCAN_SDC)
set_propagated_clock [all_clocks]
set_mode func
set_opt_config -close_reachable 0
ring_output_hold_budget $$::ring_output_hold_margin
set eco_options [list -all_gains -skip_design -skip_layers -setup_margin $$::setup_margin_final -hold_margin $$::eco_hold_margin]
repair_routed_timing {*}$$eco_options -extract_args [list -ext_model_file $$::rules]
follow_edits
set skewed [delay_late_registers $$::useful_skew_margin]
if {[llength $$skewed]} {
  puts "useful skew on [llength $$skewed] registers: [follow_edits -detailed -extract_args [list -ext_model_file $$::rules]]"
}
follow_edits
set trimmed [trim_hold_cells $$::trim_setup_target $$::trim_hold_margin]
if {[llength $$trimmed]} {
  puts "hold trim on [llength $$trimmed] cells: [follow_edits -detailed -extract_args [list -ext_model_file $$::rules]]"
}
follow_edits
set held [hold_scan_inputs $$::scan_hold_margin $$::scan_hold_setup_least $$::scan_hold_cell]
if {[llength $$held]} {
  puts "scan input hold on [llength $$held] pins: [follow_edits -detailed -extract_args [list -ext_model_file $$::rules]]"
}
ring_output_hold_budget 0
foreach mode {func scan} {
  set_mode $$mode
  puts "$$mode mode after repair: worst setup [sta::worst_slack_cmd max] s, worst hold [sta::worst_slack_cmd min] s"
}
set_mode func
endef

# Signal nets whose wires the top's port band supply cut, taken up by the ECO stage, are routed again.
define BAND_REROUTE_tatoosh
puts "port band supply: [llength $$::cut_nets] nets routed again: [follow_edits -detailed -extract_args [list -ext_model_file $$::rules]]"
endef

define PLACE_REPORTS
report_failing_paths -format tsv -max_count 200 -file [report_file place_failing.tsv]
endef

# $(1) level, $(2) hook, $(3) text
define pnr_hook
$(BUILD)/$(1)/hooks/$(2).tcl: export HOOK_TEXT = $$($(3))
$(BUILD)/$(1)/hooks/$(2).tcl: pnr-force
	@mkdir -p $$(@D)
	@printf '%s\n' "$$$$HOOK_TEXT" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# STAGES
# $(1) level
define pnr_level
$(call pnr_hook,$(1),place_start,PLACE_START_$(1))
$(call pnr_hook,$(1),place_reports,PLACE_REPORTS)

$(call pnr_step,$(BUILD)/$(1)/floorplan.odb,flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl flow/$(1)/settings.tcl \
  flow/platform.tcl $(PNR_NETLIST_$(1)) $(PNR_INPUTS_$(1)),$(1),flow/$(1)/floorplan.tcl,$(PNR_ENV_$(1)),floorplan)

$(call pnr_step,$(BUILD)/$(1)/pdn.odb,flow/pdn.tcl flow/$(1)/settings.tcl flow/platform.tcl $(PNR_INPUTS_$(1)) \
  $(BUILD)/$(1)/floorplan.odb,$(1),flow/pdn.tcl,$(PNR_ENV_$(1)),pdn)

$(call pnr_step,$(BUILD)/$(1)/scan_swap.odb,flow/scan_swap.tcl flow/$(1)/settings.tcl flow/platform.tcl \
  $(PNR_INPUTS_$(1)) $(BUILD)/$(1)/pdn.odb,$(1),flow/scan_swap.tcl,$(PNR_ENV_$(1)),scan_swap)

$(call pnr_step,$(BUILD)/$(1)/scan_stitch.odb,flow/scan_stitch.tcl flow/$(1)/settings.tcl flow/platform.tcl \
  $(PNR_INPUTS_$(1)) $(BUILD)/$(1)/scan_swap.odb,$(1),flow/scan_stitch.tcl,$(PNR_ENV_$(1)),scan_stitch)

$(call pnr_step,$(BUILD)/$(1)/place.odb,flow/place.tcl flow/$(1)/settings.tcl flow/platform.tcl $(PNR_SDC_$(1)) \
  $(PNR_INPUTS_$(1)) $(BUILD)/$(1)/scan_stitch.odb $(BUILD)/$(1)/hooks/place_start.tcl \
  $(BUILD)/$(1)/hooks/place_reports.tcl,$(1),flow/place.tcl,$(PNR_ENV_$(1)) HOOK_DIR=$(BUILD)/$(1)/hooks,place)

$(call pnr_step,$(BUILD)/$(1)/reports/place_slow.rpt,flow/timing.tcl flow/port_budgets.tcl flow/$(1)/settings.tcl flow/platform.tcl \
  $(PNR_SDC_$(1)) $(PNR_INPUTS_$(1)) $(BUILD)/$(1)/place.odb,$(1),flow/timing.tcl,$(PNR_ENV_$(1)) STAGE=place CORNER=slow,place_slow)

$(call pnr_hook,$(1),cts_start,CTS_START_$(1))
$(call pnr_hook,$(1),route_start,ROUTE_START_$(1))

$(call pnr_step,$(BUILD)/$(1)/cts.odb,flow/cts.tcl flow/corners.tcl flow/clock_gates.tcl $(wildcard flow/$(1)/clock_trunk.tcl) \
  flow/$(1)/settings.tcl flow/$(1)/closure.tcl \
  flow/platform.tcl $(PNR_SDC_$(1)) $(PNR_INPUTS_$(1)) $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/hooks/cts_start.tcl,$(1),flow/cts.tcl,\
  $(PNR_ENV_$(1)) HOOK_DIR=$(BUILD)/$(1)/hooks,cts)

$(call pnr_step,$(BUILD)/$(1)/route.odb,flow/route.tcl flow/corners.tcl flow/$(1)/settings.tcl flow/$(1)/closure.tcl \
  flow/platform.tcl $(PNR_SDC_$(1)) $(PNR_INPUTS_$(1)) $(BUILD)/$(1)/cts.odb $(BUILD)/$(1)/hooks/route_start.tcl,$(1),\
  flow/route.tcl,$(PNR_ENV_$(1)) HOOK_DIR=$(BUILD)/$(1)/hooks,route)

$(call pnr_step,$(BUILD)/$(1)/layout/final.def,flow/final.tcl flow/corners.tcl flow/$(1)/settings.tcl flow/$(1)/closure.tcl \
  flow/platform.tcl $(PNR_SDC_$(1)) $(PNR_INPUTS_$(1)) $(PNR_GDS_$(1)) $(BUILD)/$(1)/route.odb,$(1),flow/final.tcl,\
  $(PNR_ENV_$(1)),final)

$(call pnr_step,$(BUILD)/$(1)/reports/final_slow.rpt,flow/timing.tcl flow/port_budgets.tcl flow/$(1)/settings.tcl flow/platform.tcl \
  $(PNR_SDC_$(1)) $(PNR_INPUTS_$(1)) $(BUILD)/$(1)/layout/final.def,$(1),flow/timing.tcl,$(PNR_ENV_$(1)) STAGE=final CORNER=slow,final_slow)

$(call pnr_step,$(BUILD)/$(1)/reports/final_fast.rpt,flow/timing.tcl flow/port_budgets.tcl flow/$(1)/settings.tcl flow/platform.tcl \
  $(PNR_SDC_$(1)) $(PNR_INPUTS_$(1)) $(BUILD)/$(1)/layout/final.def,$(1),flow/timing.tcl,$(PNR_ENV_$(1)) STAGE=final CORNER=fast,final_fast)

$(call pnr_step,$(BUILD)/$(1)/reports/place_fast.rpt,flow/timing.tcl flow/port_budgets.tcl flow/$(1)/settings.tcl flow/platform.tcl \
  $(PNR_SDC_$(1)) $(PNR_INPUTS_$(1)) $(BUILD)/$(1)/place.odb,$(1),flow/timing.tcl,$(PNR_ENV_$(1)) STAGE=place CORNER=fast,place_fast)
endef

$(eval $(call pnr_level,tatoosh_port))
$(eval $(call pnr_level,tatoosh))

# TOP ECO
# The top's last misses are repaired on its routed database, whose layout goes to $(TOP)/eco.
$(eval $(call pnr_hook,tatoosh,eco_repair,ECO_REPAIR_tatoosh))
$(eval $(call pnr_hook,tatoosh,band_reroute,BAND_REROUTE_tatoosh))

$(eval $(call pnr_step,$(TOP)/eco/final.def,flow/tatoosh/eco.tcl flow/tatoosh/useful_skew.tcl flow/tatoosh/hold_trim.tcl flow/tatoosh/scan_hold.tcl flow/tatoosh/ring_hold.tcl flow/port_budgets.tcl flow/corners.tcl flow/tatoosh/settings.tcl \
  flow/tatoosh/band_supply.tcl flow/tatoosh/closure.tcl flow/platform.tcl $(PNR_SDC_tatoosh) $(PNR_INPUTS_tatoosh) $(PNR_GDS_tatoosh) \
  $(TOP)/layout/final.def $(TOP)/hooks/eco_repair.tcl $(TOP)/hooks/band_reroute.tcl,tatoosh,flow/tatoosh/eco.tcl,$(PNR_ENV_tatoosh) HOOK_DIR=$(TOP)/hooks,eco))

$(foreach corner,slow fast,$(eval $(call pnr_step,$(TOP)/reports/eco_$(corner).rpt,flow/timing.tcl flow/port_budgets.tcl \
  flow/tatoosh/settings.tcl flow/platform.tcl $(PNR_SDC_tatoosh) $(PNR_INPUTS_tatoosh) $(TOP)/eco/final.def,tatoosh,\
  flow/timing.tcl,$(PNR_ENV_tatoosh) STAGE=eco CORNER=$(corner),eco_$(corner))))

# PARTITION VIEWS
# Each corner's timing view is written in a session of its own; the slow session also writes the LEF. Views of the
# placement are estimates, for the top's first placements; those of the final layout serve the top's layout
# (slow and fast) and sign-off (the typical one too).
$(PORT)/layout/final.gds $(PORT)/layout/final.spef $(PORT)/layout/final.v: $(PORT)/layout/final.def ;
$(TOP)/layout/final.gds $(TOP)/layout/final.spef $(TOP)/layout/final.v: $(TOP)/layout/final.def ;
$(TOP)/eco/final.gds $(TOP)/eco/final.spef $(TOP)/eco/final.v $(TOP)/eco/final.odb: $(TOP)/eco/final.def ;

# $(1) corner, $(2) stage, $(3) suffix
define port_view
$$(eval $$(call pnr_step,$(PORT)/abstract/tatoosh_port_$(1)$(3).lib,flow/abstract.tcl flow/tatoosh_port/settings.tcl \
  flow/platform.tcl $(PNR_SDC_tatoosh_port) $(PORT)/$(2),tatoosh_port,flow/abstract.tcl,\
  $(PNR_ENV_tatoosh_port) CORNER=$(1) STAGE=$(basename $(notdir $(2))),abstract_$(1)$(3)))
endef
$(foreach corner,slow fast typical,$(eval $(call port_view,$(corner),place.odb,.estimate)))
$(foreach corner,slow fast typical,$(eval $(call port_view,$(corner),layout/final.def,)))
$(PORT)/abstract/tatoosh_port.estimate.lef: $(PORT)/abstract/tatoosh_port_slow.estimate.lib ;
$(PORT)/abstract/tatoosh_port.lef: $(PORT)/abstract/tatoosh_port_slow.lib ;

# PICTURES
# Cells are drawn as their density, blocks and placement regions as outlines.
IMAGE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeram_256x128.lef)
PNR_IMAGE := python3 flow/image.py $(foreach lef,$(IMAGE_LEFS),--lef $(lef))

pnr-images: doc/tatoosh_port_placed.png doc/tatoosh_port_routed.png doc/tatoosh_placed.png doc/tatoosh_routed.png \
  doc/tatoosh_band_supply.png

doc/tatoosh_port_placed.png: $(PORT)/place.odb flow/image.py
	$(PNR_IMAGE) --def $(PORT)/place.def --width 900 --out $@

doc/tatoosh_port_routed.png: $(PORT)/layout/final.def flow/image.py
	$(PNR_IMAGE) --def $(PORT)/layout/final.def --width 900 --out $@

doc/tatoosh_placed.png: $(TOP)/place.odb $(PORT)/abstract/tatoosh_port.lef flow/image.py
	$(PNR_IMAGE) --lef $(PORT)/abstract/tatoosh_port.lef --def $(TOP)/place.def --width 1200 --out $@

doc/tatoosh_routed.png: $(TOP)/eco/final.def $(PORT)/abstract/tatoosh_port.lef flow/image.py
	$(PNR_IMAGE) --lef $(PORT)/abstract/tatoosh_port.lef --def $(TOP)/eco/final.def --width 1200 --out $@

# The top's supply straps and upper vias over the port band under u_port2 and u_port3.
doc/tatoosh_band_supply.png: $(TOP)/eco/final.def $(PORT)/abstract/tatoosh_port.lef flow/supply_image.py flow/image.py
	python3 flow/supply_image.py --lef $(PORT)/abstract/tatoosh_port.lef --def $(TOP)/eco/final.def \
	  --area 520 0 660 30 --width 1200 --out $@

# FLOORPLAN AND SCAN CHECKS
PNR_CHECK = $(PNR_VIEWER) scripts/check_floorplan.tcl

pnr-check: $(PORT)/place.odb $(TOP)/place.odb
	LEVEL=tatoosh_port BUILD_DIR=$(PORT) NETLIST=$(PNR_NETLIST_tatoosh_port) $(PNR_CHECK)
	LEVEL=tatoosh BUILD_DIR=$(TOP) PARTITION_DIR=$(PORT)/abstract NETLIST=$(PNR_NETLIST_tatoosh) $(PNR_CHECK)

# The case is a partition floorplan that breaks the rules on purpose, so the check must fail on it.
pnr-check-bad:
	@mkdir -p $(BUILD)
	@if LEVEL=tatoosh_port BUILD_DIR=tests/cases/floorplan_bad NETLIST=tests/cases/floorplan_bad/synth.v $(PNR_CHECK) > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  cat $(BUILD)/check_floorplan_bad.log; echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  grep -E '^(FAIL|PASS)' $(BUILD)/check_floorplan_bad.log; echo "check_floorplan failed on the bad floorplan, as it must"; \
	fi

# PLACEMENT LEGALITY OF THE FINAL LAYOUTS
# The legalizer's check with the region groups judged by geometry and rows at the heights that have none (see the
# script). The bad input moves one member of a region group out of its region.
PLACEMENT_CHECK = $(PNR_VIEWER) scripts/check_placement.tcl

.PHONY: placement-check placement-check-bad

placement-check:
	LEVEL=tatoosh_port BUILD_DIR=$(PORT) STAGE=layout/final $(PLACEMENT_CHECK) > $(BUILD)/check_placement_port.log 2>&1 \
	  || { grep -E '^(FAIL|PASS|rows|region)' $(BUILD)/check_placement_port.log; exit 1; }
	@grep -E '^(FAIL|PASS|rows|region|placement)' $(BUILD)/check_placement_port.log
	LEVEL=tatoosh BUILD_DIR=$(TOP) PARTITION_DIR=$(PORT)/abstract STAGE=eco/final $(PLACEMENT_CHECK) \
	  > $(BUILD)/check_placement_top.log 2>&1 || { grep -E '^(FAIL|PASS|rows|region)' $(BUILD)/check_placement_top.log; exit 1; }
	@grep -E '^(FAIL|PASS|rows|region|placement)' $(BUILD)/check_placement_top.log

placement-check-bad:
	@if LEVEL=tatoosh BUILD_DIR=$(TOP) PARTITION_DIR=$(PORT)/abstract STAGE=eco/final BAD=1 $(PLACEMENT_CHECK) \
	  > $(BUILD)/check_placement_bad.log 2>&1; then \
	  grep -E '^(FAIL|PASS|bad)' $(BUILD)/check_placement_bad.log; echo "check_placement passed a cell outside its region"; exit 1; \
	else \
	  grep -E '^(FAIL|PASS|bad)' $(BUILD)/check_placement_bad.log; echo "check_placement failed on the bad input, as it must"; \
	fi

# PLACED SLACK
# Setup at the slow corner and hold at the fast one must not be negative unless a row of signoff/pending names
# that figure and the report is no worse, and no endpoint may be unconstrained.
SLACK_CHECK := python3 scripts/check_slack.py
SLACK_REPORTS := $(foreach level,$(PORT) $(TOP),$(foreach stage,place final,$(level)/reports/$(stage)_slow.rpt \
  $(level)/reports/$(stage)_fast.rpt)) $(TOP)/reports/eco_slow.rpt $(TOP)/reports/eco_fast.rpt

.PHONY: pnr-slack pnr-slack-bad

# The final stage adds the router's and the antenna checker's violation counts.
pnr-slack: $(SLACK_REPORTS)
	$(SLACK_CHECK) --build $(BUILD) --pending signoff/pending tatoosh_port tatoosh
	$(SLACK_CHECK) --build $(BUILD) --pending signoff/pending --stage final tatoosh_port
	$(SLACK_CHECK) --build $(BUILD) --pending signoff/pending --stage eco tatoosh

# The case holds a setup miss that no pending row covers, unconstrained endpoints and a cut-off report, so the
# check must fail on it.
pnr-slack-bad:
	@mkdir -p $(BUILD)
	@if $(SLACK_CHECK) --build tests/cases/slack_bad --pending tests/cases/slack_bad/pending tatoosh_port tatoosh \
	  > $(BUILD)/check_slack_bad.log 2>&1; then \
	  cat $(BUILD)/check_slack_bad.log; echo "check_slack passed bad reports"; exit 1; \
	else \
	  cat $(BUILD)/check_slack_bad.log; echo "check_slack failed on the bad reports, as it must"; \
	fi
	@if $(SLACK_CHECK) --build tests/cases/slack_bad --pending tests/cases/slack_bad/pending --stage final \
	  tatoosh_port tatoosh > $(BUILD)/check_slack_final_bad.log 2>&1; then \
	  cat $(BUILD)/check_slack_final_bad.log; echo "check_slack passed a layout with router violations"; exit 1; \
	else \
	  cat $(BUILD)/check_slack_final_bad.log; echo "check_slack failed on the router violations, as it must"; \
	fi
	@for case in pending:hold pending_short:setup; do \
	  rows=$${case%%:*}; check=$${case##*:}; log=$(BUILD)/check_slack_waiver_$$rows.log; \
	  $(SLACK_CHECK) --build tests/cases/slack_waiver_bad --pending tests/cases/slack_waiver_bad/$$rows --stage eco \
	    tatoosh > $$log 2>&1; status=$$?; cat $$log; \
	  if [ $$status = 0 ] || ! grep -q "^FAIL tatoosh $$check" $$log; then \
	    echo "check_slack did not fail the $$check figure that $$rows leaves open"; exit 1; fi; \
	  echo "check_slack failed the $$check figure that $$rows does not hold open, as it must"; \
	done

# TARGETS THE BUILD NAMES
.PHONY: place floorplan-check slack-check

place: pnr

floorplan-check: pnr-check pnr-check-bad

slack-check: pnr-slack pnr-slack-bad
