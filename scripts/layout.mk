# LAYOUT CHECKS
# Flat timing over the levels, clocks, the monitor's interface, the analog
# supply and the IR budget, and clock path slew, on the routed layouts.
# make layout-checks runs them at the statement's clock against the
# statement's sign-off runs, and make layout-checks-1125 at the grade's clock
# against the grade's runs, each into a folder of its own.

LAYOUT_PERIOD ?= 941
LAYOUT_RUN_SUFFIX ?=
LAYOUT_CHECK_DIR ?= build/checks/layout
LAYOUT_GRADE_PERIOD := 888
LAYOUT_GRADE := LAYOUT_PERIOD=$(LAYOUT_GRADE_PERIOD) LAYOUT_RUN_SUFFIX=_1125 LAYOUT_CHECK_DIR=build/checks/layout_1125
# LAYOUT_COPIES=clt_top=DIR reads a level's 6_final.v and 6_final.spef from DIR.
LAYOUT_COPIES ?=
LAYOUT_TIMING = python3 scripts/layout_checks/timing.py $(addprefix --layout ,$(LAYOUT_COPIES)) \
	$(if $(LAYOUT_RUN_SUFFIX),--run-suffix $(LAYOUT_RUN_SUFFIX)) --out $(LAYOUT_CHECK_DIR)/timing
