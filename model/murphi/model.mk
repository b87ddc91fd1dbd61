# Protocol model checks

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS ?=

# The message model ends in a state with nothing left to do, so only a
# state without any enabled rule counts as a deadlock. The pipeline model
# has a free-running clock and relies on its liveness property instead.
MODEL_CHECK_messages := --deadlock-detection stuck
MODEL_CHECK_pipeline := --deadlock-detection off

.PHONY: model model-mutants
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_BUILD)/messages.log $(MODEL_BUILD)/pipeline.log

# Generate and compile a verifier
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	@echo "model: generating $@"
	$(RUMUR) --quiet $(if $(MODEL_THREADS),--threads $(MODEL_THREADS)) $(MODEL_CHECK_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run a verifier and keep its log only when it passes
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@if $< > $@.part 2>&1; then \
	  mv $@.part $@; \
	  grep -E 'No error found|states,' $@; \
	else \
	  grep -E -A2 'error trace for the error|liveness property' $@.part; \
	  grep '^Rule' $@.part | head -n 40; \
	  echo "model: $* FAILED, full log in $@.part"; \
	  exit 1; \
	fi

# Each mutant turns one rule off and must fail with the named error. The
# cover list is cleared because a mutant can make a cover unreachable, and
# the verifier then stops before it checks liveness.
define model_mutant
$(MODEL_BUILD)/mutants/$(1)-$(2).log: $(MODEL_SOURCE)/$(1).m
	@mkdir -p $$(@D)
	@echo "model: $(1) with $(2) must fail ($(3))"
	sed -e 's/^  $(2) : false;/  $(2) : true;/' \
	    -e 's/^  CHECK_CASES : true;/  CHECK_CASES : false;/' $$< > $$(basename $$@).m
	grep -q '^  $(2) : true;' $$(basename $$@).m
	$(RUMUR) --quiet --threads 1 $(MODEL_CHECK_$(1)) --output $$(basename $$@).c $$(basename $$@).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$(basename $$@).verifier $$(basename $$@).c -lpthread
	@if $$(basename $$@).verifier > $$@.part 2>&1; then \
	  echo "model: $(1) with $(2) passed, so the check is blind to it"; \
	  exit 1; \
	fi
	@grep -q '$(3)' $$@.part || { echo "model: $(1) with $(2) failed for another reason, see $$@.part"; exit 1; }
	@mv $$@.part $$@
	@echo "model: $(1) with $(2) found the counterexample"

MODEL_MUTANT_LOGS += $(MODEL_BUILD)/mutants/$(1)-$(2).log
endef

$(eval $(call model_mutant,messages,NO_HOME_WAIT,CPU read returned stale data))
$(eval $(call model_mutant,messages,EARLY_READ,DMA read passed an earlier posted write))
$(eval $(call model_mutant,messages,EARLY_COMMIT,CPU saw a later DMA write but then read stale data))
$(eval $(call model_mutant,messages,PLANNED_PARK,deadlock))
$(eval $(call model_mutant,messages,NO_ID_COMPARE,late response other than RspI))
$(eval $(call model_mutant,messages,SNOOP_BEFORE_LATE_RESPONSE,second snoop parked on one entry))
$(eval $(call model_mutant,messages,HELD_SNOOP_GIVES_UP,oldest write loses a bounded number of grants))
$(eval $(call model_mutant,pipeline,NO_SNOOP_PRIORITY,R2: snoop stalled behind a merge write))
$(eval $(call model_mutant,pipeline,NO_OUTPUT_RESERVE,R2: snoop data later than six cycles))
$(eval $(call model_mutant,pipeline,NO_STAGE_FOUR_BYPASS,R1: snoop data lost a written byte))
$(eval $(call model_mutant,pipeline,MERGE_AFTER_MATCH,R1: snoop data lost a written byte))
$(eval $(call model_mutant,pipeline,WRITEBACK_AFTER_MATCH,R1: line left twice))
$(eval $(call model_mutant,pipeline,HIT_FROM_TAG_ONLY,snoop hit a line that is not held))
$(eval $(call model_mutant,pipeline,NO_TAG_BUFFER_CHECK,R4: snoop compared a stale tag))
$(eval $(call model_mutant,pipeline,NO_OWNED_LINE_WRITEBACK,R3: every request leaves the tracker input))
$(eval $(call model_mutant,pipeline,NO_HELD_SNOOP_RETURN,R5: every held snoop is answered))

model-mutants: $(MODEL_MUTANT_LOGS)
