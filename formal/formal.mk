MURPHI_DIR     := $(BUILD)/murphi
MURPHI_LIMIT   := 300
RUMUR_FLAGS    := --pack-state off
MESSAGE_BOUND  := 24
PIPELINE_BOUND := 40

# planted bugs, one sed script per model
BUG_message_epoch    := s/^  rel := (w.epoch + EPOCHS - ee) % EPOCHS;$$/  rel := 0;/
BUG_pipeline_merge   := /^    -- scan reads, merged/{n;s/^    seen := bitmap;$$/    seen := unmerged;/;}; s/^    -- bank writes$$/    unmerged := bitmap;\n    -- bank writes/; s/^    acked_now: boolean;$$/    acked_now: boolean;\n    unmerged: array[bank_t] of array[group_t] of bitmap_word_t;/

.PHONY: model model-bugs model-traces

# $(1) name, $(2) model source, $(3) depth bound
define murphi_run
	@command -v rumur >/dev/null || { echo "rumur not installed"; exit 1; }
	rumur $(RUMUR_FLAGS) --bound $(3) --output $(MURPHI_DIR)/$(1).c $(2)
	gcc -O2 -mcx16 -o $(MURPHI_DIR)/$(1) $(MURPHI_DIR)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MURPHI_LIMIT) $(MURPHI_DIR)/$(1) > $(MURPHI_DIR)/$(1).log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	echo "$(1): exit $$rc, $$((end - start)) s, $$(grep -h 'rules fired in' $(MURPHI_DIR)/$(1).log | tail -1 | sed 's/^[[:space:]]*//')" \
	  | tee $(MURPHI_DIR)/$(1).summary; \
	echo $$rc > $(MURPHI_DIR)/$(1).rc
endef

model:
	@mkdir -p $(MURPHI_DIR)
	$(call murphi_run,message,formal/message.m,$(MESSAGE_BOUND))
	$(call murphi_run,pipeline,formal/pipeline.m,$(PIPELINE_BOUND))
	@for m in message pipeline; do \
	  rc=$$(cat $(MURPHI_DIR)/$$m.rc); \
	  if [ "$$rc" = 124 ]; then echo "$$m: over $(MURPHI_LIMIT) s"; exit 1; fi; \
	  if [ "$$rc" != 0 ] || ! grep -q 'No error found' $(MURPHI_DIR)/$$m.log; then \
	    grep -h -A2 'error trace for' $(MURPHI_DIR)/$$m.log; echo "$$m: FAILED"; exit 1; fi; \
	done
	@echo "model: both models pass"

# Each bugged copy must fail with a counterexample, never time out or pass.
model-bugs:
	@mkdir -p $(MURPHI_DIR)
	sed '$(BUG_message_epoch)' formal/message.m > $(MURPHI_DIR)/message_epoch.m
	sed '$(BUG_pipeline_merge)' formal/pipeline.m > $(MURPHI_DIR)/pipeline_merge.m
	@for m in message_epoch pipeline_merge; do \
	  base=$${m%%_*}; \
	  if cmp -s formal/$$base.m $(MURPHI_DIR)/$$m.m; then echo "$$m: sed changed nothing"; exit 1; fi; \
	done
	$(call murphi_run,message_epoch,$(MURPHI_DIR)/message_epoch.m,$(MESSAGE_BOUND))
	$(call murphi_run,pipeline_merge,$(MURPHI_DIR)/pipeline_merge.m,$(PIPELINE_BOUND))
	@for m in message_epoch pipeline_merge; do \
	  rc=$$(cat $(MURPHI_DIR)/$$m.rc); \
	  if [ "$$rc" = 124 ]; then echo "$$m: over $(MURPHI_LIMIT) s"; exit 1; fi; \
	  if ! grep -q 'error trace for' $(MURPHI_DIR)/$$m.log; then echo "$$m: bug not caught"; exit 1; fi; \
	  grep -h -A2 'error trace for' $(MURPHI_DIR)/$$m.log | tail -1; \
	  python3 formal/cex_trace.py $${m%%_*} $(MURPHI_DIR)/$$m.log $${m#*_} $(MURPHI_DIR)/murphi_$$m.trace || exit 1; \
	done
	@echo "model-bugs: every planted bug caught"

# Counterexamples differ from run to run, so the committed traces are refreshed only on request.
model-traces: model-bugs
	cp $(MURPHI_DIR)/murphi_message_epoch.trace $(MURPHI_DIR)/murphi_pipeline_merge.trace tests/cases/
