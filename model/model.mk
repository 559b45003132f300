# MURPHI MODELS
MODEL_DIR := $(BUILD)/model
MODELS := slot_protocol slice_pipeline
MODEL_SECONDS := 300

.PHONY: model model-fault FORCE

model: $(foreach name,$(MODELS),$(MODEL_DIR)/$(name).result)

FORCE:

.PRECIOUS: $(MODEL_DIR)/%.sha $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin $(MODEL_DIR)/fault/%.m $(MODEL_DIR)/fault/%.c $(MODEL_DIR)/fault/%.bin

$(MODEL_DIR)/%.sha: FORCE
	@scripts/stamp.sh $@ model/$*.m

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.sha
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads $(THREADS) --output $@ model/$*.m

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Each verifier takes THREADS threads, so the runs go one at a time even under make -j.
$(MODEL_DIR)/slice_pipeline.result: | $(MODEL_DIR)/slot_protocol.result

# A run passes only on a clean, complete exploration within the time limit.
$(MODEL_DIR)/%.result: $(MODEL_DIR)/%.bin
	@rm -f $@
	@echo "model $*: running"
	@timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ]; then echo "model $*: FAIL, exit $$status (124 is the time limit), see $(MODEL_DIR)/$*.log"; exit 1; fi
	@grep -q 'No error found' $(MODEL_DIR)/$*.log || { echo "model $*: FAIL, no clean status in $(MODEL_DIR)/$*.log"; exit 1; }
	@grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*//' > $@.tmp
	@[ -s $@.tmp ] || { rm -f $@.tmp; echo "model $*: FAIL, no state count in $(MODEL_DIR)/$*.log"; exit 1; }
	@mv $@.tmp $@
	@echo "model $*: PASS, $$(cat $@)"

# FAULT VARIANTS
# Each variant is made from the committed model and must report its own error.
FAULT_DIR := $(MODEL_DIR)/fault
FAULTS := slice_pipeline.window slot_protocol.stamp

window_EDIT := s/select\[H3\] := same(s2, h2);/select[H3] := false;/
window_ERROR := S3 used a value other than the slot

stamp_EDIT := /^procedure check/,/^end;/s/slot.stamp := now;/-- stamp kept/
stamp_ERROR := completion posted twice

model-fault: $(foreach fault,$(FAULTS),$(FAULT_DIR)/$(fault).result)

$(FAULT_DIR)/%.m: $(foreach name,$(MODELS),$(MODEL_DIR)/$(name).sha)
	@mkdir -p $(@D)
	sed '$($(lastword $(subst ., ,$*))_EDIT)' model/$(firstword $(subst ., ,$*)).m > $@
	@! cmp -s model/$(firstword $(subst ., ,$*)).m $@ || { rm -f $@; echo "model-fault $*: FAIL, the edit changed nothing"; exit 1; }

$(FAULT_DIR)/%.c: $(FAULT_DIR)/%.m
	@command -v rumur > /dev/null || { echo "model-fault: rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads $(THREADS) --output $@ $<

$(FAULT_DIR)/%.bin: $(FAULT_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(FAULT_DIR)/%.result: $(FAULT_DIR)/%.bin
	@rm -f $@
	@timeout $(MODEL_SECONDS) $< > $(FAULT_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "model-fault $*: FAIL, exit $$status instead of a reported error"; exit 1; fi
	@grep -q '$($(lastword $(subst ., ,$*))_ERROR)' $(FAULT_DIR)/$*.log || { echo "model-fault $*: FAIL, expected error not reported"; exit 1; }
	@echo "model-fault $*: PASS, reports \"$($(lastword $(subst ., ,$*))_ERROR)\"" | tee $@
