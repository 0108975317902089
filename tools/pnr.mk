# LAYOUT THROUGH PLACEMENT
PNR := /usr/bin/time -f "wall %e s, peak %M kB" laypnr -exit -threads 4
PNR_VIEWER := QT_QPA_PLATFORM=offscreen openroad -exit -threads 4
BUILD ?= build

PORT := $(BUILD)/tatoosh_port
TOP := $(BUILD)/tatoosh
PORT_VIEWS := $(PORT)/abstract/tatoosh_port.estimate.lef $(PORT)/abstract/tatoosh_port_slow.estimate.lib \
  $(PORT)/abstract/tatoosh_port_fast.estimate.lib

PNR_NETLIST_tatoosh_port ?= $(PORT)/synth/synth.v
PNR_NETLIST_tatoosh ?= $(TOP)/synth/synth.v
PNR_SDC_tatoosh_port := $(wildcard constraints/tatoosh_port.func.sdc constraints/tatoosh_port.common.sdc)
PNR_SDC_tatoosh := $(wildcard constraints/tatoosh.func.sdc constraints/tatoosh.common.sdc)
PNR_INPUTS_tatoosh := $(PORT_VIEWS)
PNR_ENV_tatoosh_port := NETLIST=$(PNR_NETLIST_tatoosh_port) SDC=constraints/tatoosh_port.func.sdc
PNR_ENV_tatoosh := NETLIST=$(PNR_NETLIST_tatoosh) SDC=constraints/tatoosh.func.sdc PARTITION_DIR=$(PORT)/abstract

.PHONY: pnr pnr-port pnr-top pnr-images pnr-check pnr-check-bad pnr-force

pnr: pnr-port pnr-top

pnr-port: $(PORT)/reports/place_slow.rpt $(PORT)/reports/place_fast.rpt $(PORT_VIEWS)

pnr-top: $(TOP)/reports/place_slow.rpt $(TOP)/reports/place_fast.rpt

pnr-force:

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

# STAGES
# $(1) level
define pnr_level
$(call pnr_step,$(BUILD)/$(1)/floorplan.odb,flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl flow/$(1)/settings.tcl \
  flow/platform.tcl $(PNR_NETLIST_$(1)) $(PNR_INPUTS_$(1)),$(1),flow/$(1)/floorplan.tcl,$(PNR_ENV_$(1)),floorplan)

$(call pnr_step,$(BUILD)/$(1)/pdn.odb,flow/pdn.tcl flow/$(1)/settings.tcl flow/platform.tcl $(PNR_INPUTS_$(1)) \
  $(BUILD)/$(1)/floorplan.odb,$(1),flow/pdn.tcl,$(PNR_ENV_$(1)),pdn)

$(call pnr_step,$(BUILD)/$(1)/scan_swap.odb,flow/scan_swap.tcl flow/$(1)/settings.tcl flow/platform.tcl \
  $(PNR_INPUTS_$(1)) $(BUILD)/$(1)/pdn.odb,$(1),flow/scan_swap.tcl,$(PNR_ENV_$(1)),scan_swap)

$(call pnr_step,$(BUILD)/$(1)/scan_stitch.odb,flow/scan_stitch.tcl flow/$(1)/settings.tcl flow/platform.tcl \
  $(PNR_INPUTS_$(1)) $(BUILD)/$(1)/scan_swap.odb,$(1),flow/scan_stitch.tcl,$(PNR_ENV_$(1)),scan_stitch)

$(call pnr_step,$(BUILD)/$(1)/place.odb,flow/place.tcl flow/$(1)/settings.tcl flow/platform.tcl $(PNR_SDC_$(1)) \
  $(PNR_INPUTS_$(1)) $(BUILD)/$(1)/scan_stitch.odb,$(1),flow/place.tcl,$(PNR_ENV_$(1)),place)

$(call pnr_step,$(BUILD)/$(1)/reports/place_slow.rpt,flow/timing.tcl flow/$(1)/settings.tcl flow/platform.tcl \
  $(PNR_SDC_$(1)) $(PNR_INPUTS_$(1)) $(BUILD)/$(1)/place.odb,$(1),flow/timing.tcl,$(PNR_ENV_$(1)) STAGE=place CORNER=slow,place_slow)

$(call pnr_step,$(BUILD)/$(1)/reports/place_fast.rpt,flow/timing.tcl flow/$(1)/settings.tcl flow/platform.tcl \
  $(PNR_SDC_$(1)) $(PNR_INPUTS_$(1)) $(BUILD)/$(1)/place.odb,$(1),flow/timing.tcl,$(PNR_ENV_$(1)) STAGE=place CORNER=fast,place_fast)
endef

$(eval $(call pnr_level,tatoosh_port))
$(eval $(call pnr_level,tatoosh))

# PARTITION VIEWS
# Each corner's timing view is written in a session of its own; the slow session also writes the LEF.
$(eval $(call pnr_step,$(PORT)/abstract/tatoosh_port_slow.estimate.lib,flow/abstract.tcl flow/tatoosh_port/settings.tcl \
  flow/platform.tcl $(PNR_SDC_tatoosh_port) $(PORT)/place.odb,tatoosh_port,flow/abstract.tcl,$(PNR_ENV_tatoosh_port) CORNER=slow,abstract_slow))
$(eval $(call pnr_step,$(PORT)/abstract/tatoosh_port_fast.estimate.lib,flow/abstract.tcl flow/tatoosh_port/settings.tcl \
  flow/platform.tcl $(PNR_SDC_tatoosh_port) $(PORT)/place.odb,tatoosh_port,flow/abstract.tcl,$(PNR_ENV_tatoosh_port) CORNER=fast,abstract_fast))
$(PORT)/abstract/tatoosh_port.estimate.lef: $(PORT)/abstract/tatoosh_port_slow.estimate.lib ;

# PICTURES
pnr-images: doc/tatoosh_port_placed.png doc/tatoosh_placed.png

doc/tatoosh_port_placed.png: $(PORT)/place.odb flow/image.tcl
	LEVEL=tatoosh_port BUILD_DIR=$(PORT) STAGE=place IMAGE=$@ IMAGE_WIDTH=900 $(PNR_VIEWER) flow/image.tcl \
	  > $(PORT)/logs/image.log 2>&1
	test -s $@

doc/tatoosh_placed.png: $(TOP)/place.odb flow/image.tcl
	LEVEL=tatoosh BUILD_DIR=$(TOP) PARTITION_DIR=$(PORT)/abstract STAGE=place IMAGE=$@ IMAGE_WIDTH=1200 \
	  $(PNR_VIEWER) flow/image.tcl > $(TOP)/logs/image.log 2>&1
	test -s $@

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

# TARGETS THE BUILD NAMES
.PHONY: place floorplan-check

place: pnr

floorplan-check: pnr-check pnr-check-bad
