# RELEASE 2.1 TESTBENCH
# tb/, model/ and TB_RUNS stay as release 2.0 has them. The patched testbench
# runs on the release 2.1 RTL and on the release 2.0 RTL with only its
# revision raised.
ECO_BENCH_DIR := build/eco_bench
ECO_TB_PATCHES := eco/revision_tb.patch eco/ready_tb.patch

# Runs as sign-off takes them. Sign-off allows twelve runs, so the ready tests
# join the core_reset and apb runs.
ECO_TB_RUNS := workload backpressure commands stash ecc parse core_reset,ready_update apb,ready_apb resets \
               counter_reset review inject_reset,counter_clear,clear_events,clear_core_reset,clear_apb_reset

# On the release 2.0 RTL the ready tests run alone. Each must fail in its own
# category, and otherwise only in ready_port, the check of both ports at every
# reset, or in register, where a write was lost. The runs without them must
# pass, or fail in ready_port alone, which their own resets can reach.
eco_comma := ,
ECO_TB_READY_TESTS := ready_apb ready_update
ECO_TB_RELEASE20_RUNS := $(subst $(eco_comma)ready_apb,,$(subst $(eco_comma)ready_update,,$(ECO_TB_RUNS)))
ECO_TB_MISSES_ready_apb := ready_apb ready_port register
ECO_TB_MISSES_ready_update := ready_update ready_port
ECO_TB_MISSES := ready_port

# $(call eco_bench_copy,NAME,RTL_PATCHES)
define eco_bench_copy
# PATCHED COPY
$(ECO_BENCH_DIR)/$(1)/stamps/src.sha: FORCE
	@$$(call content_stamp,$$@,eco/bench.mk $(2) $(ECO_TB_PATCHES) $$(shell find rtl tb model views/procmon -type f | sort))

$(ECO_BENCH_DIR)/$(1)/src/patched: $(ECO_BENCH_DIR)/$(1)/stamps/src.sha
	rm -rf $(ECO_BENCH_DIR)/$(1)/src && mkdir -p $(ECO_BENCH_DIR)/$(1)/src/views
	cp -r rtl tb model $(ECO_BENCH_DIR)/$(1)/src/
	cp -r views/procmon $(ECO_BENCH_DIR)/$(1)/src/views/
	$(foreach patch,$(2) $(ECO_TB_PATCHES),patch -d $(ECO_BENCH_DIR)/$(1)/src -p1 --no-backup-if-mismatch -s < $(patch) &&) true
	@touch $$@

# TESTBENCH BUILD
$(ECO_BENCH_DIR)/$(1)/verilator/Vclt_tb: $(ECO_BENCH_DIR)/$(1)/src/patched
	@mkdir -p $(ECO_BENCH_DIR)/$(1)/logs
	verilator $(TB_VERILATOR_FLAGS) --top-module clt_tb -Mdir $(ECO_BENCH_DIR)/$(1)/verilator \
	  $(addprefix $(ECO_BENCH_DIR)/$(1)/src/,$(TB_FILES)) \
	  > $(ECO_BENCH_DIR)/$(1)/logs/build.log 2>&1 || { tail -20 $(ECO_BENCH_DIR)/$(1)/logs/build.log; exit 1; }
endef

$(eval $(call eco_bench_copy,release21,eco/revision.patch eco/ready.patch))
$(eval $(call eco_bench_copy,release20,eco/revision.patch))

# $(call eco_bench_run,NAME,RUN): one run, with its log and its time in ms.
eco_bench_run = start=$$(date +%s%N); \
	timeout 300 $(ECO_BENCH_DIR)/$(1)/verilator/Vclt_tb $(call tb_plusargs,$(2)) > $(ECO_BENCH_DIR)/$(1)/logs/$(2).log 2>&1; \
	status=$$?; ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms))

# $(call eco_bench_passed,NAME,RUN)
eco_bench_passed = [ $$status -eq 0 ] && \
	[ "$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_BENCH_DIR)/$(1)/logs/$(2).log | tail -1)" = "BENCH PASS" ] && \
	! grep -q '^BENCH FAIL' $(ECO_BENCH_DIR)/$(1)/logs/$(2).log

# $(call eco_bench_missed,NAME,RUN,CATEGORIES): the run went to its end and
# failed in the first category, and in none outside the list.
eco_bench_missed = [ $$status -eq 0 ] && \
	[ "$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_BENCH_DIR)/$(1)/logs/$(2).log | tail -1)" = "BENCH FAIL" ] && \
	grep -q '^FAILED $(firstword $(3)): ' $(ECO_BENCH_DIR)/$(1)/logs/$(2).log && \
	[ -z "$$(sed -n 's/^FAILED \([a-z_]*\): .*/\1/p' $(ECO_BENCH_DIR)/$(1)/logs/$(2).log | \
	  grep -vxF $(addprefix -e ,$(3)))" ]

.PHONY: sim-eco-bench sim-eco-bench-release20
sim-eco-bench: $(ECO_BENCH_DIR)/release21/verilator/Vclt_tb
	@passed=0; failed=0; total=0; \
	$(foreach run,$(ECO_TB_RUNS), \
	$(call eco_bench_run,release21,$(run)); \
	if $(call eco_bench_passed,release21,$(run)); then \
	  passed=$$((passed + 1)); echo "PASS $(run) ($$ms ms)"; \
	else failed=$$((failed + 1)); echo "FAIL $(run) ($$ms ms)"; fi; ) \
	echo "$$passed passed, $$failed failed, $$total ms for all runs"; \
	[ $$failed -eq 0 ]

sim-eco-bench-release20: $(ECO_BENCH_DIR)/release20/verilator/Vclt_tb
	@passed=0; failed=0; total=0; \
	$(foreach run,$(ECO_TB_RELEASE20_RUNS), \
	$(call eco_bench_run,release20,$(run)); \
	if $(call eco_bench_passed,release20,$(run)); then \
	  passed=$$((passed + 1)); echo "PASS $(run) ($$ms ms)"; \
	elif $(call eco_bench_missed,release20,$(run),$(ECO_TB_MISSES)); then \
	  passed=$$((passed + 1)); echo "MISSED $(run) in ready_port alone ($$ms ms):"; \
	  grep -E '^ERROR' $(ECO_BENCH_DIR)/release20/logs/$(run).log | head -n 2 | sed 's/^/  /'; \
	else failed=$$((failed + 1)); echo "FAIL $(run) ($$ms ms)"; fi; ) \
	$(foreach test,$(ECO_TB_READY_TESTS), \
	$(call eco_bench_run,release20,$(test)); \
	if $(call eco_bench_missed,release20,$(test),$(ECO_TB_MISSES_$(test))); then \
	  passed=$$((passed + 1)); echo "MISSED $(test), as it must on release 2.0 ($$ms ms):"; \
	else failed=$$((failed + 1)); echo "FAIL $(test): not the expected miss on release 2.0:"; fi; \
	grep -E '^(ERROR|FAILED)' $(ECO_BENCH_DIR)/release20/logs/$(test).log | head -n 4 | sed 's/^/  /'; ) \
	echo "$$passed as expected, $$failed not"; \
	[ $$failed -eq 0 ]
