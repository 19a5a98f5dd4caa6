# Murphi models: rumur generates a C verifier, which is compiled and run with a time-out.

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

# checks that must pass
MODEL_PASS := protocol protocol_pointers2 pipeline pipeline_records2

# broken variants that must fail with the named error
MODEL_FAULTS := \
	protocol_ack_at_once_use_once \
	protocol_ack_at_once_keep \
	protocol_request_before_eack \
	pipeline_no_set_hazard \
	pipeline_no_write_slot \
	pipeline_no_space_stall \
	pipeline_no_spare_rule

protocol_SOURCE := protocol
protocol_SETTINGS :=

protocol_pointers2_SOURCE := protocol
protocol_pointers2_SETTINGS := POINTER_COUNT=2 PROGRESS_CHECK=false

pipeline_SOURCE := pipeline
pipeline_SETTINGS :=

pipeline_records2_SOURCE := pipeline
pipeline_records2_SETTINGS := AGENT_COUNT=1 RECORD_COUNT=2

protocol_ack_at_once_use_once_SOURCE := protocol
protocol_ack_at_once_use_once_SETTINGS := INVALIDATION_RULE=1
protocol_ack_at_once_use_once_ERROR := GU without a valid shared copy

protocol_ack_at_once_keep_SOURCE := protocol
protocol_ack_at_once_keep_SETTINGS := INVALIDATION_RULE=2
protocol_ack_at_once_keep_ERROR := invariant "every copy is tracked" failed

protocol_request_before_eack_SOURCE := protocol
protocol_request_before_eack_SETTINGS := REQUEST_BEFORE_EACK=true
protocol_request_before_eack_ERROR := invariant "every copy is tracked" failed

pipeline_no_set_hazard_SOURCE := pipeline
pipeline_no_set_hazard_SETTINGS := SET_HAZARD_STALL=false
pipeline_no_set_hazard_ERROR := stale read

pipeline_no_write_slot_SOURCE := pipeline
pipeline_no_write_slot_SETTINGS := WRITE_SLOT_STALL=false
pipeline_no_write_slot_ERROR := macro read and written in one cycle

pipeline_no_space_stall_SOURCE := pipeline
pipeline_no_space_stall_SETTINGS := SPACE_STALL=false
pipeline_no_space_stall_ERROR := queue overflow

pipeline_no_spare_rule_SOURCE := pipeline
pipeline_no_spare_rule_SETTINGS := SPARE_RULE=false
pipeline_no_spare_rule_ERROR := no record for a round

.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin

.PHONY: model model-faults
model: $(MODEL_PASS:%=$(MODEL_OUT)/%.pass) model-faults
model-faults: $(MODEL_FAULTS:%=$(MODEL_OUT)/%.fail)

$(MODEL_OUT):
	mkdir -p $@

# A variant is the model with some constants set to other values.
$(MODEL_OUT)/%.m: $(MODEL_SRC)/protocol.m $(MODEL_SRC)/pipeline.m $(MODEL_SRC)/model.mk | $(MODEL_OUT)
	cp $(MODEL_SRC)/$($*_SOURCE).m $@.tmp
	for setting in $($*_SETTINGS); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name : " $@.tmp || { echo "$$name is not a constant of $($*_SOURCE).m"; exit 1; }; \
	  sed -i "s/^  $$name : .*;/  $$name : $$value;/" $@.tmp; \
	done
	mv $@.tmp $@

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_OUT)/$*.log 2>&1 || { tail -40 $(MODEL_OUT)/$*.log; echo "model $* failed or timed out"; exit 1; }
	grep -q "No error found" $(MODEL_OUT)/$*.log
	grep "states, " $(MODEL_OUT)/$*.log
	touch $@

# The verifier must stop with the expected error, not pass and not time out.
$(MODEL_OUT)/%.fail: $(MODEL_OUT)/%.bin
	status=0; timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "fault $* was not found"; exit 1; fi
	grep -F -q '$($*_ERROR)' $(MODEL_OUT)/$*.log || { echo "fault $* stopped on another error"; tail -40 $(MODEL_OUT)/$*.log; exit 1; }
	echo "fault $* found: $($*_ERROR)"
	touch $@
