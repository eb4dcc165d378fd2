# Murphi protocol models

MODEL_BUILD := build/model_murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 600
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off
MODEL_CC := cc -O2 -mcx16

.PHONY: model model-messages model-pipeline model-variants

model: model-messages model-pipeline

# Generate, compile and run one model. A run passes only when rumur reports no error, which includes every cover reached.
# $(1) model name, $(2) source, $(3) log name
define run_model
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@echo "model $(3): generating"
	@rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(3).c $(2)
	@$(MODEL_CC) -o $(MODEL_BUILD)/$(3) $(MODEL_BUILD)/$(3).c -lpthread
	@echo "model $(3): checking, log in $(MODEL_BUILD)/$(3).log"
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(3) > $(MODEL_BUILD)/$(3).log 2>&1 || status=$$?; \
	  grep -E '^[[:space:]]+cover ' $(MODEL_BUILD)/$(3).log || true; \
	  grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(3).log || true; \
	  if [ $$status -eq 124 ]; then echo "model $(3): FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(3).log; then \
	    grep -E -A3 'error|deadlock' $(MODEL_BUILD)/$(3).log | grep -v 'states explored' | head -20; \
	    echo "model $(3): FAIL"; exit 1; fi; \
	  echo "model $(3): PASS"
endef

model-messages:
	$(call run_model,messages,model/messages.m,messages)

model-pipeline:
	$(call run_model,pipeline,model/pipeline.m,pipeline)

# Variant runs. Each turns one design rule off and must fail with the expected error, which shows that the model can see that rule break.
# Entry format: model:variant:settings:expected error pattern, with settings as NAME=VALUE joined by commas and a dot for each space in the pattern.
# The quiet rule for parks shows only with three miss entries, because with two the room check already holds every park that it guards.
# The messages variants after retry-busy-bank run at other sizes, for the reasons in the section Variant runs of the models' guide.
MODEL_VARIANTS := \
  messages:admit-unit:ADMIT_COUNTS_IN_FLIGHT=false:miss.table \
  messages:park-free-slot:PARK_COUNTS_IN_FLIGHT=false:miss.table \
  messages:fill-early:FILL_WAITS_FOR_QUIET=false:list.has.closed \
  messages:park-early:PARK_WAITS_FOR_QUIET=false,ENTRIES=3,SLOTS=6:order \
  messages:fetch-fifo-only:FETCH_CHECKS_WB_PORT=false:stale.segment \
  messages:flush-early:FLUSH_WAITS_FOR_PARKED=false:flush \
  messages:flush-no-drain:FLUSH_COUNTS_WB=false:flush \
  messages:retry-busy-bank:RETRY_WAITS_FOR_QUIET=false:retry \
  messages:open-while-waiting:NOTICE_WAITS_BEHIND_LIST=false,REL_REQUESTS=1:waiting.segment.is.resident \
  messages:retry-unreserved:RETRY_RESERVES_ENTRY=false,REL_REQUESTS=1:waiting.segment.is.resident \
  messages:gather-fill:FILL_WAITS_FOR_GATHER=false,REL_REQUESTS=1:waiting.segment.is.resident \
  messages:walk-skips-head:WALK_STARTS_AT_HEAD=false,REL_REQUESTS=1:waiting.segment.is.resident \
  messages:retry-bank-open:RETRY_HOLDS_HEADS=false,SLOTS=8,REL_REQUESTS=1:another.request.s.answer.taken.as.the.retry \
  messages:gather-heads-unheld:GATHER_HOLDS_HEADS=false,SLOTS=8,REL_REQUESTS=1:order \
  messages:wait-limit:ADMIT_COUNTS_WAIT_PLACES=false,SLOTS=8,REL_REQUESTS=1:over.its.limit \
  messages:walk-during-retry:WALK_WAITS_FOR_RETRY=false,ENTRIES=2,OTHER_BANK_ENTRIES=2,SLOTS=8,HOST_REQUESTS=2,REL_REQUESTS=1:waiting.segment.is.resident \
  messages:retry-no-pair:RETRY_KEEPS_PAIR=false,SEGMENTS=5,SLOTS=4,HOST_REQUESTS=2,REL_REQUESTS=2,DISTINCT_SEGMENTS=true:deadlock \
  pipeline:no-hold:HOLD_IN_FOR_WRITE=false:data \
  pipeline:no-oldest:FORWARD_OLDEST=false:data \
  pipeline:fill-any-time:FILL_WAITS_FOR_SET=false:data \
  pipeline:no-set-lock:LOCK_SET_BEHIND_FILL=false:data \
  pipeline:dirty-word:DIRTY_BIT_MASK=false:data

model-variants:
	@mkdir -p $(MODEL_BUILD)/variants
	@failed=0; \
	for item in $(MODEL_VARIANTS); do \
	  IFS=: read -r name variant settings pattern <<< "$$item"; \
	  base=$(MODEL_BUILD)/variants/$$name-$$variant; \
	  cp model/$$name.m $$base.m; \
	  for setting in $${settings//,/ }; do \
	    constant=$${setting%%=*}; value=$${setting#*=}; \
	    sed -i -E "s/^( *$$constant :) [^;]+;/\1 $$value;/" $$base.m; \
	    grep -q "^ *$$constant : $$value;" $$base.m || { echo "variant $$name-$$variant: FAIL, constant $$constant not found"; failed=1; continue 2; }; \
	  done; \
	  echo "variant $$name-$$variant: $$settings"; \
	  rumur $(RUMUR_FLAGS) --output $$base.c $$base.m && \
	  $(MODEL_CC) -o $$base $$base.c -lpthread || { echo "variant $$name-$$variant: FAIL, build"; failed=1; continue; }; \
	  status=0; timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "variant $$name-$$variant: FAIL, time-out"; failed=1; \
	  elif grep -q 'No error found' $$base.log; then echo "variant $$name-$$variant: FAIL, no error found"; failed=1; \
	  elif grep -E -i -q "$$pattern" $$base.log; then \
	    echo "variant $$name-$$variant: found as expected, $$(grep -E -i -m1 "$$pattern" $$base.log | sed 's/^[[:space:]]*//')"; \
	  else echo "variant $$name-$$variant: FAIL, other error: $$(grep -m1 -i error $$base.log)"; failed=1; fi; \
	done; \
	exit $$failed
