# RELEASE 1.1 ECO
# The counter clear is an ECO on the routed release 1.0 top. Its RTL and
# testbench changes are patches against release 1.0, applied to a copy under
# build/, so that rtl/ and tb/ still build release 1.0.
ECO_LEVEL := clt_top_eco1
ECO_DIR := build/$(ECO_LEVEL)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_COPIED := rtl tb model tests

# PATCHED COPY
$(ECO_DIR)/stamps/src.sha: FORCE
	@$(call content_stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort))

$(ECO_SRC)/patched: $(ECO_DIR)/stamps/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(patch) &&) true
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# SYNTHESIS OF THE PATCHED RTL
# The release's synthesis script and settings, on the patched copy.
$(ECO_DIR)/stamps/synth.sha: FORCE
	@$(call content_stamp,$@,tools/synth.tcl flow/kit.tcl flow/clt_top.tcl flow/$(ECO_LEVEL).tcl \
	  $(ECO_PATCHES) $(flow_rtl_clt_top) $(call flow_sdc,clt_top) $(flow_inputs_clt_top))

$(ECO_DIR)/1_synth.v: $(ECO_SRC)/patched $(ECO_DIR)/stamps/synth.sha
	@mkdir -p $(ECO_DIR)/logs
	$(call synth_run,$(ECO_LEVEL),$(call flow_sdc,clt_top),$(ECO_DIR)) > $(ECO_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/1_synth.log; exit 1; }

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/1_synth.v

# CONE PATCH
# Changed and new endpoints, and the cells of their cones, from the two
# synthesized netlists, against the routed release's cells.
ECO_RELEASE := build/clt_top
ECO_LIBERTY = $(shell echo 'source flow/kit.tcl; puts [join [corner_libraries SS]]' | tclsh)
ECO_BLOCK_LEFS := build/clt_way/clt_way.lef build/clt_front/clt_front.lef views/procmon/procmon.lef

$(ECO_DIR)/work/patch.tcl: $(ECO_DIR)/1_synth.v $(ECO_RELEASE)/1_synth.v $(ECO_RELEASE)/6_final.v \
		scripts/eco/cone_patch.py $(ECO_BLOCK_LEFS)
	@mkdir -p $(@D) $(ECO_DIR)/logs
	python3 scripts/eco/cone_patch.py --release $(ECO_RELEASE)/1_synth.v --patched $(ECO_DIR)/1_synth.v \
	  --database $(ECO_RELEASE)/6_final.v $(addprefix --block-lef ,$(ECO_BLOCK_LEFS)) \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --out $@ > $(ECO_DIR)/logs/cone_patch.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/cone_patch.log; exit 1; }
	@head -n 1 $(ECO_DIR)/logs/cone_patch.log

# ECO STAGES
# The patch on the routed release, then repair on extracted timing, then the
# top's own final stage and GDS.
eco_env = LEVEL=$(ECO_LEVEL) BUILD_DIR=$(ECO_DIR) RELEASE_DIR=$(ECO_RELEASE) \
	SDC_FILE=$(call flow_sdc,clt_top) SHIFT_SDC_FILE=$(call backend_shift_sdc,clt_top) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
