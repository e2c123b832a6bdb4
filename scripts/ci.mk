# CONTINUOUS INTEGRATION
# Function checks on the RTL, the way through placement with its proof, the
# early constraint checks of every configuration, the floorplan check, and the
# self-tests of the floorplan check and the placed-design check.

CI_LEVELS := clt_way clt_front clt_top
# The statement's configuration of each level and the grade's
CI_CONFIGURATIONS := $(foreach level,$(CI_LEVELS),$(level) $(level)_1125)
CI_JOBS ?= 4

.PHONY: ci ci-function ci-early ci-floorplan ci-floorplan-selftest
ci: ci-function ci-flow ci-early ci-floorplan ci-floorplan-selftest check-spare-selftest

# FUNCTION
# Each configuration runs the top's testbench at its own clock; the partitions
# are tested where they stand. Coverage and mutants run once, on the
# statement's top, because the grade's runs the same RTL and testbench. The
# ready tests must fail on copies of the RTL without a ready gate.
ci-function: $(addprefix ci-function-,$(CI_CONFIGURATIONS)) unit unit-selftest sim-ready-selftest
ci-function-%:
	signoff run signoff/$*.toml --only $(or $(CI_FUNCTION_CHECKS_$*),$(CI_FUNCTION_CHECKS)) -j $(CI_JOBS) --out build/signoff/ci-$*

CI_FUNCTION_CHECKS := lock,design,bench
CI_FUNCTION_CHECKS_clt_top := lock,design,bench,coverage,mutants

# EARLY CONSTRAINT CHECKS
# The way on its placed layout, the front and the top on their netlists,
# each at both clocks.
ci-early: $(addprefix ci-early-,$(CI_CONFIGURATIONS))

ci-early-clt_way ci-early-clt_way_1125: ci-early-%: place-clt_way
	signoff run signoff/$*.toml --early build/clt_way/3_place.def -j $(CI_JOBS) --out build/signoff/ci-early-$*

ci-early-clt_front ci-early-clt_front_1125: ci-early-%: synth-clt_front
	signoff run signoff/$*.toml --early build/clt_front/1_synth.v -j $(CI_JOBS) --out build/signoff/ci-early-$*

ci-early-clt_top ci-early-clt_top_1125: ci-early-%: synth-clt_top views-clt_way views-clt_front
	signoff run signoff/$*.toml --early build/clt_top/1_synth.v -j $(CI_JOBS) --out build/signoff/ci-early-$*

# FLOORPLAN AND SCAN TARGETS
ci-floorplan: place-clt_way
	python3 scripts/check_floorplan.py clt_way build/clt_way/3_place.def

# The check must fail on each faulty copy of the placed way for the reason
# planted in it: a request pin on the west edge with an SRAM turned away from
# its strip, one spare group removed, a spare NAND2 driving a function net, and
# every spare flop fed by another spare flop.
FLOORPLAN_FAULT_DIR := build/checks/floorplan_faults
FLOORPLAN_FAULTS := \
	"edges|FAIL  signal pins on their edges|FAIL  SRAMs stand in facing pairs" \
	"missing-group|FAIL  every function register is within 40 um" \
	"spare-output|FAIL  spare gate outputs are open" \
	"spare-ring|FAIL  every clock with spare groups has a spare flop whose SI comes from a function register"

# The chain through a partition is tested on a faulty copy of the placed top,
# against the partitions' placed DEFs. The copy must add the chain limit to
# the check's failures and nothing else.
FLOORPLAN_CHAIN_TOP := build/clt_top/3_place.def
FLOORPLAN_CHAIN_ARGS := --lef build/clt_way/clt_way.lef --lef build/clt_front/clt_front.lef --lef views/procmon/procmon.lef \
	--partition clt_way=build/clt_way/3_place.def --partition clt_front=build/clt_front/3_place.def
FLOORPLAN_CHAIN_LIMIT := FAIL  chains hold at most 1000 flops and none is at the limit

ci-floorplan-selftest: place-clt_way place-clt_front place-clt_top views-clt_way views-clt_front
	@mkdir -p $(FLOORPLAN_FAULT_DIR)
	@failed=0; \
	for test in $(FLOORPLAN_FAULTS); do \
	  fault=$${test%%|*}; reasons=$${test#*|}; \
	  layout=$(FLOORPLAN_FAULT_DIR)/$$fault.def; log=$(FLOORPLAN_FAULT_DIR)/$$fault.log; \
	  if ! python3 scripts/floorplan_fault.py $$fault build/clt_way/3_place.def $$layout > $$log 2>&1; then \
	    echo "FAIL  $$fault: no faulty layout written"; tail -n 3 $$log; failed=1; continue; \
	  fi; \
	  if python3 scripts/check_floorplan.py clt_way $$layout >> $$log 2>&1; then \
	    echo "FAIL  $$fault: the floorplan check passed a faulty layout"; failed=1; continue; \
	  fi; \
	  missing=; \
	  while [ -n "$$reasons" ]; do \
	    reason=$${reasons%%|*}; \
	    grep -qF -- "$$reason" $$log || missing="$$missing \"$$reason\""; \
	    case $$reasons in *"|"*) reasons=$${reasons#*|} ;; *) reasons= ;; esac; \
	  done; \
	  if [ -n "$$missing" ]; then \
	    echo "FAIL  $$fault: the check failed, but not with$$missing"; failed=1; \
	  else \
	    echo "PASS  $$fault: the check fails as it must"; \
	  fi; \
	done; \
	base=$(FLOORPLAN_FAULT_DIR)/long-chain-base.log; log=$(FLOORPLAN_FAULT_DIR)/long-chain.log; \
	python3 scripts/check_floorplan.py clt_top $(FLOORPLAN_CHAIN_TOP) $(FLOORPLAN_CHAIN_ARGS) > $$base 2>&1; \
	if ! grep -q "^check_floorplan clt_top" $$base; then \
	  echo "FAIL  long-chain: the check did not run on $(FLOORPLAN_CHAIN_TOP)"; tail -n 3 $$base; failed=1; \
	elif ! python3 scripts/floorplan_fault.py long-chain $(FLOORPLAN_CHAIN_TOP) $(FLOORPLAN_FAULT_DIR)/long-chain.def \
	     $(FLOORPLAN_CHAIN_ARGS) > $$log 2>&1; then \
	  echo "FAIL  long-chain: no faulty layout written"; tail -n 3 $$log; failed=1; \
	elif python3 scripts/check_floorplan.py clt_top $(FLOORPLAN_FAULT_DIR)/long-chain.def $(FLOORPLAN_CHAIN_ARGS) >> $$log 2>&1; then \
	  echo "FAIL  long-chain: the floorplan check passed a faulty layout"; failed=1; \
	else \
	  grep "^FAIL" $$base | sed 's/ (.*//' | sort -u > $$base.fail; \
	  grep "^FAIL" $$log | sed 's/ (.*//' | sort -u > $$log.fail; \
	  added=$$(comm -13 $$base.fail $$log.fail); \
	  if [ "$$added" = "$(FLOORPLAN_CHAIN_LIMIT)" ] && grep -qF "$(FLOORPLAN_CHAIN_LIMIT) (longest 1001," $$log; then \
	    echo "PASS  long-chain: the check fails as it must"; \
	  else \
	    echo "FAIL  long-chain: the faulty top should fail the chain limit at 1001 flops and nothing else, it added:"; \
	    echo "$$added"; failed=1; \
	  fi; \
	fi; \
	exit $$failed
