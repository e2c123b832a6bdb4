# HAND-OFF
# The views that chip integration takes, built from every level's final
# database into one folder, and their own check. Nothing here is committed.
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/clt_top/handoff
HANDOFF_CHECK_DIR := build/checks/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_LEVELS := clt_top clt_front clt_way
HANDOFF_MONITOR := procmon.lef procmon_ss.lib procmon_tt.lib procmon_ff.lib procmon_model.sv
HANDOFF_TOP_ENV := LEVEL=clt_top BUILD_DIR=build/clt_top SDC_FILE=constraints/clt_top/func.sdc
HANDOFF_TOP_SDC := $(wildcard constraints/clt_top/*.sdc)

HANDOFF_VIEWS := $(HANDOFF_DIR)/clt_top.gds $(HANDOFF_DIR)/clt_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/clt_top_$(corner).lib) \
	$(HANDOFF_DIR)/clt_top_func.sdc $(HANDOFF_DIR)/clt_top_shift.sdc \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level).v $(HANDOFF_DIR)/$(level).spef) \
	$(addprefix $(HANDOFF_DIR)/procmon/,$(HANDOFF_MONITOR)) \
	$(HANDOFF_DIR)/budgets.rst

.PHONY: handoff
handoff: $(HANDOFF_DIR)/README.rst

# GDS
# The top's GDS already holds the partitions' GDS. The SRAMs and the monitor
# have no layout in this kit and stay empty cells.
$(HANDOFF_DIR)/clt_top.gds: build/clt_top/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT
$(HANDOFF_WORK)/abstract_raw.lef: build/clt_top/6_final.odb flow/handoff/abstract.tcl flow/clt_top/bumps.tcl \
		flow/clt_top/settings.tcl
	@mkdir -p $(@D) build/clt_top/logs
	$(HANDOFF_TOP_ENV) WORK_DIR=$(HANDOFF_WORK) \
	  $(call pnr_run,flow/handoff/abstract.tcl,build/clt_top/logs/handoff_abstract.log) \
	  || { tail -n 20 build/clt_top/logs/handoff_abstract.log; exit 1; }

$(HANDOFF_DIR)/clt_top.lef: $(HANDOFF_WORK)/abstract_raw.lef scripts/handoff/abstract.py
	@mkdir -p $(@D)
	python3 scripts/handoff/abstract.py $< --sites $(HANDOFF_WORK)/supply_sites.tsv \
	  --keepout $(HANDOFF_WORK)/keepout.tsv --out $@

# TIMING VIEWS
# One corner a session, each against the partitions' views of that corner.
$(HANDOFF_DIR)/clt_top_%.lib: build/clt_top/6_final.odb build/clt_top/6_final.spef flow/handoff/liberty.tcl \
		$(BACKEND_COMMON) flow/clt_top.tcl $(HANDOFF_TOP_SDC) views/procmon/procmon.lef \
		$(foreach level,$(PARTITIONS),build/$(level)/$(level)_%.lib build/$(level)/$(level).lef)
	@mkdir -p $(@D) build/clt_top/logs
	$(HANDOFF_TOP_ENV) SHIFT_SDC_FILE= CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(call pnr_run,flow/handoff/liberty.tcl,build/clt_top/logs/handoff_$*.log) \
	  || { tail -n 20 build/clt_top/logs/handoff_$*.log; exit 1; }

# CONSTRAINTS
$(HANDOFF_DIR)/clt_top_func.sdc $(HANDOFF_DIR)/clt_top_shift.sdc &: build/clt_top/6_final.odb \
		flow/handoff/constraints.tcl $(BACKEND_COMMON) flow/clt_top.tcl $(HANDOFF_TOP_SDC) \
		$(foreach level,$(PARTITIONS),build/$(level)/$(level)_SS.lib)
	@mkdir -p $(@D) build/clt_top/logs
	$(HANDOFF_TOP_ENV) SHIFT_SDC_FILE=constraints/clt_top/shift.sdc CORNER=SS HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(call pnr_run,flow/handoff/constraints.tcl,build/clt_top/logs/handoff_sdc.log) \
	  || { tail -n 20 build/clt_top/logs/handoff_sdc.log; exit 1; }

# NETLISTS AND PARASITICS
# The kit's extraction rules have one corner, so one SPEF a level serves SS,
# TT and FF.
$(HANDOFF_DIR)/%.v: build/%/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.spef: build/%/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# MONITOR AND BUDGETS
$(HANDOFF_DIR)/procmon/%: views/procmon/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/budgets.rst: constraints/README.rst scripts/handoff/budgets.py
	@mkdir -p $(@D)
	python3 scripts/handoff/budgets.py $< --out $@

# SUMMARY
$(HANDOFF_DIR)/README.rst: $(HANDOFF_VIEWS) scripts/handoff/summary.py scripts/handoff/lef.py \
		scripts/handoff/liberty.py
	python3 scripts/handoff/summary.py $(HANDOFF_DIR) --def build/clt_top/6_final.def \
	  --keepout $(HANDOFF_WORK)/keepout.tsv --corners $(HANDOFF_CORNERS) --out $@
