# RTL SIMULATION
# Every run of the testbench in Verilator, one log each under build/tb/.

TB_DIR := build/tb
TB_RTL := rtl/clt_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/front/*.sv rtl/way/*.sv rtl/top/*.sv)) \
          $(sort $(wildcard model/cells/*.sv)) tb/procmon_stim_pkg.sv views/procmon/procmon_model.sv
TB_FILES := $(TB_RTL) model/clt_model_pkg.sv tb/clt_tb_if.sv tb/clt_bench_pkg.sv tb/clt_tb.sv
TB_MODEL_FILES := rtl/clt_pkg.sv model/clt_model_pkg.sv tb/clt_model_tb.sv
TB_SEED ?= 1
TB_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                      --build-jobs $(THREADS)

# Runs, in the order that sign-off takes them; the workload comes first. Sign-off allows twelve
# runs, so it runs bucket_collisions after commands, inject_window after ecc, ready_update after
# core_reset, ready_apb after apb, resets after power_up, and inject_both_resets and the four
# counter clear tests after inject_reset, each group as one run. power_up and resets start from random flops, and a run that
# names power_up starts with it.
TB_RUNS := workload backpressure commands bucket_collisions stash ecc inject_window parse core_reset ready_update apb ready_apb \
           power_up resets \
           counter_reset review inject_reset inject_both_resets counter_clear clear_events clear_core_reset \
           clear_apb_reset
TB_ARGS_power_up := +verilator+rand+reset+2 +verilator+seed+7
TB_ARGS_resets := +verilator+rand+reset+2 +verilator+seed+7
tb_plusargs = +test=$(1) +seed=$(TB_SEED) $(TB_ARGS_$(1))

# One random start can pass by chance on a design whose flops keep a random ECC_INJECT, so
# make sim also runs power_up from these starts, each with its own presetn length and keys.
POWER_UP_SEEDS := 1 2 3 4 5 6 7 8
power_up_plusargs = +test=power_up +seed=$(1) +verilator+rand+reset+2 +verilator+seed+$(1)

# Runs too long for the bench budget of sign-off. counter_carry simulates 63 ms in about 12 minutes.
TB_LONG_RUNS := counter_carry
TB_ARGS_counter_carry := +watchdog_ms=80

$(TB_DIR)/verilator/Vclt_tb: $(TB_FILES)
	@mkdir -p $(TB_DIR)
	verilator $(TB_VERILATOR_FLAGS) --top-module clt_tb -Mdir $(TB_DIR)/verilator $(TB_FILES) \
	  > $(TB_DIR)/build.log 2>&1 || { tail -20 $(TB_DIR)/build.log; exit 1; }

$(TB_DIR)/model/Vclt_model_tb: $(TB_MODEL_FILES)
	@mkdir -p $(TB_DIR)
	verilator $(TB_VERILATOR_FLAGS) --top-module clt_model_tb -Mdir $(TB_DIR)/model $(TB_MODEL_FILES) \
	  > $(TB_DIR)/build_model.log 2>&1 || { tail -20 $(TB_DIR)/build_model.log; exit 1; }

.PHONY: sim sim-model sim-long
sim-model: $(TB_DIR)/model/Vclt_model_tb
	$(TB_DIR)/model/Vclt_model_tb > $(TB_DIR)/model.log 2>&1; tail -1 $(TB_DIR)/model.log

# A run passes when its last line of bench output is BENCH PASS.
# $(call tb_passes,LOG,PLUSARGS)
tb_passes = timeout 300 $(TB_DIR)/verilator/Vclt_tb $(2) > $(1) 2>&1 && \
	[ "$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1)" = "BENCH PASS" ] && \
	! grep -q '^BENCH FAIL' $(1)

sim: $(TB_DIR)/verilator/Vclt_tb $(TB_DIR)/model/Vclt_model_tb
	@passed=0; failed=0; \
	if $(TB_DIR)/model/Vclt_model_tb > $(TB_DIR)/model.log 2>&1 && \
	   [ "$$(grep -E '^BENCH (PASS|FAIL)' $(TB_DIR)/model.log | tail -1)" = "BENCH PASS" ]; then \
	  passed=$$((passed + 1)); echo "PASS model"; \
	else failed=$$((failed + 1)); echo "FAIL model"; fi; \
	$(foreach run,$(TB_RUNS), \
	if $(call tb_passes,$(TB_DIR)/$(run).log,$(call tb_plusargs,$(run))); then \
	  passed=$$((passed + 1)); echo "PASS $(run)"; \
	else failed=$$((failed + 1)); echo "FAIL $(run)"; fi; ) \
	$(foreach seed,$(POWER_UP_SEEDS), \
	if $(call tb_passes,$(TB_DIR)/power_up_seed$(seed).log,$(call power_up_plusargs,$(seed))); then \
	  passed=$$((passed + 1)); echo "PASS power_up from start $(seed)"; \
	else failed=$$((failed + 1)); echo "FAIL power_up from start $(seed)"; fi; ) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

sim-long: $(TB_DIR)/verilator/Vclt_tb
	@failed=0; \
	$(foreach run,$(TB_LONG_RUNS), \
	if timeout 7200 $(TB_DIR)/verilator/Vclt_tb $(call tb_plusargs,$(run)) > $(TB_DIR)/$(run).log 2>&1 && \
	   [ "$$(grep -E '^BENCH (PASS|FAIL)' $(TB_DIR)/$(run).log | tail -1)" = "BENCH PASS" ] && \
	   ! grep -q '^BENCH FAIL' $(TB_DIR)/$(run).log; then \
	  echo "PASS $(run)"; \
	else failed=$$((failed + 1)); echo "FAIL $(run)"; fi; ) \
	[ $$failed -eq 0 ]

# READY GATES SELF-TEST
# Each ready port is its register ANDed with its logic's synchronized reset. On a copy of the
# RTL with one gate removed, the directed test of that port must fail in its own category, and
# otherwise only in ready_port, the bench's check of both ports at every reset, or in register,
# where a write was lost; the test of the other port must pass. Release 2.0's RTL, which had
# neither gate, failed both tests in the same way.
READY_SELFTEST_DIR := $(TB_DIR)/ungated
READY_TESTS := ready_apb ready_update
READY_GATE_apb := assign apb_pready = apb_pready_q & apb_synced_n;
READY_UNGATED_apb := assign apb_pready = apb_pready_q;
READY_GATE_upd := assign upd_ready = upd_ready_q & front_rst_n;
READY_UNGATED_upd := assign upd_ready = upd_ready_q;
READY_FAILS_apb := ready_apb
READY_FAILS_upd := ready_update
READY_MISSES_ready_apb := ready_apb ready_port register
READY_MISSES_ready_update := ready_update ready_port

# $(call ready_selftest_copy,PORT)
define ready_selftest_copy
$(READY_SELFTEST_DIR)/$(1)/rtl/top/clt_top.sv: rtl/top/clt_top.sv
	@rm -rf $(READY_SELFTEST_DIR)/$(1)/rtl && mkdir -p $(READY_SELFTEST_DIR)/$(1) && cp -r rtl $(READY_SELFTEST_DIR)/$(1)/
	@[ "$$$$(grep -cxF '  $(READY_GATE_$(1))' $$<)" = 1 ] || { echo "no single gate of the $(1) port in $$<"; exit 1; }
	@sed -i 's/^  $(READY_GATE_$(1))$$$$/  $(READY_UNGATED_$(1))/' $$@
	@! cmp -s $$< $$@ || { echo "the $(1) gate was not removed in $$@"; exit 1; }

$(READY_SELFTEST_DIR)/$(1)/verilator/Vclt_tb: $(READY_SELFTEST_DIR)/$(1)/rtl/top/clt_top.sv $(TB_FILES)
	verilator $(TB_VERILATOR_FLAGS) --top-module clt_tb -Mdir $(READY_SELFTEST_DIR)/$(1)/verilator \
	  $(foreach file,$(TB_FILES),$(if $(filter rtl/%,$(file)),$(READY_SELFTEST_DIR)/$(1)/$(file),$(file))) \
	  > $(READY_SELFTEST_DIR)/$(1)/build.log 2>&1 || { tail -20 $(READY_SELFTEST_DIR)/$(1)/build.log; exit 1; }
endef
$(foreach port,apb upd,$(eval $(call ready_selftest_copy,$(port))))

# $(call ready_missed,LOG,CATEGORIES): the run went to its end and failed in the first category,
# and in none outside the list.
ready_missed = [ "$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1)" = "BENCH FAIL" ] && \
	grep -q '^FAILED $(firstword $(2)): ' $(1) && \
	[ -z "$$(sed -n 's/^FAILED \([a-z_]*\): .*/\1/p' $(1) | grep -vxF $(addprefix -e ,$(2)))" ]

