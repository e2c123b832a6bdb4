# ASSERTION FAULTS
# Each fault is planted in a copy of the RTL under build/assertions/FAULT, and
# its check passes only when one testbench run of that copy stops on the
# assertion that the fault breaks.

ASSERT_DIR := build/assertions
ASSERT_FAULTS := slot-collision result-overflow
ASSERT_NAME_slot-collision := u_front.no_slot_collision
ASSERT_NAME_result-overflow := u_result_fifo.overflow

# Headers and writes together, and phases of a stalled result link
ASSERT_RUN := backpressure

# $(call assert_judge,BINARY,ASSERTION,LOG)
assert_judge = timeout 300 $(1) $(call tb_plusargs,$(ASSERT_RUN)) > $(3) 2>&1; \
	if grep -q "Assertion failed in [A-Za-z_.]*\.$(2)\b" $(3); then \
	  echo "$(2) fired: $$(grep -m 1 "Assertion failed in [A-Za-z_.]*\.$(2)\b" $(3))"; \
	else \
	  echo "$(2) did not fire in $(3)"; tail -n 4 $(3); exit 1; \
	fi

.PRECIOUS: $(ASSERT_DIR)/%/verilator/Vclt_tb

# Both faults' builds read the same sources, so they share one content stamp.
$(ASSERT_DIR)/stamps/testbench.sha: FORCE
	@$(call content_stamp,$@,tests/cases/assertion_faults.py $(TB_FILES))

$(ASSERT_DIR)/%/verilator/Vclt_tb: $(ASSERT_DIR)/stamps/testbench.sha
	@rm -rf $(ASSERT_DIR)/$* && mkdir -p $(ASSERT_DIR)/$*
	@python3 tests/cases/assertion_faults.py $* --rtl rtl --out $(ASSERT_DIR)/$*/rtl
	@verilator $(TB_VERILATOR_FLAGS) --build-jobs $(THREADS) --top-module clt_tb -Mdir $(ASSERT_DIR)/$*/verilator \
	  $(patsubst rtl/%,$(ASSERT_DIR)/$*/rtl/%,$(TB_FILES)) \
	  > $(ASSERT_DIR)/$*/build.log 2>&1 || { tail -20 $(ASSERT_DIR)/$*/build.log; exit 1; }

define assert_fault
.PHONY: assertion-$(1) assertion-$(1)-unplanted
assertion-$(1): $(ASSERT_DIR)/$(1)/verilator/Vclt_tb
	@$$(call assert_judge,$$<,$(ASSERT_NAME_$(1)),$(ASSERT_DIR)/$(1)/run.log)

# Bad input: the testbench without the fault, in which the assertion must stay quiet
assertion-$(1)-unplanted: $(TB_DIR)/verilator/Vclt_tb
	@mkdir -p $(ASSERT_DIR)
	@$$(call assert_judge,$$<,$(ASSERT_NAME_$(1)),$(ASSERT_DIR)/$(1)-unplanted.log)
endef
$(foreach fault,$(ASSERT_FAULTS),$(eval $(call assert_fault,$(fault))))

.PHONY: assertions assertions-selftest
assertions: $(addprefix assertion-,$(ASSERT_FAULTS))

assertions-selftest:
	@mkdir -p $(CHECK_DIR)
	@$(foreach fault,$(ASSERT_FAULTS),$(call expect_failure,assertion-$(fault)-unplanted,$(ASSERT_NAME_$(fault)) did not fire);)
