# SYNTHESIS
SYNTH := gatesyn
SYNTH_ENV := TMPDIR=/tmp

# The top reads the partition as a black box, or as its Liberty view once the
# partition's layout has written one (make synth PORT_LIB=FILE).
PORT_LIB ?=

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

SYNTH_UNITS_tatoosh_port := req_ingress cpl_resolve cpl_egress credit_unit ring_node cfg_regs
SYNTH_UNITS_tatoosh := fab_rx_gearbox fab_tx_gearbox cpl_land cpl_buffer read_xbar ring_hub cfg_regs
SYNTH_BOXES_tatoosh := -blackbox tatoosh_port $(if $(PORT_LIB),-lib $(PORT_LIB))

.PHONY: synth synth-counts synth-force

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/synth.v)

synth-counts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/counts.txt)

# NETLISTS
# A level's stamp holds its options, its file list and the md5 sums of its inputs, and is rewritten only when
# they change, so synthesis reruns on changed content and not on a newer date (as after a fresh checkout). The
# design file is read for its file list alone, so a change to its bench part does not rerun synthesis.
define synth_rules
SYNTH_INPUTS_$(1) := tools/synth.tcl constraints/$(1).func.sdc $(call rtl_files,$(1)) \
  $(if $(filter tatoosh,$(1)),$(PORT_LIB))

$(BUILD)/$(1)/synth/inputs.sum: synth-force designs/$(1).json $$(SYNTH_INPUTS_$(1))
	@mkdir -p $$(@D)
	@{ echo "options $(strip $(SYNTH_BOXES_$(1)))"; echo "files $(call rtl_files,$(1))"; \
	  md5sum $$(SYNTH_INPUTS_$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sum
	mkdir -p $$(@D)
	rm -rf $$(@D)/stages
	$(SYNTH_ENV) $(SYNTH) tools/synth.tcl $(1) $$(@D) $(SYNTH_BOXES_$(1)) $(call rtl_files,$(1)) > $$(@D)/synth.log 2>&1 \
	  || { tail -30 $$(@D)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $$(@D)/synth.log

# A second build keeps each unit as a module, so that its cells can be counted.
# The level's own count and flavour shares come from the netlist build.
$(BUILD)/$(1)/synth/counts.txt: $(BUILD)/$(1)/synth/synth.v
	$(SYNTH_ENV) $(SYNTH) tools/synth.tcl $(1) $$(@D)/units $(SYNTH_BOXES_$(1)) \
	  $(foreach unit,$(SYNTH_UNITS_$(1)),-unit $(unit)) $(call rtl_files,$(1)) > $$(@D)/units.log 2>&1 \
	  || { tail -30 $$(@D)/units.log; exit 1; }
	{ echo "level $(1)"; \
	  grep -E '^(cells|registers|worst slack)' $$(@D)/synth.log; \
	  awk -f tools/synth.awk -v part=flavours $$(@D)/synth.log; \
	  awk -f tools/synth.awk -v part=units -v level=$(1) $$(@D)/units.log; \
	} > $$@
	cat $$@
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
