# PROJECT CHECKS
# Scan shift through every chain, four-state reset and SLVT share. The
# simulator's own runs are in tools/checks.mk.

CHECK_DIR := build/checks
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_MODELS := model/cells/fakeram_256x128.sv

# The latest netlist of a level: the routed one once it exists.
CHECK_STAGES ?= 6_final 3_place
check_netlist = $(firstword $(foreach stage,$(CHECK_STAGES),$(wildcard build/$(1)/$(stage).v)) \
                  build/$(1)/$(lastword $(CHECK_STAGES)).v)

# A bad input must make its check fail, and for the reason given.
# $(call expect_failure,TARGET,REASON)
expect_failure = if $(MAKE) --no-print-directory $(1) > $(CHECK_DIR)/$(1).log 2>&1; then \
	  echo "$(1): passed, but the input is bad"; exit 1; \
	elif grep -q "$(2)" $(CHECK_DIR)/$(1).log; then \
	  echo "$(1): failed as it must: $$(grep -m 1 "$(2)" $(CHECK_DIR)/$(1).log | sed 's/^ *//')"; \
	else \
	  echo "$(1): failed, but not with \"$(2)\""; tail -n 8 $(CHECK_DIR)/$(1).log; exit 1; \
	fi

.PHONY: checks checks-selftest
checks: scan vt xreset assertions
checks-selftest: scan-selftest vt-selftest xreset-selftest assertions-selftest

# SCAN SHIFT
SCAN_LEVELS := clt_way clt_front clt_top
SCAN_DIR := $(CHECK_DIR)/scan

# The top takes the partitions' netlists where they exist, so that its chains
# through them are shifted as well.
SCAN_BLOCKS_clt_top = $(foreach level,clt_way clt_front,$(wildcard $(call check_netlist,$(level))))

# Bad inputs: the way's netlist with chain 0 broken, and with one flop of
# chain 0 on the inverted clock.
SCAN_NETLIST_bad-si := $(SCAN_DIR)/bad-si.v
SCAN_NETLIST_bad-clock := $(SCAN_DIR)/bad-clock.v
scan_netlist = $(or $(SCAN_NETLIST_$(1)),$(call check_netlist,$(1)))

$(SCAN_DIR)/%/files.f: FORCE
	@rm -rf $(SCAN_DIR)/$* && mkdir -p $(SCAN_DIR)/$*
	@python3 scripts/scan_shift/scan_shift.py prepare --netlist $(call scan_netlist,$*) \
	  $(addprefix --block ,$(SCAN_BLOCKS_$*)) --kit-dir $(CELL_MODEL_DIR) \
	  $(addprefix --model ,$(CHECK_MODELS)) --testbench scripts/scan_shift/scan_shift_tb.sv \
	  --out $(SCAN_DIR)/$*

$(SCAN_DIR)/bad-%.v: $(SCAN_DIR)/clt_way/files.f tests/cases/bad_inputs.py
	python3 tests/cases/bad_inputs.py scan-$* --netlist $(call check_netlist,clt_way) \
	  --chains $(SCAN_DIR)/clt_way/chains.txt --out $@

.PRECIOUS: $(SCAN_DIR)/%/files.f $(SCAN_DIR)/bad-%.v
$(SCAN_DIR)/bad-si/files.f: $(SCAN_DIR)/bad-si.v
$(SCAN_DIR)/bad-clock/files.f: $(SCAN_DIR)/bad-clock.v

define scan_level
.PHONY: scan-$(1)
scan-$(1): $(SCAN_DIR)/$(1)/sim.log
	@python3 scripts/scan_shift/scan_shift.py judge --chains $(SCAN_DIR)/$(1)/chains.json --log $$<
endef
$(foreach level,$(SCAN_LEVELS) bad-si bad-clock,$(eval $(call scan_level,$(level))))

.PHONY: scan scan-selftest
scan: $(addprefix scan-,$(SCAN_LEVELS))

scan-selftest:
	@mkdir -p $(CHECK_DIR)
	@$(call expect_failure,scan-bad-si,reaches no scan flop)
	@$(call expect_failure,scan-bad-clock,SCAN FAIL)

# SLVT SHARE
# The specification's bar on SLVT cells, in percent of the logic cells.
VT_LEVELS := clt_way clt_front clt_top
SLVT_LIMIT := 32

