# PROTOCOL MODELS
MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline pipeline_bank_pair
MODEL_RUMUR := rumur --threads 4 --deadlock-detection stuck
MODEL_CC := cc -O2 -mcx16 -std=c11

# A verifier that runs past five minutes is stopped, and the run fails.
MODEL_LIMIT := 300

# Each model has one rule behind a constant switch. With the switch off the
# checker must find the violation, and its trace is kept.
MODEL_SWITCH_messages := HoldToResponse
MODEL_SWITCH_pipeline := SkidRule
MODEL_TRACE_messages := messages_hold_released_at_last_w
MODEL_TRACE_pipeline := pipeline_skid_rule_off

.PHONY: model model-counterexamples
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

MODEL_TRACES := $(foreach name,$(MODEL_NAMES),$(if $(MODEL_TRACE_$(name)),$(MODEL_BUILD)/$(MODEL_TRACE_$(name)).txt))

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log) $(MODEL_TRACES)

# MODEL SOURCES
$(MODEL_BUILD)/%.m: model/%.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/%_switch_off.m: model/%.m
	mkdir -p $(@D)
	sed 's/^\( *$(MODEL_SWITCH_$*)\): true;/\1: false;/' $< > $@
	! cmp -s $< $@

# The pipeline with the bank arbitration of the proposed change.
$(MODEL_BUILD)/pipeline_bank_pair.m: model/pipeline.m
	mkdir -p $(@D)
	sed 's/^\( *BankPairDrain\): false;/\1: true;/' $< > $@
	! cmp -s $< $@

# VERIFIERS
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# RUNS
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_LIMIT) $< > $@.part 2>&1 || { tail -40 $@.part; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	grep -A2 "State Space Explored" $@

# The switched-off run must fail with an error trace, which is kept without
# the undefined fields.
$(MODEL_BUILD)/messages_hold_released_at_last_w.txt: $(MODEL_BUILD)/messages_switch_off.verifier
$(MODEL_BUILD)/pipeline_skid_rule_off.txt: $(MODEL_BUILD)/pipeline_switch_off.verifier
$(MODEL_BUILD)/%.txt:
	! timeout $(MODEL_LIMIT) $< > $@.log 2>&1
	grep -q "error trace for the error" $@.log
	awk '/error trace for the error/ { keep = 1; next } /End of the error trace/ { keep = 0 } keep' $@.log \
	  | grep -v ':Undefined$$' | grep -v '^-*$$' | sed 's/^[\t ]*//' > $@
	head -1 $@

model-counterexamples: $(MODEL_TRACES)
	mkdir -p model/counterexamples
	cp $^ model/counterexamples/
