# OWN TIMING CHECKS ON THE FINAL LAYOUTS
# The router runs the scripts in scripts/ as a timer. The partition is read from its own layout, the top flat
# with the partition's netlist and SPEF in each copy. Every session loads one corner and one mode.

STA_RUN := /usr/bin/time -f "wall %e s, peak %M kB" laypnr -exit -threads 4
STA_OUT := $(BUILD)/sta
STA_LEVELS ?= tatoosh_port tatoosh
STA_CORNERS ?= slow fast
STA_MODES ?= func scan

PORT_ODB ?= $(BUILD)/tatoosh_port/layout/final.odb
PORT_SPEF ?= $(BUILD)/tatoosh_port/layout/final.spef
PORT_NETLIST ?= $(BUILD)/tatoosh_port/layout/final.v
TOP_ODB ?= $(BUILD)/tatoosh/eco/final.odb
TOP_SPEF ?= $(BUILD)/tatoosh/eco/final.spef
TOP_NETLIST ?= $(BUILD)/tatoosh/eco/final.v
PARTITION_VIEWS ?= $(BUILD)/tatoosh_port/abstract
FLAT_SUMMARY ?= runs/flat_timing.txt

STA_FILES = PORT_ODB=$(PORT_ODB) PORT_SPEF=$(PORT_SPEF) PORT_NETLIST=$(PORT_NETLIST) TOP_ODB=$(TOP_ODB) \
  TOP_SPEF=$(TOP_SPEF) TOP_NETLIST=$(TOP_NETLIST) PARTITION_DIR=$(PARTITION_VIEWS)

# sta_session = script, level, corner, mode, output stem, more environment
sta_session = LEVEL=$(2) CORNER=$(3) MODE=$(4) REPORT=$(5).rpt $(STA_FILES) $(6) $(STA_RUN) $(1) > $(5).log 2>&1

# Prints a session's verdicts, or the end of its log where it stopped before its report, and its time.
define sta_show
if [ -s $(1).rpt ]; then grep -E '^(FAIL|clock_tree |crossing_skew )' $(1).rpt; else tail -4 $(1).log; fi; \
tail -1 $(1).log
endef

.PHONY: clock-check clock-check-bad crossing-check crossing-check-bad flat-timing flat-timing-bad

# CLOCK TREE
# Insertion, skew, crossing skew and clock-path slew for each level, corner and mode. Every session runs, and the
# target fails if any failed or could not measure.
clock-check:
	@mkdir -p $(STA_OUT)/clock
	@status=0; \
	for level in $(STA_LEVELS); do for corner in $(STA_CORNERS); do for mode in $(STA_MODES); do \
	  stem=$(STA_OUT)/clock/$${level}_$${corner}_$${mode}; rm -f $$stem.rpt; \
	  $(call sta_session,scripts/clock_tree.tcl,$$level,$$corner,$$mode,$$stem) || status=1; \
	  $(call sta_show,$$stem); \
	done; done; done; \
	exit $$status

# Limits of 1 ps and a clock-path slew limit must fail each part of the check on the partition, and a missing
# SPEF must stop it.
clock-check-bad:
	@mkdir -p $(STA_OUT)/clock
	@stem=$(STA_OUT)/clock/bad_limits; rm -f $$stem.rpt; \
	if $(call sta_session,scripts/clock_tree.tcl,tatoosh_port,slow,func,$$stem,CLOCK_LIMITS=tests/cases/clock_bad/limits.tcl); then \
	  echo "clock-check-bad: the check passed limits of 1 ps"; exit 1; fi; \
	for part in insertion skew crossing slew; do \
	  grep -q "^FAIL $$part" $$stem.rpt || { $(call sta_show,$$stem); echo "clock-check-bad: no $$part failure"; exit 1; }; \
	done; \
	grep '^FAIL' $$stem.rpt; \
	stem=$(STA_OUT)/clock/bad_spef; rm -f $$stem.rpt; \
	if $(call sta_session,scripts/clock_tree.tcl,tatoosh_port,slow,func,$$stem,PORT_SPEF=tests/cases/clock_bad/none.spef); then \
	  echo "clock-check-bad: the check passed without a SPEF"; exit 1; fi; \
	grep -m 1 'no file' $$stem.log || { tail -4 $$stem.log; exit 1; }; \
	echo "clock-check-bad: failed as expected"

# CROSSING SKEW
# Divided clocks exist in the functional mode only.
crossing-check:
	@mkdir -p $(STA_OUT)/crossing
	@status=0; \
	for level in $(STA_LEVELS); do for corner in $(STA_CORNERS); do \
	  stem=$(STA_OUT)/crossing/$${level}_$${corner}; rm -f $$stem.rpt; \
	  $(call sta_session,scripts/crossing_skew.tcl,$$level,$$corner,func,$$stem) || status=1; \
	  if [ -s $$stem.rpt ]; then sed -n '/^place /,/^$$/p' $$stem.rpt; fi; \
	  $(call sta_show,$$stem); \
	done; done; \
	exit $$status

crossing-check-bad:
	@mkdir -p $(STA_OUT)/crossing
	@stem=$(STA_OUT)/crossing/bad_limits; rm -f $$stem.rpt; \
	if $(call sta_session,scripts/crossing_skew.tcl,tatoosh_port,slow,func,$$stem,CLOCK_LIMITS=tests/cases/clock_bad/limits.tcl); then \
	  echo "crossing-check-bad: the check passed a limit of 1 ps"; exit 1; fi; \
	grep -q '^FAIL crossing: [0-9]* pairs over' $$stem.rpt || { $(call sta_show,$$stem); exit 1; }; \
	grep '^FAIL' $$stem.rpt; \
	echo "crossing-check-bad: failed as expected"