ECO_COMMON := $(BACKEND_COMMON) flow/clt_top.tcl flow/$(ECO_LEVEL).tcl $(call backend_sdc_files,clt_top) \
	$(backend_inputs_clt_top) $(wildcard tools/hooks/*.tcl)

# $(1) stage script, $(2) database read, $(3) database written
define eco_stage
$(ECO_DIR)/stamps/$(notdir $(basename $(1))).sha: FORCE
	@$$(call content_stamp,$$@,$(1) $(ECO_COMMON))

$(ECO_DIR)/$(3).odb: $(2) $(ECO_DIR)/work/patch.tcl $(ECO_DIR)/stamps/$(notdir $(basename $(1))).sha
	@mkdir -p $(ECO_DIR)/logs
	$$(eco_env) $$(call pnr_run,$(1),$(ECO_DIR)/logs/$(3).log) || { tail -n 20 $(ECO_DIR)/logs/$(3).log; exit 1; }
	@cat $(ECO_DIR)/reports/$(notdir $(basename $(1)))_summary.txt 2>/dev/null || true
endef

$(eval $(call eco_stage,flow/$(ECO_LEVEL)/patch.tcl,$(ECO_RELEASE)/6_final.odb,5_1_patch))
$(eval $(call eco_stage,flow/$(ECO_LEVEL)/repair.tcl,$(ECO_DIR)/5_1_patch.odb,5_3_eco))
$(eval $(call eco_stage,flow/clt_top/finish.tcl,$(ECO_DIR)/5_3_eco.odb,6_final))

# GDS AND PICTURE
# As for the top, whose cell name the ECO keeps.
$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb
	@test -f $@

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def flow/stream_gds.py $(backend_blocks_clt_top)
	$(KLAYOUT_PYTHON) flow/stream_gds.py --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --lef ,$(backend_block_lefs_clt_top)) \
	  $(addprefix --gds ,$(GDS_CELLS)) $(addprefix --block-gds ,$(backend_block_gds_clt_top)) \
	  --allow-empty '$(backend_empty_clt_top)' --top clt_top $< $@ > $(ECO_DIR)/logs/6_final_gds.log 2>&1 \
	  || { cat $(ECO_DIR)/logs/6_final_gds.log; exit 1; }

$(ECO_DIR)/reports/final.png: $(ECO_DIR)/6_final.def flow/route_picture.tcl
	LEVEL=$(ECO_LEVEL) BUILD_DIR=$(ECO_DIR) $(call view_run,flow/route_picture.tcl,$(ECO_DIR)/logs/route_picture.log)
	convert $@ -resize $(flow_picture_width_clt_top)x -colors 64 $@

# One whole sign-off run at a time, as for every level.
.PHONY: gds-$(ECO_LEVEL) route-picture-$(ECO_LEVEL) signoff-$(ECO_LEVEL)
gds-$(ECO_LEVEL): $(ECO_DIR)/6_final.gds
route-picture-$(ECO_LEVEL): $(ECO_DIR)/reports/final.png
signoff-$(ECO_LEVEL): $(ECO_DIR)/6_final.gds
	signoff run signoff/$(ECO_LEVEL).toml -j 4 --out build/signoff/$(ECO_LEVEL)

.PHONY: eco-patch eco
eco-patch: $(ECO_DIR)/work/patch.tcl
eco: gds-$(ECO_LEVEL)

# FROZEN TABLE
# The cells that the ECO removed, for the [frozen] table of its sign-off
# configuration, which is committed.
.PHONY: eco-frozen
eco-frozen: $(ECO_DIR)/5_1_patch.odb
	python3 scripts/eco/frozen_table.py --record $(ECO_DIR)/reports/eco_patch.txt \
	  --start $(ECO_RELEASE)/6_final.def --out signoff/$(ECO_LEVEL)_frozen.toml

# PROJECT CHECKS
# Scan shift, four-state reset and SLVT share, with the release's scripts, on
# the ECO's final netlist, its synthesized netlist and the patched RTL. The
# partitions are the release's.
SCAN_BLOCKS_$(ECO_LEVEL) = $(SCAN_BLOCKS_clt_top)
$(eval $(call scan_level,$(ECO_LEVEL)))
$(eval $(call vt_level,$(ECO_LEVEL)))

$(XRESET_DIR)/$(ECO_LEVEL)-rtl/files.f: $(ECO_SRC)/patched FORCE
	@$(call xreset_rtl_files,$(call xreset_sources,$(ECO_SRC)/),$@)

$(XRESET_DIR)/$(ECO_LEVEL)-netlist/files.f: FORCE
	@$(call xreset_netlist_files,$(ECO_DIR)/$(XRESET_STAGE).v,$@)

.PHONY: eco-checks eco-xreset eco-xreset-rtl eco-xreset-netlist
eco-checks: scan-$(ECO_LEVEL) eco-xreset vt-$(ECO_LEVEL)
eco-xreset: eco-xreset-rtl eco-xreset-netlist

eco-xreset-rtl: $(XRESET_DIR)/$(ECO_LEVEL)-rtl/sim.log
	@python3 scripts/x_reset/x_reset.py judge --log $< --label "patched RTL of $(ECO_LEVEL)"

eco-xreset-netlist: $(XRESET_DIR)/$(ECO_LEVEL)-netlist/sim.log
	@python3 scripts/x_reset/x_reset.py judge --log $< --label "$(XRESET_STAGE) netlists of $(ECO_LEVEL)"

# LAYOUT CHECKS
# The release's layout checks on the ECO's top, with the partitions as
# released, in a folder of their own. The top's IR drop is its own sign-off
# run's.
ECO_LAYOUT_IR_TOP ?= build/signoff/$(ECO_LEVEL)
ECO_LAYOUT_SETTINGS = LAYOUT_CHECK_DIR=build/checks/$(ECO_LEVEL)/layout LAYOUT_COPIES=clt_top=$(ECO_DIR) \
	LAYOUT_TOP_DEF=$(ECO_DIR)/6_final.def LAYOUT_IR_TOP=$(ECO_LAYOUT_IR_TOP)

.PHONY: eco-layout-checks
eco-layout-checks:
	@$(MAKE) --no-print-directory layout-checks $(ECO_LAYOUT_SETTINGS)