LAYOUT_SUPPLY := python3 scripts/layout_checks/supply.py
LAYOUT_BAD := python3 scripts/layout_checks/bad_inputs.py
LAYOUT_TOP_DEF ?= build/clt_top/6_final.def
LAYOUT_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS = $(LAYOUT_KIT_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(LAYOUT_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(LAYOUT_KIT_LEF)/fakeram_256x128.lef build/clt_way/clt_way.lef build/clt_front/clt_front.lef \
	views/procmon/procmon.lef

LAYOUT_CHECKS := layout-flat layout-clocks layout-monitor layout-vdda layout-ir layout-clock-slew \
	layout-partition-clock-slew

.PHONY: layout-checks layout-checks-1125 layout-checks-selftest $(LAYOUT_CHECKS)

# Every check runs, and the summary names each one's outcome.
layout-checks:
	@mkdir -p $(LAYOUT_CHECK_DIR); rm -f $(LAYOUT_CHECK_DIR)/summary.new
	@failed=0; for check in $(LAYOUT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(LAYOUT_CHECK_DIR)/$$check.log 2>&1; then \
	    if grep -q "^N/A" $(LAYOUT_CHECK_DIR)/$$check.log; then outcome="N/A "; else outcome=PASS; fi; \
	  else outcome=FAIL; failed=1; fi; \
	  cat $(LAYOUT_CHECK_DIR)/$$check.log; \
	  echo "$$outcome  $$check" >> $(LAYOUT_CHECK_DIR)/summary.new; \
	done; \
	echo; cat $(LAYOUT_CHECK_DIR)/summary.new; mv $(LAYOUT_CHECK_DIR)/summary.new $(LAYOUT_CHECK_DIR)/summary.txt; \
	exit $$failed

layout-checks-1125:
	@$(MAKE) --no-print-directory layout-checks $(LAYOUT_GRADE)

# TIMING
# Sessions are kept under the check folder's timing/ and rerun when a
# netlist, parasitics file, constraint, the session script or the period
# changes.
layout-flat:
	@$(LAYOUT_TIMING) flat --period $(LAYOUT_PERIOD)

layout-clocks:
	@$(LAYOUT_TIMING) clocks --period $(LAYOUT_PERIOD)

layout-monitor:
	@$(LAYOUT_TIMING) monitor --levels clt_top --period $(LAYOUT_PERIOD)

layout-clock-slew:
	@$(LAYOUT_TIMING) clock-slew --period $(LAYOUT_PERIOD)

# Sign-off's clocks check holds the registers' clock pins to 60 ps at TT.
# The partitions' clock pins of the top are held to the same limit here.
layout-partition-clock-slew:
	@$(LAYOUT_TIMING) partition-clock-slew --levels clt_top --corners TT --period $(LAYOUT_PERIOD)

# ANALOG SUPPLY AND IR BUDGET
layout-vdda:
	@$(LAYOUT_SUPPLY) vdda $(LAYOUT_TOP_DEF) --bumps flow/clt_top/bumps.tcl --lef $(LAYOUT_LEFS)

# The sign-off runs whose drop is added up over the levels. The grade's runs
# take more power per SRAM, so their drop is the larger.
LAYOUT_IR_TOP ?= build/signoff/clt_top$(LAYOUT_RUN_SUFFIX)
LAYOUT_IR_PARTITIONS ?= build/signoff/clt_way$(LAYOUT_RUN_SUFFIX) build/signoff/clt_front$(LAYOUT_RUN_SUFFIX)

layout-ir:
	@$(LAYOUT_SUPPLY) ir --top $(LAYOUT_IR_TOP) --partition $(LAYOUT_IR_PARTITIONS)

# SELF-TESTS
# Each check must fail on its bad input, for the reason given. The inputs are
# generated under build/checks/layout/bad.
LAYOUT_BAD_DIR := $(LAYOUT_CHECK_DIR)/bad
LAYOUT_BAD_CHECKS := layout-bad-flat layout-bad-period layout-bad-clocks layout-bad-clocks-top \
	layout-bad-monitor layout-bad-vdda layout-bad-ir layout-bad-clock-slew layout-bad-partition-clock-slew
.PHONY: $(LAYOUT_BAD_CHECKS)

# The way at a 600 ps clock.
layout-bad-flat:
	@$(LAYOUT_BAD) period --level clt_way --period 600 --out $(LAYOUT_BAD_DIR)/period
	@$(LAYOUT_TIMING) flat --levels clt_way --corners SS --constraints $(LAYOUT_BAD_DIR)/period \
	  --period 600 --out $(LAYOUT_BAD_DIR)/period/timing

# The same constraints, whose clock ignores the period that the check sets.
layout-bad-period:
	@$(LAYOUT_BAD) period --level clt_way --period 600 --out $(LAYOUT_BAD_DIR)/period
	@$(LAYOUT_TIMING) flat --levels clt_way --corners SS --constraints $(LAYOUT_BAD_DIR)/period \
	  --period $(LAYOUT_PERIOD) --out $(LAYOUT_BAD_DIR)/period/timing_asked

# The way's clock created on its reset port.
layout-bad-clocks:
	@$(LAYOUT_BAD) clock-port --level clt_way --out $(LAYOUT_BAD_DIR)/clock_port
	@$(LAYOUT_TIMING) clocks --levels clt_way --corners SS --constraints $(LAYOUT_BAD_DIR)/clock_port \
	  --period $(LAYOUT_PERIOD) --out $(LAYOUT_BAD_DIR)/clock_port/timing

# The top with eight buffers before the clock pin of u_way0.
layout-bad-clocks-top:
	@$(LAYOUT_BAD) clock-delay --instance u_way0 --stages 8 --out $(LAYOUT_BAD_DIR)/clock_delay
	@$(LAYOUT_TIMING) clocks --levels clt_top --corners SS --layout clt_top=$(LAYOUT_BAD_DIR)/clock_delay \
	  --period $(LAYOUT_PERIOD) --out $(LAYOUT_BAD_DIR)/clock_delay/timing

# The monitor's outputs without their early change at 0 ns.
layout-bad-monitor:
	@$(LAYOUT_BAD) monitor-window --out $(LAYOUT_BAD_DIR)/monitor
	@$(LAYOUT_TIMING) monitor --levels clt_top --corners FF --constraints $(LAYOUT_BAD_DIR)/monitor \
	  --period $(LAYOUT_PERIOD) --out $(LAYOUT_BAD_DIR)/monitor/timing

# The way with a 20 ps limit on its clock paths.
layout-bad-clock-slew:
	@$(LAYOUT_BAD) slew-limit --level clt_way --limit 20 --out $(LAYOUT_BAD_DIR)/slew
	@$(LAYOUT_TIMING) clock-slew --levels clt_way --corners SS --constraints $(LAYOUT_BAD_DIR)/slew \
	  --period $(LAYOUT_PERIOD) --out $(LAYOUT_BAD_DIR)/slew/timing

# The top with eight times the resistance and capacitance on the wire into
# the clock pin of u_way0, at TT.
layout-bad-partition-clock-slew:
	@$(LAYOUT_BAD) clock-wire --instance u_way0 --corner TT --scale 8 --out $(LAYOUT_BAD_DIR)/clock_wire
	@$(LAYOUT_TIMING) partition-clock-slew --levels clt_top --corners TT --layout clt_top=$(LAYOUT_BAD_DIR)/clock_wire \
	  --period $(LAYOUT_PERIOD) --out $(LAYOUT_BAD_DIR)/clock_wire/timing

# The top with a VDDA wire run onto its neighbour.
layout-bad-vdda:
	@mkdir -p $(LAYOUT_BAD_DIR)
	@$(LAYOUT_BAD) vdda-short $(LAYOUT_TOP_DEF) --lef $(LAYOUT_LEFS) --out $(LAYOUT_BAD_DIR)/vdda.def
	@$(LAYOUT_SUPPLY) vdda $(LAYOUT_BAD_DIR)/vdda.def --bumps flow/clt_top/bumps.tcl --lef $(LAYOUT_LEFS)

# Reports with 2.4% on VDDA, and 1.9% and 1.3% on VDD at two levels.
layout-bad-ir:
	@$(LAYOUT_BAD) drop-reports --out $(LAYOUT_BAD_DIR)/drop
	@$(LAYOUT_SUPPLY) ir --top $(LAYOUT_BAD_DIR)/drop/top --partition $(LAYOUT_BAD_DIR)/drop/partition

layout-checks-selftest:
	@mkdir -p build/checks
	@failed=0; \
	for test in "layout-bad-flat|setup overall -" "layout-bad-period|ps in the session, not the" \
	  "layout-bad-clocks|registers have no clock arrival" \
	  "layout-bad-clocks-top|top registers that face it (under 30 ps required)" \
	  "layout-bad-monitor|earliest change 3000" "layout-bad-vdda|VDDA touches net" \
	  "layout-bad-ir|over the levels (at most 3%)" "layout-bad-clock-slew|over 20 ps" \
	  "layout-bad-partition-clock-slew|u_way0/clk has"; do \
	  target=$${test%%|*}; reason=$${test#*|}; \
	  if $(MAKE) --no-print-directory $$target > build/checks/$$target.log 2>&1; then \
	    echo "FAIL  $$target: passed, but the input is bad"; failed=1; \
	  elif grep -qF -- "$$reason" build/checks/$$target.log; then \
	    echo "PASS  $$target: failed as it must: $$(grep -m 1 -F -- "$$reason" build/checks/$$target.log | sed 's/^ *//')"; \
	  else \
	    echo "FAIL  $$target: failed, but not with \"$$reason\""; tail -n 5 build/checks/$$target.log; failed=1; \
	  fi; \
	done; exit $$failed

# SIGN-OFF
# Every level is brought up to date from the checkout to GDS, partitions
# first, and the sign-off command runs on it twice, one run at a time: the
# statement's configuration at 941 ps and then the grade's at 888 ps, which
# share the level's layout. The project's own checks and the hand-off follow.
# Every step runs and gets a line in the summary.
SIGNOFF_LEVELS := clt_way clt_front clt_top
SIGNOFF_GRADE := _1125
SIGNOFF_DIR := build/checks/signoff
SIGNOFF_BUILD_clt_way := backend-clt_way
SIGNOFF_BUILD_clt_front := backend-clt_front
SIGNOFF_BUILD_clt_top ?= gds-clt_top
# Each whole run renews its configuration's row of runs/signoff.csv, which is
# then committed with the run's figures. SIGNOFF_RECORD= compares with it
# instead.
SIGNOFF_RECORD ?= --record
SIGNOFF_FLOORPLAN_LEFS_clt_top := --lef build/clt_way/clt_way.lef --lef build/clt_front/clt_front.lef \
	--lef views/procmon/procmon.lef
# The top's chains 0 to 11 are measured with the partitions' own chains.
SIGNOFF_FLOORPLAN_PARTITIONS := --partition clt_way=build/clt_way/6_final.def \
	--partition clt_front=build/clt_front/6_final.def

# make -n would still run every line that calls make, so the steps refuse it.
signoff_dry_run = $(findstring n,$(filter-out -%,$(firstword $(MAKEFLAGS))))

signoff:
	@mkdir -p $(SIGNOFF_DIR); rm -f $(SIGNOFF_DIR)/summary.txt
	@if [ -n "$(signoff_dry_run)" ]; then echo "make signoff runs its steps only without -n"; exit 0; fi; \
	status=0; \
	step() { \
	  name=$$1; shift; echo "== $$name: $$*"; \
	  if "$$@" > $(SIGNOFF_DIR)/$$name.log 2>&1; then outcome=PASS; else outcome=FAIL; status=1; fi; \
	  tail -n 4 $(SIGNOFF_DIR)/$$name.log; \
	  echo "$$outcome  $$name$${note:+ ($$note)}" >> $(SIGNOFF_DIR)/summary.txt; note=; \
	}; \
	for level in $(SIGNOFF_LEVELS); do \
	  case $$level in \
	    clt_way) target=$(SIGNOFF_BUILD_clt_way) ;; \
	    clt_front) target=$(SIGNOFF_BUILD_clt_front) ;; \
	    clt_top) target=$(SIGNOFF_BUILD_clt_top) ;; \
	  esac; \
	  configurations="$$level $${level}$(SIGNOFF_GRADE)"; \
	  $(MAKE) --no-print-directory -q $$target > /dev/null 2>&1; \
	  if [ $$? -eq 2 ]; then \
	    echo "ERROR: there is no make target $$target for the routed GDS of $$level"; \
	    echo "FAIL  build-$$level (no target $$target)" >> $(SIGNOFF_DIR)/summary.txt; status=1; \
	    for configuration in $$configurations; do \
	      echo "FAIL  signoff-$$configuration (not run, nothing was built)" >> $(SIGNOFF_DIR)/summary.txt; \
	    done; \
	    continue; \
	  fi; \
	  step build-$$level $(MAKE) --no-print-directory $$target; \
	  for configuration in $$configurations; do \
	    if [ ! -f build/$$level/6_final.gds ]; then \
	      echo "FAIL  signoff-$$configuration (not run, build/$$level/6_final.gds missing)" >> $(SIGNOFF_DIR)/summary.txt; \
	      status=1; continue; \
	    fi; \
	    step signoff-$$configuration signoff run signoff/$$configuration.toml -j 4 $(SIGNOFF_RECORD) \
	      --out build/signoff/$$configuration; \
	  done; \
	done; \
	step checks $(MAKE) --no-print-directory -k checks; \
	step sim-ready-selftest $(MAKE) --no-print-directory sim-ready-selftest; \
	step spare-plan-check $(MAKE) --no-print-directory spare-plan-check; \
	for level in $(SIGNOFF_LEVELS); do \
	  args=""; [ $$level = clt_top ] && args="$(SIGNOFF_FLOORPLAN_LEFS_clt_top) $(SIGNOFF_FLOORPLAN_PARTITIONS)"; \
	  step floorplan-$$level python3 scripts/check_floorplan.py $$level build/$$level/3_place.def $$args; \
	  step floorplan-final-$$level python3 scripts/check_floorplan.py $$level build/$$level/6_final.def --final $$args; \
	done; \
	note="$(LAYOUT_PERIOD) ps"; step layout-checks $(MAKE) --no-print-directory layout-checks; \
	note="$(LAYOUT_GRADE_PERIOD) ps"; step layout-checks-1125 $(MAKE) --no-print-directory layout-checks-1125; \
	note="from $(HANDOFF_TOP)"; step handoff $(MAKE) --no-print-directory handoff; \
	note="from $(HANDOFF_TOP)"; step handoff-check $(MAKE) --no-print-directory handoff-check; \
	echo; echo "SIGN-OFF SUMMARY"; cat $(SIGNOFF_DIR)/summary.txt; \
	exit $$status