define vt_level
.PHONY: vt-$(1)
vt-$(1):
	@python3 scripts/vt_share.py $$(call check_netlist,$(1)) --limit $(SLVT_LIMIT)
endef
$(foreach level,$(VT_LEVELS),$(eval $(call vt_level,$(level))))

.PHONY: vt vt-selftest vt-bad
vt: $(addprefix vt-,$(VT_LEVELS))

vt-bad:
	@mkdir -p $(CHECK_DIR)/vt
	@python3 tests/cases/bad_inputs.py vt --out $(CHECK_DIR)/vt/bad.v
	@python3 scripts/vt_share.py $(CHECK_DIR)/vt/bad.v --limit $(SLVT_LIMIT)

vt-selftest:
	@mkdir -p $(CHECK_DIR)
	@$(call expect_failure,vt-bad,SLVT is 35.00% of cells, over)

# FOUR-STATE RESET
# The top from power-on with every register unknown, in RTL and as the
# synthesized netlists of its three levels.
XRESET_DIR := $(CHECK_DIR)/xreset
# $(call xreset_sources,ROOT): the RTL of a copy of the checkout under ROOT
xreset_sources = $(1)rtl/clt_pkg.sv \
	$(sort $(wildcard $(addprefix $(1),rtl/common/*.sv rtl/front/*.sv rtl/way/*.sv rtl/top/*.sv))) \
	$(sort $(wildcard $(1)model/cells/*.sv)) $(1)tb/procmon_stim_pkg.sv views/procmon/procmon_model.sv
XRESET_RTL := $(call xreset_sources,)
XRESET_MODELS := model/cells/fakeram_256x128.sv tb/procmon_stim_pkg.sv views/procmon/procmon_model.sv
XRESET_TB := scripts/x_reset/x_reset_tb.sv
XRESET_STAGE ?= 1_synth

# Bad input: res_valid without its reset.
XRESET_BAD_FILE := rtl/top/clt_result_fifo.sv
XRESET_BAD_COPY := $(XRESET_DIR)/bad/clt_result_fifo.sv

# File lists of a run. $(call xreset_rtl_files,SOURCES,LIST) and
# $(call xreset_netlist_files,TOP NETLIST,LIST), the partitions' netlists of
# the same stage beside the top's.
xreset_rtl_files = python3 scripts/x_reset/x_reset.py rtl-files $(addprefix --source ,$(1)) \
	--testbench $(XRESET_TB) --out $(2)
xreset_netlist_files = python3 scripts/x_reset/x_reset.py netlist-files --netlist $(1) \
	--block build/clt_way/$(XRESET_STAGE).v --block build/clt_front/$(XRESET_STAGE).v \
	--kit-dir $(CELL_MODEL_DIR) $(addprefix --model ,$(XRESET_MODELS)) --testbench $(XRESET_TB) --out $(2)

.PRECIOUS: $(XRESET_DIR)/%/files.f

$(XRESET_DIR)/rtl/files.f: FORCE
	@$(call xreset_rtl_files,$(XRESET_RTL),$@)

$(XRESET_DIR)/netlist/files.f: FORCE
	@$(call xreset_netlist_files,build/clt_top/$(XRESET_STAGE).v,$@)

$(XRESET_DIR)/bad/files.f: FORCE
	@mkdir -p $(dir $@)
	@python3 tests/cases/bad_inputs.py reset --rtl $(XRESET_BAD_FILE) --register res_valid --out $(XRESET_BAD_COPY)
	@$(call xreset_rtl_files,$(patsubst $(XRESET_BAD_FILE),$(XRESET_BAD_COPY),$(XRESET_RTL)),$@)

.PHONY: xreset xreset-rtl xreset-netlist xreset-bad xreset-selftest
xreset: xreset-rtl xreset-netlist

xreset-rtl: $(XRESET_DIR)/rtl/sim.log
	@python3 scripts/x_reset/x_reset.py judge --log $< --label RTL

xreset-netlist: $(XRESET_DIR)/netlist/sim.log
	@python3 scripts/x_reset/x_reset.py judge --log $< --label "$(XRESET_STAGE) netlists"

xreset-bad: $(XRESET_DIR)/bad/sim.log
	@python3 scripts/x_reset/x_reset.py judge --log $< --label "RTL without the reset of res_valid"

xreset-selftest:
	@mkdir -p $(CHECK_DIR)
	@$(call expect_failure,xreset-bad,output res_valid checked [0-9]* unknown [1-9])