# FLAT TIMING
# The top read flat, then each level on its own layout for comparison, at each corner and mode. The table of
# results goes to FLAT_SUMMARY.
flat-timing:
	@mkdir -p $(STA_OUT)/flat
	@rm -f $(STA_OUT)/flat/*.txt; status=0; \
	for scope in flat tatoosh_port tatoosh; do for corner in $(STA_CORNERS); do for mode in $(STA_MODES); do \
	  if [ $$scope = flat ]; then level=tatoosh; kind=flat; else level=$$scope; kind=level; fi; \
	  stem=$(STA_OUT)/flat/$${scope}_$${corner}_$${mode}; rm -f $$stem.rpt; \
	  $(call sta_session,scripts/flat_timing.tcl,$$level,$$corner,$$mode,$$stem,SCOPE=$$kind RESULT=$$stem.txt) \
	    || { status=1; tail -4 $$stem.log; }; \
	  echo "$$stem: $$(tail -1 $$stem.log)"; \
	done; done; done; \
	[ $$status = 0 ] || exit 1; \
	{ echo "Flat timing across the hierarchy and each level on its own, written by make flat-timing"; \
	  echo "(scripts/flat_timing.tcl). Slack in ps with the constraints' OCV derates; reports in $(STA_OUT)/flat/."; \
	  echo "top: $(TOP_NETLIST), $(TOP_SPEF), $(TOP_ODB)"; \
	  echo "partition: $(PORT_NETLIST), $(PORT_SPEF), $(PORT_ODB)"; \
	  echo ""; \
	  printf '%-13s %-6s %-5s %10s %11s %8s %10s %11s %8s\n' scope corner mode "setup WNS" "setup TNS" failing \
	    "hold WNS" "hold TNS" failing; \
	  for scope in flat tatoosh_port tatoosh; do for corner in $(STA_CORNERS); do for mode in $(STA_MODES); do \
	    printf '%-13s %-6s %-5s %10s %11s %8s %10s %11s %8s\n' $$(cat $(STA_OUT)/flat/$${scope}_$${corner}_$${mode}.txt); \
	  done; done; done; } > $(FLAT_SUMMARY); \
	cat $(FLAT_SUMMARY); \
	python3 scripts/check_flat_timing.py $(STA_OUT)/flat --pending signoff/pending

# The case holds the figures of a routed top whose flat hold miss is named short in one pending list and not at
# all in the other, so the check must fail on the flat hold figure in both.
flat-timing-bad:
	@mkdir -p $(STA_OUT)
	@for rows in pending pending_slack_only; do \
	  log=$(STA_OUT)/flat_timing_bad_$$rows.log; \
	  python3 scripts/check_flat_timing.py tests/cases/flat_timing_bad/results \
	    --pending tests/cases/flat_timing_bad/$$rows > $$log 2>&1; status=$$?; cat $$log; \
	  if [ $$status = 0 ] || ! grep -q '^FAIL flat fast func hold' $$log; then \
	    echo "flat timing passed the hold miss that $$rows does not hold open"; exit 1; fi; \
	  echo "flat timing failed the hold miss that $$rows does not hold open, as it must"; \
	done

# STATIC IR DROP OF THE TOP
# A quick check of the top's grid beside sign-off's ir check (see signoff/pending). Each partition copy draws the total of the
# partition's own sign-off power run (S-P4). The bad case keeps one feed point of each supply, and a missing
# configuration must stop the check.
IR_OUT := $(STA_OUT)/ir
IR_PARTITION_POWER_MW ?= 58.56
IR_LIMIT_PCT ?= 2.0
ir_session = TOP_ODB=$(TOP_ODB) TOP_SPEF=$(TOP_SPEF) PARTITION_DIR=$(PARTITION_VIEWS) \
  PARTITION_POWER_MW=$(IR_PARTITION_POWER_MW) LIMIT_PCT=$(IR_LIMIT_PCT) REPORT=$(1).rpt $(2) \
  $(STA_RUN) scripts/ir_drop.tcl > $(1).log 2>&1

.PHONY: ir-check ir-check-bad

ir-check:
	@mkdir -p $(IR_OUT)
	@stem=$(IR_OUT)/top; rm -f $$stem.rpt; status=0; \
	$(call ir_session,$$stem,SOURCES=signoff/tatoosh.toml) || status=1; \
	if [ -s $$stem.rpt ]; then grep -E '^(PASS|FAIL)' $$stem.rpt; else tail -4 $$stem.log; fi; \
	tail -1 $$stem.log; exit $$status

ir-check-bad:
	@mkdir -p $(IR_OUT)/bad
	@stem=$(IR_OUT)/bad/one_feed; rm -f $$stem.rpt; \
	if $(call ir_session,$$stem,SOURCES=signoff/tatoosh.toml FEED_LIMIT=1); then \
	  echo "ir-check-bad: the check passed with one feed point a supply"; exit 1; fi; \
	grep -q '^FAIL ir_drop VDD' $$stem.rpt || { tail -4 $$stem.log; echo "ir-check-bad: no VDD failure"; exit 1; }; \
	grep '^FAIL' $$stem.rpt; \
	stem=$(IR_OUT)/bad/no_sources; rm -f $$stem.rpt; \
	if $(call ir_session,$$stem,SOURCES=tests/cases/ir_bad/none.toml); then \
	  echo "ir-check-bad: the check passed without a configuration"; exit 1; fi; \
	grep -m 1 'no file' $$stem.log || { tail -4 $$stem.log; exit 1; }; \
	echo "ir-check-bad: failed as expected"
