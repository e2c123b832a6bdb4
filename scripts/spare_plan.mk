# SPARE PLAN TABLES
# The plan's generated tables come from a routed build and the grade's
# sign-off runs under BUILD/signoff, since the timing room is least at 888 ps.
SPARE_PLAN_BUILD ?= build
SPARE_PLAN_DOC ?= doc/plan.rst
SPARE_PLAN_DIR := build/spare_plan
SPARE_PLAN_RUNS = $(foreach level,clt_way clt_front clt_top,--signoff $(level)=$(SPARE_PLAN_BUILD)/signoff/$(level)_1125)
SPARE_PLAN = python3 scripts/spare_plan.py $(SPARE_PLAN_BUILD) $(SPARE_PLAN_RUNS) --work $(SPARE_PLAN_DIR)

.PHONY: spare-plan spare-plan-check spare-plan-selftest

spare-plan:
	@mkdir -p $(SPARE_PLAN_DIR)
	$(SPARE_PLAN) --update $(SPARE_PLAN_DOC) > $(SPARE_PLAN_DIR)/tables.txt

spare-plan-check:
	@mkdir -p $(SPARE_PLAN_DIR)
	$(SPARE_PLAN) --check $(SPARE_PLAN_DOC) > $(SPARE_PLAN_DIR)/tables.txt

# BAD INPUTS
# The top's run with 10 ps more on every setup path into the ECC encoder
# stage, and the plan with one stage figure of the top changed.
SPARE_PLAN_BAD_RUN := $(SPARE_PLAN_DIR)/bad-slack/clt_top
SPARE_PLAN_BAD_DOC := $(SPARE_PLAN_DIR)/bad-plan.rst

.PHONY: spare-plan-bad-slack spare-plan-bad-plan
spare-plan-bad-slack:
	@rm -rf $(SPARE_PLAN_BAD_RUN)
	@python3 tests/cases/bad_inputs.py signoff-slack --run $(SPARE_PLAN_BUILD)/signoff/clt_top_1125 \
	  --endpoint '^u_inject\.' --add-ps 10 --out $(SPARE_PLAN_BAD_RUN)
	$(SPARE_PLAN) --signoff clt_top=$(SPARE_PLAN_BAD_RUN) --check $(SPARE_PLAN_DOC) \
	  > $(SPARE_PLAN_DIR)/bad-slack.txt

spare-plan-bad-plan:
	@mkdir -p $(SPARE_PLAN_DIR)
	@sed '/^   \* - stash compare (edge 7)$$/{n;n;s/- +/- +1/}' $(SPARE_PLAN_DOC) > $(SPARE_PLAN_BAD_DOC)
	@! cmp -s $(SPARE_PLAN_DOC) $(SPARE_PLAN_BAD_DOC) || { echo "spare-plan-bad-plan: no figure changed"; exit 1; }
	$(SPARE_PLAN) --check $(SPARE_PLAN_BAD_DOC) > $(SPARE_PLAN_DIR)/bad-plan.txt

spare-plan-selftest:
	@mkdir -p $(CHECK_DIR)
	@$(call expect_failure,spare-plan-bad-slack,differ from the input)
	@$(call expect_failure,spare-plan-bad-plan,differ from the input)