.PHONY: sim-ready-selftest
sim-ready-selftest: $(READY_SELFTEST_DIR)/apb/verilator/Vclt_tb $(READY_SELFTEST_DIR)/upd/verilator/Vclt_tb
	@failed=0; \
	$(foreach port,apb upd,$(foreach test,$(READY_TESTS), \
	log=$(READY_SELFTEST_DIR)/$(port)/$(test).log; \
	timeout 300 $(READY_SELFTEST_DIR)/$(port)/verilator/Vclt_tb $(call tb_plusargs,$(test)) > $$log 2>&1; status=$$?; \
	$(if $(filter $(test),$(READY_FAILS_$(port))), \
	if [ $$status -eq 0 ] && $(call ready_missed,$$log,$(READY_MISSES_$(test))); then \
	  echo "PASS $(test) fails without the $(port) gate: $$(grep -m 1 '^ERROR' $$log | cut -c 1-150)"; \
	else failed=$$((failed + 1)); echo "FAIL $(test) without the $(port) gate: not the expected failure"; \
	  grep -E '^(FAILED|BENCH)' $$log | sed 's/^/  /'; fi;, \
	if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] && \
	   ! grep -q '^BENCH FAIL' $$log; then \
	  echo "PASS $(test) passes without the $(port) gate"; \
	else failed=$$((failed + 1)); echo "FAIL $(test) without the $(port) gate: it fails with its own port's gate in"; \
	  grep -E '^(FAILED|BENCH)' $$log | sed 's/^/  /'; fi;))) \
	[ $$failed -eq 0 ]
