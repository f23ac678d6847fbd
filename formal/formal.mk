MURPHI_DIR     := $(BUILD)/murphi
MURPHI_LIMIT   := 300
MURPHI_THREADS := 15
RUMUR_FLAGS    := --pack-state off --threads $(MURPHI_THREADS)

# The whole message model does not complete in the limit, so it runs in four cuts, one sed
# script each. Every substitution must change exactly one line.
CUT_message_cache    := s/^  OUTSTANDING: 3;/  OUTSTANDING: 1;/; s/^  LINK_LOSS:  true;/  LINK_LOSS:  false;/; s/^  PINS_QUEUE: true;/  PINS_QUEUE: false;/; s/^  SILENCE:    true;/  SILENCE:    false;/; s/^  EARLY:      true;/  EARLY:      false;/; s/^  BACKSTOP:   true;/  BACKSTOP:   false;/
CUT_message_rings    := s/^  OUTSTANDING: 3;/  OUTSTANDING: 1;/; s/^  EVICTION:   true;/  EVICTION:   false;/; s/^  BANK_QUEUE: true;/  BANK_QUEUE: false;/; s/^  SILENCE:    true;/  SILENCE:    false;/; s/^  PINS_QUEUE: true;/  PINS_QUEUE: false;/; s/^  BACKSTOP:   true;/  BACKSTOP:   false;/
CUT_message_backstop := s/^  OUTSTANDING: 3;/  OUTSTANDING: 1;/; s/^  EVICTION:   true;/  EVICTION:   false;/; s/^  BANK_QUEUE: true;/  BANK_QUEUE: false;/; s/^  SILENCE:    true;/  SILENCE:    false;/; s/^  PINS_QUEUE: true;/  PINS_QUEUE: false;/; s/^  EARLY:      true;/  EARLY:      false;/
CUT_message_pins     := s/^  EVICTION:   true;/  EVICTION:   false;/; s/^  BANK_QUEUE: true;/  BANK_QUEUE: false;/; s/^  LINK_LOSS:  true;/  LINK_LOSS:  false;/; s/^  PROGRESS:   true;/  PROGRESS:   false;/; s/^  BACKSTOP:   true;/  BACKSTOP:   false;/; s/^  EARLY:      true;/  EARLY:      false;/
CUT_pipeline         :=
CUT_rewind           :=

RUNS := message_cache message_rings message_backstop message_pins pipeline rewind

# planted bugs, each on top of the cut it belongs to
BUGS := message_epoch message_busy message_behind message_pending message_escape pipeline_merge rewind_split \
        rewind_events rewind_room

BUG_message_epoch   := s/^  rel := (w.epoch + EPOCHS - ee) % EPOCHS;$$/  rel := 0;/
BUG_message_busy    := s/^  evict.phase = EV_REMOVED \& !bank_busy \&$$/  evict.phase = EV_REMOVED \&/
BUG_message_behind  := s/^  line.behind := has_parked(evict.into);$$/  line.behind := false;/
BUG_message_pending := s/^  !line.pending$$/  true/
BUG_message_escape  := s/^    send_waits(k) \& !room(k) \&$$/    false \&/
BUG_rewind_split    := s/^  return credits < ISSUE \& parked/  return credits < CREDITS \& parked/
BUG_rewind_events   := s/^  return miss_used < EVENT_ROOM;$$/  return miss_used < MISS;/
BUG_rewind_room     := s/^  return credits < ISSUE \& parked + credits < PARK_CAP \& miss_used + credits < MISS;$$/  return credits < ISSUE;/
BUG_pipeline_merge  := /^    -- scan reads, merged/{n;s/^    seen := bitmap;$$/    seen := unmerged;/;}; s/^    -- bank writes$$/    unmerged := bitmap;\n    -- bank writes/; s/^    acked_now: boolean;$$/    acked_now: boolean;\n    unmerged: array[bank_t] of array[group_t] of bitmap_word_t;/

model_source = formal/$(firstword $(subst _, ,$(1))).m

.PHONY: model model-bugs model-traces

# $(1) run name, $(2) sed script: cut copy of the model with its line count checked
define murphi_cut
	@sed '$(2)' $(call model_source,$(1)) > $(MURPHI_DIR)/$(1).m
	@want=$$(printf '%s' '$(2)' | grep -o 's/^' | wc -l); \
	got=$$(diff $(call model_source,$(1)) $(MURPHI_DIR)/$(1).m | grep -c '^>'); \
	if [ "$$want" != "$$got" ]; then echo "$(1): cut changed $$got lines, expected $$want"; exit 1; fi
