MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MODEL_OUT := $(MODEL_DIR)/../build/model

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_CFLAGS := -O2 -mcx16

# VARIANTS
# Each variant is a model with some constants changed. The first group must
# pass and the second must report a counterexample.

MODEL_PASS := tag_protocol resolve_pipeline resolve_distance3
MODEL_FAIL := tag_no_epoch_hold tag_no_quiet_time tag_split_in_line tag_stray_looks_last \
        resolve_forward_short resolve_idle_forward_short resolve_distance3_forward_short \
        resolve_no_stall resolve_no_release_hold

tag_protocol.from := tag_protocol
resolve_pipeline.from := resolve_pipeline
resolve_distance3.from := resolve_pipeline
resolve_distance3.set := RW_DISTANCE=3 FORWARD_DEPTH=3 EGRESS_DEPTH=4 TAGS=1

tag_no_epoch_hold.from := tag_protocol
tag_no_epoch_hold.set := EPOCH_HOLD=false
tag_no_quiet_time.from := tag_protocol
tag_no_quiet_time.set := CREDIT_QUIET=false
tag_split_in_line.from := tag_protocol
tag_split_in_line.set := ONE_COMPLETION_PER_LINE=false
tag_stray_looks_last.from := tag_protocol
tag_stray_looks_last.set := STRAYS_LOOK_LAST=true

resolve_forward_short.from := resolve_pipeline
resolve_forward_short.set := FORWARD_DEPTH=1
resolve_idle_forward_short.from := resolve_pipeline
resolve_idle_forward_short.set := FORWARD_DEPTH=1 TAGS=1
resolve_distance3_forward_short.from := resolve_pipeline
resolve_distance3_forward_short.set := RW_DISTANCE=3 FORWARD_DEPTH=2 EGRESS_DEPTH=4 TAGS=1
resolve_no_stall.from := resolve_pipeline
resolve_no_stall.set := STALL_ON_IN_FLIGHT=false
resolve_no_release_hold.from := resolve_pipeline
resolve_no_release_hold.set := RELEASE_HOLD=false

# TARGETS

.PHONY: model model-pass model-fail clean-model
.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin

model: model-pass model-fail

model-pass: $(MODEL_PASS:%=$(MODEL_OUT)/%.pass)

model-fail: $(MODEL_FAIL:%=$(MODEL_OUT)/%.fail)

clean-model:
	rm -rf $(MODEL_OUT)

# BUILD

$(MODEL_OUT)/%.m: $(MODEL_DIR)/tag_protocol.m $(MODEL_DIR)/resolve_pipeline.m $(MODEL_DIR)/model.mk
	mkdir -p $(MODEL_OUT)
	sed -e '' $(foreach s,$($*.set),-e 's/^  $(word 1,$(subst =, ,$(s))) : [^;]*;/  $(word 1,$(subst =, ,$(s))) : $(word 2,$(subst =, ,$(s)));/') \
	  $(MODEL_DIR)/$($*.from).m > $@
	$(foreach s,$($*.set),grep -q '^  $(word 1,$(subst =, ,$(s))) : $(word 2,$(subst =, ,$(s)));' $@ &&) true

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# CHECK

$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	$< > $(MODEL_OUT)/$*.log 2>&1 || true
	grep -q 'No error found' $(MODEL_OUT)/$*.log || { tail -40 $(MODEL_OUT)/$*.log; exit 1; }
	@echo "$* passed: $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_OUT)/$*.log)" | tee $@

$(MODEL_OUT)/%.fail: $(MODEL_OUT)/%.bin
	$< > $(MODEL_OUT)/$*.log 2>&1 || true
	grep -q 'error(s) found' $(MODEL_OUT)/$*.log || { tail -20 $(MODEL_OUT)/$*.log; exit 1; }
	@echo "$* failed as expected: $$(grep -m1 -A2 'error trace for the error' $(MODEL_OUT)/$*.log | tail -1 | sed 's/.*: //')" | tee $@
