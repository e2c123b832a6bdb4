# CONTINUOUS INTEGRATION
# Function checks on the RTL, the way through placement with its proof, the
# early constraint checks of every level and the floorplan check.

CI_LEVELS := clt_way clt_front clt_top
CI_JOBS ?= 4

.PHONY: ci ci-function ci-early ci-floorplan ci-floorplan-selftest
ci: ci-function ci-flow ci-early ci-floorplan ci-floorplan-selftest

# FUNCTION
# Each level runs the top's testbench; the partitions are tested where they stand.
ci-function: $(addprefix ci-function-,$(CI_LEVELS))
ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION_CHECKS_$*) -j $(CI_JOBS) --out build/signoff/ci-$*

CI_FUNCTION_CHECKS_clt_top := lock,design,bench,coverage,mutants
CI_FUNCTION_CHECKS_clt_way := lock,design,bench
CI_FUNCTION_CHECKS_clt_front := lock,design,bench

# EARLY CONSTRAINT CHECKS
# The way on its placed layout, the front and the top on their netlists.
ci-early: ci-early-clt_way ci-early-clt_front ci-early-clt_top
ci-early-clt_way: place-clt_way
	signoff run signoff/clt_way.toml --early build/clt_way/3_place.def -j $(CI_JOBS) --out build/signoff/ci-early-clt_way
ci-early-clt_front: synth-clt_front
	signoff run signoff/clt_front.toml --early build/clt_front/1_synth.v -j $(CI_JOBS) --out build/signoff/ci-early-clt_front
ci-early-clt_top: synth-clt_top views-clt_way views-clt_front
	signoff run signoff/clt_top.toml --early build/clt_top/1_synth.v -j $(CI_JOBS) --out build/signoff/ci-early-clt_top

# FLOORPLAN AND SCAN TARGETS
ci-floorplan: place-clt_way
	python3 scripts/check_floorplan.py clt_way build/clt_way/3_place.def

# The check must fail on a copy of the way with one request pin moved to the
# west edge and one SRAM turned to face away from its strip.
ci-floorplan-selftest: place-clt_way
	python3 scripts/floorplan_fault.py build/clt_way/3_place.def build/checks/floorplan_fault.def
	@if python3 scripts/check_floorplan.py clt_way build/checks/floorplan_fault.def > build/checks/floorplan_fault.log; then \
	  echo "FAIL  the floorplan check passed a faulty layout"; exit 1; \
	else \
	  grep -q "FAIL  signal pins on their edges" build/checks/floorplan_fault.log && \
	  grep -q "FAIL  SRAMs stand in facing pairs" build/checks/floorplan_fault.log && \
	  echo "PASS  the floorplan check fails on the faulty layout"; \
	fi
