# Protocol models, checked with rumur (make -f model/model.mk model)

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_LIMIT   := 300
MODEL_THREADS := 2
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off --quiet

# The slice pipeline runs twice, with duplicates and with the timeout, as
# both at once take longer than the limit
PIPE_DUPLICATES := -e 's/^  TIMEOUTS *: *[0-9]*;/  TIMEOUTS    : 0;/'
PIPE_TIMEOUT    := -e 's/^  DUPLICATES *: *[0-9]*;/  DUPLICATES  : 0;/'

# Planted faults that each model must reject, by the run that reaches them
PARENT_FAULTS          := 1 2 3
PIPE_DUPLICATES_FAULTS := 2 5 6 7 8
PIPE_TIMEOUT_FAULTS    := 3 4

.PHONY: model model-faults model-rumur model-clean

model-rumur:
	@command -v $(RUMUR) >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }

# Generate, compile and run one model: $(1) source, $(2) run name,
# $(3) fault number, $(4) extra sed expressions
define model_check
	@mkdir -p $(MODEL_BUILD)
	@sed -e 's/^  FAULT *: *[0-9]*;/  FAULT       : $(3);/' $(4) $(MODEL_DIR)/$(1).m > $(MODEL_BUILD)/$(2)_$(3).m
	@$(RUMUR) $(RUMUR_FLAGS) $(MODEL_BUILD)/$(2)_$(3).m --output $(MODEL_BUILD)/$(2)_$(3).c
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(2)_$(3) $(MODEL_BUILD)/$(2)_$(3).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(2)_$(3) > $(MODEL_BUILD)/$(2)_$(3).log 2>&1; \
	status=$$?; \
	echo "$(2) fault $(3): exit $$status after $$(( $$(date +%s) - start )) s" >> $(MODEL_BUILD)/$(2)_$(3).log; \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$(2)_$(3).log | tail -1; \
	tail -1 $(MODEL_BUILD)/$(2)_$(3).log
endef

# A clean run ends in "No error found"
define model_pass
	@grep -q "No error found" $(MODEL_BUILD)/$(1)_0.log || { grep -A2 "error trace for" $(MODEL_BUILD)/$(1)_0.log; echo "$(1): FAIL"; exit 1; }
endef

# A planted fault ends in an error trace, not in a pass or a time-out
define model_reject
	@grep -q "error trace for" $(MODEL_BUILD)/$(1)_$(2).log || { echo "$(1) fault $(2): not found"; exit 1; }
endef

model: model-rumur
	$(call model_check,rou_parent,parent,0,)
	$(call model_pass,parent)
	$(call model_check,rou_slice_pipe,pipe_duplicates,0,$(PIPE_DUPLICATES))
	$(call model_pass,pipe_duplicates)
	$(call model_check,rou_slice_pipe,pipe_timeout,0,$(PIPE_TIMEOUT))
	$(call model_pass,pipe_timeout)
	@echo "model: PASS"

# One target per planted fault: parent_fault_N, pipe_duplicates_fault_N, ...
define model_fault_target
model-faults: $(2)_fault_$(3)
.PHONY: $(2)_fault_$(3)
$(2)_fault_$(3): model-rumur
	$$(call model_check,$(1),$(2),$(3),$(4))
	$$(call model_reject,$(2),$(3))
endef

$(foreach fault,$(PARENT_FAULTS),$(eval $(call model_fault_target,rou_parent,parent,$(fault),)))
$(foreach fault,$(PIPE_DUPLICATES_FAULTS),$(eval $(call model_fault_target,rou_slice_pipe,pipe_duplicates,$(fault),$(PIPE_DUPLICATES))))
$(foreach fault,$(PIPE_TIMEOUT_FAULTS),$(eval $(call model_fault_target,rou_slice_pipe,pipe_timeout,$(fault),$(PIPE_TIMEOUT))))

model-faults:
	@echo "model-faults: PASS"

model-clean:
	rm -rf $(MODEL_BUILD)