endef

# $(1) run name; the run fails on a crash, a time-out or a missing summary line
define murphi_run
	@command -v rumur >/dev/null || { echo "rumur not installed"; exit 1; }
	rumur $(RUMUR_FLAGS) --output $(MURPHI_DIR)/$(1).c $(MURPHI_DIR)/$(1).m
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
	$(call murphi_cut,message_cache,$(CUT_message_cache))
	$(call murphi_run,message_cache)
	$(call murphi_cut,message_rings,$(CUT_message_rings))
	$(call murphi_run,message_rings)
	$(call murphi_cut,message_backstop,$(CUT_message_backstop))
	$(call murphi_run,message_backstop)
	$(call murphi_cut,message_pins,$(CUT_message_pins))
	$(call murphi_run,message_pins)
	$(call murphi_cut,pipeline,$(CUT_pipeline))
	$(call murphi_run,pipeline)
	$(call murphi_cut,rewind,$(CUT_rewind))
	$(call murphi_run,rewind)
	@status=0; for m in $(RUNS); do \
	  rc=$$(cat $(MURPHI_DIR)/$$m.rc); \
	  if [ "$$rc" = 124 ]; then echo "$$m: over $(MURPHI_LIMIT) s, state space not complete"; status=1; continue; fi; \
	  if [ "$$rc" != 0 ] || ! grep -q 'No error found' $(MURPHI_DIR)/$$m.log || \
	     ! grep -q 'rules fired in' $(MURPHI_DIR)/$$m.log; then \
	    grep -h -i -m3 'failed\|violated\|deadlock' $(MURPHI_DIR)/$$m.log; echo "$$m: FAILED"; status=1; fi; \
	done; exit $$status


# Each bugged copy must fail with a counterexample, never time out or pass.
model-bugs:
	@mkdir -p $(MURPHI_DIR)
	$(call murphi_cut,message_epoch,$(CUT_message_cache); $(BUG_message_epoch))
	$(call murphi_run,message_epoch)
	$(call murphi_cut,message_busy,$(CUT_message_cache); $(BUG_message_busy))
	$(call murphi_run,message_busy)
	$(call murphi_cut,message_behind,$(CUT_message_cache); $(BUG_message_behind))
	$(call murphi_run,message_behind)
	$(call murphi_cut,message_pending,$(CUT_message_cache); $(BUG_message_pending))
	$(call murphi_run,message_pending)
	$(call murphi_cut,message_escape,$(CUT_message_rings); $(BUG_message_escape))
	$(call murphi_run,message_escape)
	$(call murphi_cut,pipeline_merge,$(CUT_pipeline); $(BUG_pipeline_merge))
	$(call murphi_run,pipeline_merge)
	$(call murphi_cut,rewind_split,$(CUT_rewind); $(BUG_rewind_split))
	$(call murphi_run,rewind_split)
	$(call murphi_cut,rewind_events,$(CUT_rewind); $(BUG_rewind_events))
	$(call murphi_run,rewind_events)
	$(call murphi_cut,rewind_room,$(CUT_rewind); $(BUG_rewind_room))
	$(call murphi_run,rewind_room)
	@for m in $(BUGS); do \
	  rc=$$(cat $(MURPHI_DIR)/$$m.rc); \
	  if [ "$$rc" = 124 ]; then echo "$$m: over $(MURPHI_LIMIT) s"; exit 1; fi; \
	  if [ "$$rc" = 0 ] || ! grep -q -i 'error trace for\|property .* violated' $(MURPHI_DIR)/$$m.log; then \
	    echo "$$m: bug not caught"; exit 1; fi; \
	  grep -h -i -m1 'failed\|violated\|deadlock' $(MURPHI_DIR)/$$m.log; \
	done
	@for m in message_epoch pipeline_merge; do \
	  python3 formal/cex_trace.py $${m%%_*} $(MURPHI_DIR)/$$m.log $${m#*_} $(MURPHI_DIR)/murphi_$$m.trace || exit 1; \
	done
	@echo "model-bugs: every planted bug caught"

# Counterexamples differ from run to run, so the committed traces are refreshed only on request.
model-traces: model-bugs
	cp $(MURPHI_DIR)/murphi_message_epoch.trace $(MURPHI_DIR)/murphi_pipeline_merge.trace tests/cases/
