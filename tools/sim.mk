# RTL SIMULATION IN POPPY
# The testbench runs of tb/sim.mk, in four states, one log each under build/tb/poppy/.

SIM ?= poppy
POPPY_DIR := build/tb/poppy
POPPY_FLAGS = --timescale 1ns/1ps --threads 4 --seed $(TB_SEED)

.PHONY: sim-four-state
sim-four-state:
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(TB_FILES) > $(POPPY_DIR)/files.f
	@passed=0; failed=0; \
	$(foreach run,$(TB_RUNS), \
	if timeout 600 $(SIM) sim -f $(POPPY_DIR)/files.f --top clt_tb $(POPPY_FLAGS) $(call tb_plusargs,$(run)) \
	     > $(POPPY_DIR)/$(run).log 2>&1 && \
	   [ "$$(grep -E '^BENCH (PASS|FAIL)' $(POPPY_DIR)/$(run).log | tail -1)" = "BENCH PASS" ] && \
	   ! grep -q '^BENCH FAIL' $(POPPY_DIR)/$(run).log; then \
	  passed=$$((passed + 1)); echo "PASS $(run)"; \
	else failed=$$((failed + 1)); echo "FAIL $(run)"; fi; ) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
