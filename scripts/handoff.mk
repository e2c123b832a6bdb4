# HAND-OFF
# The views that chip integration takes, built from every level's final
# database into one folder, and their own check. HANDOFF_TOP names another
# build of the top, such as a metal fix's.
HANDOFF_TOP ?= build/clt_top
HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_TOP)/handoff
HANDOFF_CHECK_DIR := build/checks/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_LEVELS := clt_top clt_front clt_way
HANDOFF_MONITOR := procmon.lef procmon_ss.lib procmon_tt.lib procmon_ff.lib procmon_model.sv
HANDOFF_TOP_ENV := LEVEL=clt_top BUILD_DIR=$(HANDOFF_TOP) SDC_FILE=constraints/clt_top/func.sdc
HANDOFF_TOP_SDC := $(wildcard constraints/clt_top/*.sdc)

HANDOFF_VIEWS := $(HANDOFF_DIR)/clt_top.gds $(HANDOFF_DIR)/clt_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/clt_top_$(corner).lib) \
	$(HANDOFF_DIR)/clt_top_func.sdc $(HANDOFF_DIR)/clt_top_shift.sdc \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level).v $(HANDOFF_DIR)/$(level).spef) \
	$(addprefix $(HANDOFF_DIR)/procmon/,$(HANDOFF_MONITOR)) \
	$(HANDOFF_DIR)/budgets.rst

.PHONY: handoff handoff-check handoff-selftest handoff-bad-arc handoff-bad-parasitics handoff-bad-abstract \
	handoff-bad-reset-arc
handoff: $(HANDOFF_DIR)/README.rst

# SOURCE
# The folder holds one release at a time. The stamp changes with HANDOFF_TOP
# and renews every view of the top, whatever the dates of the two databases.
HANDOFF_SOURCE := build/stamps/handoff_top.txt
$(HANDOFF_SOURCE): FORCE
	@mkdir -p $(@D) && echo $(HANDOFF_TOP) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Content stamps of the committed scripts, constraints and monitor views that
# each view is made from, as for the flow's stages.
HANDOFF_STAMPS := build/stamps/handoff

# GDS
# The top's GDS already holds the partitions' GDS. The SRAMs and the monitor
# have no layout here and stay references by name, for the chip's merge.
$(HANDOFF_DIR)/clt_top.gds: $(HANDOFF_TOP)/6_final.gds $(HANDOFF_SOURCE)
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT
$(HANDOFF_STAMPS)/raw_abstract.sha: FORCE
	@$(call content_stamp,$@,flow/handoff/abstract.tcl flow/clt_top/bumps.tcl flow/clt_top/settings.tcl)

$(HANDOFF_WORK)/abstract_raw.lef: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_STAMPS)/raw_abstract.sha
	@mkdir -p $(@D) $(HANDOFF_TOP)/logs
	$(HANDOFF_TOP_ENV) WORK_DIR=$(HANDOFF_WORK) \
	  $(call pnr_run,flow/handoff/abstract.tcl,$(HANDOFF_TOP)/logs/handoff_abstract.log) \
	  || { tail -n 20 $(HANDOFF_TOP)/logs/handoff_abstract.log; exit 1; }

$(HANDOFF_STAMPS)/abstract.sha: FORCE
	@$(call content_stamp,$@,scripts/handoff/abstract.py)

$(HANDOFF_DIR)/clt_top.lef: $(HANDOFF_WORK)/abstract_raw.lef $(HANDOFF_STAMPS)/abstract.sha $(HANDOFF_SOURCE)
	@mkdir -p $(@D)
	python3 scripts/handoff/abstract.py $< --sites $(HANDOFF_WORK)/supply_sites.tsv \
	  --keepout $(HANDOFF_WORK)/keepout.tsv --out $@

# TIMING VIEWS
# One corner a session, each against the partitions' views of that corner.
$(HANDOFF_STAMPS)/liberty.sha: FORCE
	@$(call content_stamp,$@,flow/handoff/liberty.tcl $(BACKEND_COMMON) flow/clt_top.tcl $(HANDOFF_TOP_SDC) \
	  $(wildcard views/procmon/procmon_*.lib))

$(HANDOFF_DIR)/clt_top_%.lib: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef $(HANDOFF_STAMPS)/liberty.sha \
		$(foreach level,$(PARTITIONS),build/$(level)/$(level)_%.lib) $(HANDOFF_SOURCE)
	@mkdir -p $(@D) $(HANDOFF_TOP)/logs
	$(HANDOFF_TOP_ENV) SHIFT_SDC_FILE= CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(call pnr_run,flow/handoff/liberty.tcl,$(HANDOFF_TOP)/logs/handoff_$*.log) \
	  || { tail -n 20 $(HANDOFF_TOP)/logs/handoff_$*.log; exit 1; }

# CONSTRAINTS
$(HANDOFF_STAMPS)/constraints.sha: FORCE
	@$(call content_stamp,$@,flow/handoff/constraints.tcl $(BACKEND_COMMON) flow/clt_top.tcl $(HANDOFF_TOP_SDC) \
	  views/procmon/procmon_ss.lib)

$(HANDOFF_DIR)/clt_top_func.sdc $(HANDOFF_DIR)/clt_top_shift.sdc &: $(HANDOFF_TOP)/6_final.odb \
		$(HANDOFF_STAMPS)/constraints.sha $(foreach level,$(PARTITIONS),build/$(level)/$(level)_SS.lib) $(HANDOFF_SOURCE)
	@mkdir -p $(@D) $(HANDOFF_TOP)/logs
	$(HANDOFF_TOP_ENV) SHIFT_SDC_FILE=constraints/clt_top/shift.sdc CORNER=SS HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(call pnr_run,flow/handoff/constraints.tcl,$(HANDOFF_TOP)/logs/handoff_sdc.log) \
	  || { tail -n 20 $(HANDOFF_TOP)/logs/handoff_sdc.log; exit 1; }

# NETLISTS AND PARASITICS
# The kit's extraction rules have one corner, so one SPEF a level serves SS,
# TT and FF.
$(HANDOFF_DIR)/clt_top.v: $(HANDOFF_TOP)/6_final.v $(HANDOFF_SOURCE)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/clt_top.spef: $(HANDOFF_TOP)/6_final.spef $(HANDOFF_SOURCE)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.v: build/%/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.spef: build/%/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# MONITOR AND BUDGETS
# The stamp takes the place of the source file, so the recipes name it.
$(HANDOFF_STAMPS)/monitor.sha: FORCE
	@$(call content_stamp,$@,$(addprefix views/procmon/,$(HANDOFF_MONITOR)))

$(HANDOFF_DIR)/procmon/%: $(HANDOFF_STAMPS)/monitor.sha
	@mkdir -p $(@D)
	cp views/procmon/$* $@

$(HANDOFF_STAMPS)/budgets.sha: FORCE
	@$(call content_stamp,$@,constraints/README.rst scripts/handoff/budgets.py)

$(HANDOFF_DIR)/budgets.rst: $(HANDOFF_STAMPS)/budgets.sha
	@mkdir -p $(@D)
	python3 scripts/handoff/budgets.py constraints/README.rst --out $@

# SUMMARY
$(HANDOFF_STAMPS)/summary.sha: FORCE
	@$(call content_stamp,$@,scripts/handoff/summary.py scripts/handoff/lef.py scripts/handoff/liberty.py)

$(HANDOFF_DIR)/README.rst: $(HANDOFF_VIEWS) $(HANDOFF_STAMPS)/summary.sha $(HANDOFF_SOURCE)
	python3 scripts/handoff/summary.py $(HANDOFF_DIR) --def $(HANDOFF_TOP)/6_final.def \
	  --keepout $(HANDOFF_WORK)/keepout.tsv --corners $(HANDOFF_CORNERS) --out $@

# CHECK
# Each corner's view against the flat timing of the handed-over netlists,
# parasitics and constraints, and the views against each other. Every part runs, and the
# summary names each one's outcome.
HANDOFF_FLAT_ENV = TOP=clt_top SDC=$(HANDOFF_DIR)/clt_top_func.sdc \
	NETLISTS="$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level).v)" SPEF=$(HANDOFF_DIR)/clt_top.spef \
	PARTITION_SPEFS="$(foreach level,$(PARTITIONS),$(level) $(HANDOFF_DIR)/$(level).spef)"

.PRECIOUS: $(HANDOFF_CHECK_DIR)/%/requests.tsv $(HANDOFF_CHECK_DIR)/%/arcs.tsv
$(HANDOFF_STAMPS)/requests.sha: FORCE
	@$(call content_stamp,$@,scripts/handoff/check_arcs.py scripts/handoff/liberty.py)

$(HANDOFF_CHECK_DIR)/%/requests.tsv: $(HANDOFF_DIR)/clt_top_%.lib $(HANDOFF_STAMPS)/requests.sha
	python3 scripts/handoff/check_arcs.py requests $< --out $@

$(HANDOFF_STAMPS)/arcs.sha: FORCE
	@$(call content_stamp,$@,flow/handoff/port_arcs.tcl flow/kit.tcl)

$(HANDOFF_CHECK_DIR)/%/arcs.tsv: $(HANDOFF_CHECK_DIR)/%/requests.tsv $(HANDOFF_STAMPS)/arcs.sha \
		$(HANDOFF_DIR)/clt_top_func.sdc $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level).v $(HANDOFF_DIR)/$(level).spef)
	@rm -f $@
	OUT_DIR=$(@D) CORNER=$* REQUESTS=$< $(HANDOFF_FLAT_ENV) \
	  MONITOR_LIBERTY=$(HANDOFF_DIR)/procmon/procmon_$$(echo $* | tr A-Z a-z).lib \
	  $(call pnr_run,flow/handoff/port_arcs.tcl,$(@D)/session.log) || { tail -n 20 $(@D)/session.log; exit 1; }

HANDOFF_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),handoff-arcs-$(corner) handoff-resets-$(corner)) handoff-views

# No output has an arc from a reset port.
define handoff_resets
.PHONY: handoff-resets-$(1)
handoff-resets-$(1): handoff
	@python3 scripts/handoff/check_arcs.py reset-arcs $(HANDOFF_DIR)/clt_top_$(1).lib --resets presetn rst_n
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_resets,$(corner))))
.PHONY: $(HANDOFF_CHECKS)

define handoff_arcs
handoff-arcs-$(1): $(HANDOFF_CHECK_DIR)/$(1)/arcs.tsv
	@python3 scripts/handoff/check_arcs.py compare $(HANDOFF_DIR)/clt_top_$(1).lib $$< --corner $(1)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_arcs,$(corner))))

handoff-views: handoff
	@python3 scripts/handoff/check_views.py $(HANDOFF_DIR) --netlist $(HANDOFF_DIR)/clt_top.v \
	  --bumps flow/clt_top/bumps.tcl --keepout $(HANDOFF_WORK)/keepout.tsv --corners $(HANDOFF_CORNERS)

handoff-check:
	@mkdir -p $(HANDOFF_CHECK_DIR); rm -f $(HANDOFF_CHECK_DIR)/summary.new
	@failed=0; for check in $(HANDOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(HANDOFF_CHECK_DIR)/$$check.log 2>&1; then outcome=PASS; \
	  else outcome=FAIL; failed=1; fi; \
	  cat $(HANDOFF_CHECK_DIR)/$$check.log; \
	  echo "$$outcome  $$check" >> $(HANDOFF_CHECK_DIR)/summary.new; \
	done; \
	echo; cat $(HANDOFF_CHECK_DIR)/summary.new; mv $(HANDOFF_CHECK_DIR)/summary.new $(HANDOFF_CHECK_DIR)/summary.txt; \
	exit $$failed

# SELF-TESTS
# The slow view with the setup arc of upd_valid 30 ps late, the way's SPEF
# without its first 100 nets, the abstract without one of the VDDA bump
# sites, and the slow view with an arc from presetn to apb_pready. Each must
# fail for the reason given.
HANDOFF_BAD_DIR := $(HANDOFF_CHECK_DIR)/bad

handoff-bad-arc: $(HANDOFF_CHECK_DIR)/SS/arcs.tsv
	@mkdir -p $(HANDOFF_BAD_DIR)
	@python3 scripts/handoff/bad_views.py arc $(HANDOFF_DIR)/clt_top_SS.lib --pin upd_valid --type setup_rising \
	  --shift 30 --out $(HANDOFF_BAD_DIR)/clt_top_SS.lib
	@python3 scripts/handoff/check_arcs.py compare $(HANDOFF_BAD_DIR)/clt_top_SS.lib $< --corner SS

handoff-bad-parasitics: $(HANDOFF_CHECK_DIR)/SS/requests.tsv handoff
	@mkdir -p $(HANDOFF_BAD_DIR)/parasitics
	@python3 scripts/handoff/bad_views.py parasitics $(HANDOFF_DIR)/clt_way.spef --nets 100 \
	  --out $(HANDOFF_BAD_DIR)/parasitics/clt_way.spef
	@rm -f $(HANDOFF_BAD_DIR)/parasitics/arcs.tsv
	@OUT_DIR=$(HANDOFF_BAD_DIR)/parasitics CORNER=SS REQUESTS=$< $(HANDOFF_FLAT_ENV) \
	  PARTITION_SPEFS="clt_front $(HANDOFF_DIR)/clt_front.spef clt_way $(HANDOFF_BAD_DIR)/parasitics/clt_way.spef" \
	  MONITOR_LIBERTY=$(HANDOFF_DIR)/procmon/procmon_ss.lib \
	  $(call pnr_run,flow/handoff/port_arcs.tcl,$(HANDOFF_BAD_DIR)/parasitics/session.log)
	@python3 scripts/handoff/check_arcs.py compare $(HANDOFF_DIR)/clt_top_SS.lib \
	  $(HANDOFF_BAD_DIR)/parasitics/arcs.tsv --corner SS

handoff-bad-reset-arc: handoff
	@mkdir -p $(HANDOFF_BAD_DIR)
	@python3 scripts/handoff/bad_views.py reset-arc $(HANDOFF_DIR)/clt_top_SS.lib --pin apb_pready --reset presetn \
	  --out $(HANDOFF_BAD_DIR)/clt_top_reset_SS.lib
	@python3 scripts/handoff/check_arcs.py reset-arcs $(HANDOFF_BAD_DIR)/clt_top_reset_SS.lib --resets presetn rst_n

handoff-bad-abstract: handoff
	@mkdir -p $(HANDOFF_BAD_DIR)/views
	@cp -r $(HANDOFF_DIR)/. $(HANDOFF_BAD_DIR)/views
	@python3 scripts/handoff/bad_views.py site $(HANDOFF_DIR)/clt_top.lef --net VDDA \
	  --out $(HANDOFF_BAD_DIR)/views/clt_top.lef
	@python3 scripts/handoff/check_views.py $(HANDOFF_BAD_DIR)/views --netlist $(HANDOFF_DIR)/clt_top.v \
	  --bumps flow/clt_top/bumps.tcl --keepout $(HANDOFF_WORK)/keepout.tsv --corners $(HANDOFF_CORNERS)

handoff-selftest:
	@mkdir -p $(HANDOFF_BAD_DIR)
	@failed=0; \
	for test in "handoff-bad-arc|upd_valid to clk (setup_rising): view" \
	  "handoff-bad-parasitics|loaded drivers have no parasitics" \
	  "handoff-bad-abstract|VDDA has no port at the bump" \
	  "handoff-bad-reset-arc|apb_pready has a combinational arc from presetn"; do \
	  target=$${test%%|*}; reason=$${test#*|}; \
	  if $(MAKE) --no-print-directory $$target > $(HANDOFF_BAD_DIR)/$$target.log 2>&1; then \
	    echo "FAIL  $$target: passed, but the input is bad"; failed=1; \
	  elif grep -qF -- "$$reason" $(HANDOFF_BAD_DIR)/$$target.log; then \
	    echo "PASS  $$target: failed as it must: $$(grep -m 1 -F -- "$$reason" $(HANDOFF_BAD_DIR)/$$target.log | sed 's/^ *//')"; \
	  else \
	    echo "FAIL  $$target: failed, but not with \"$$reason\""; tail -n 5 $(HANDOFF_BAD_DIR)/$$target.log; failed=1; \
	  fi; \
	done; exit $$failed
