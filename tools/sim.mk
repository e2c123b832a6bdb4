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

# SMOKE TESTS
# The unit testbenches of tests/unit, one log each under build/unit/. A test
# passes when the simulator exits 0, its own pass line is printed and no line
# starts with FAIL or ERROR, so a crash, a timeout or a lost line fails it.
UNIT_DIR := build/unit
UNIT_TESTS := clt_front_tb clt_way_tb clt_top_tb
UNIT_TIMEOUT ?= 300

# $(call unit_run,TEST,LOG,PLUSARGS)
unit_run = timeout $(UNIT_TIMEOUT) $(SIM) sim -f $(UNIT_DIR)/files.f tests/unit/$(1).sv --top $(1) $(POPPY_FLAGS) $(3) \
             > $(2) 2>&1 && \
           grep -qE '^(PASS $(1)\b|$(1) PASSED$$)' $(2) && \
           ! grep -qE '^(FAIL|ERROR)' $(2)

.PHONY: unit unit-selftest unit-files
unit-files:
	@mkdir -p $(UNIT_DIR)
	@printf '%s\n' $(TB_RTL) > $(UNIT_DIR)/files.f

unit: unit-files
	@passed=0; failed=0; \
	$(foreach test,$(UNIT_TESTS), \
	if $(call unit_run,$(test),$(UNIT_DIR)/$(test).log); then \
	  passed=$$((passed + 1)); echo "PASS $(test)"; \
	else failed=$$((failed + 1)); echo "FAIL $(test)"; fi; ) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The top's smoke test must fail when told to expect release 1.x's ID.
unit-selftest: unit-files
	@log=$(UNIT_DIR)/clt_top_tb_wrong_id.log; \
	if $(call unit_run,clt_top_tb,$$log,+id=434C5401); then \
	  echo "FAIL unit-selftest: the top's smoke test passed with a wrong ID"; exit 1; \
	elif ! grep -q '^FAIL at cycle [0-9]*: APB read 000 gave ' $$log; then \
	  echo "FAIL unit-selftest: the top's smoke test failed, but not on the ID read"; tail -n 5 $$log; exit 1; \
	else echo "PASS unit-selftest: the top's smoke test fails on a wrong ID"; fi
