# PROTOCOL MODELS
# Each model is translated to C, compiled and run under build/model/, and fails on any
# property, cover miss or run past five minutes.

MODEL_DIR := build/model
MODEL_SOURCES := model/murphi/command_link.m model/murphi/pipeline.m
MODEL_RUMUR_FLAGS := --threads 4 --deadlock-detection stuck --colour off
MODEL_CC_FLAGS := -O2 -mcx16

# Each rejected alternative of the design or of the CPU rules, as one constant
# changed. Every one must give a counterexample, which keeps the checks honest.
MODEL_ALTERNATIVES := \
  command_link:SENDER_CLEARS_CREDITS:true:false \
  pipeline:STASH_WRITE_STAGE:1:2 \
  pipeline:WAY_PICKS_NEWER:true:false \
  pipeline:STASH_PICKS_NEWER:true:false \
  pipeline:MERGE_BY_VERSION:true:false \
  pipeline:MAX_VERSION_GAP:3:4 \
  pipeline:MOVE_OLDER_COPY:false:true

$(MODEL_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc $(MODEL_CC_FLAGS) -o $@ $< -lpthread

.SECONDARY: $(MODEL_DIR)/command_link.c $(MODEL_DIR)/pipeline.c

.PHONY: model model-alternatives
model: $(MODEL_DIR)/command_link $(MODEL_DIR)/pipeline
	@status=0; \
	for name in command_link pipeline; do \
	  if timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 && \
	     grep -q 'No error found' $(MODEL_DIR)/$$name.log && \
	     ! grep -q ' hit 0 times' $(MODEL_DIR)/$$name.log; then \
	    echo "PASS $$name: $$(grep -E 'states, ' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "FAIL $$name: see $(MODEL_DIR)/$$name.log"; status=1; \
	  fi; \
	done; \
	exit $$status

model-alternatives:
	@mkdir -p $(MODEL_DIR)/alternatives
	@status=0; \
	for alternative in $(MODEL_ALTERNATIVES); do \
	  set -- $$(echo $$alternative | tr ':' ' '); \
	  base=$(MODEL_DIR)/alternatives/$$1_$$2; \
	  sed "s/^\(  $$2: \)$$3;/\1$$4;/" model/murphi/$$1.m > $$base.m; \
	  if cmp -s $$base.m model/murphi/$$1.m; then \
	    echo "FAIL $$1 $$2: constant not found"; status=1; continue; \
	  fi; \
	  rumur $(MODEL_RUMUR_FLAGS) --output $$base.c $$base.m 2> $$base.gen.log && \
	  cc $(MODEL_CC_FLAGS) -o $$base $$base.c -lpthread || { echo "FAIL $$1 $$2: build"; status=1; continue; }; \
	  if timeout 300 $$base > $$base.log 2>&1; then \
	    echo "FAIL $$1 $$2 = $$4: no counterexample"; status=1; \
	  elif grep -qE 'failed' $$base.log; then \
	    echo "PASS $$1 $$2 = $$4: $$(grep -E 'failed' $$base.log | head -1 | sed 's/^[[:space:]]*//; s/^.*: //')"; \
	  else \
	    echo "FAIL $$1 $$2 = $$4: run did not finish"; status=1; \
	  fi; \
	done; \
	exit $$status
