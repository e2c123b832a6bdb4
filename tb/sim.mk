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
# runs, so it runs ready_update after core_reset, ready_apb after apb and the four counter clear
# tests after inject_reset, each group as one run.
TB_RUNS := workload backpressure commands stash ecc parse core_reset ready_update apb ready_apb resets counter_reset \
           review inject_reset counter_clear clear_events clear_core_reset clear_apb_reset
TB_ARGS_resets := +verilator+rand+reset+2 +verilator+seed+7
tb_plusargs = +test=$(1) +seed=$(TB_SEED) $(TB_ARGS_$(1))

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
sim: $(TB_DIR)/verilator/Vclt_tb $(TB_DIR)/model/Vclt_model_tb
	@passed=0; failed=0; \
	if $(TB_DIR)/model/Vclt_model_tb > $(TB_DIR)/model.log 2>&1 && \
	   [ "$$(grep -E '^BENCH (PASS|FAIL)' $(TB_DIR)/model.log | tail -1)" = "BENCH PASS" ]; then \
	  passed=$$((passed + 1)); echo "PASS model"; \
	else failed=$$((failed + 1)); echo "FAIL model"; fi; \
	$(foreach run,$(TB_RUNS), \
	if timeout 300 $(TB_DIR)/verilator/Vclt_tb $(call tb_plusargs,$(run)) > $(TB_DIR)/$(run).log 2>&1 && \
	   [ "$$(grep -E '^BENCH (PASS|FAIL)' $(TB_DIR)/$(run).log | tail -1)" = "BENCH PASS" ] && \
	   ! grep -q '^BENCH FAIL' $(TB_DIR)/$(run).log; then \
	  passed=$$((passed + 1)); echo "PASS $(run)"; \
	else failed=$$((failed + 1)); echo "FAIL $(run)"; fi; ) \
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
