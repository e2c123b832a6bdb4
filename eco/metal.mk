# METAL-ONLY TRIAL
# Revision 0x21 on the routed release 2.0 top: one revision bit moves from its
# tie-low cell to its tie-high cell in metal, and only that net is routed
# again. The trial is not released. Its RTL and testbench changes are patches
# applied to a copy under build/.
METAL_LEVEL := clt_top_metal1
METAL_DIR := build/$(METAL_LEVEL)
METAL_SRC := $(METAL_DIR)/src
METAL_RELEASE := build/clt_top
METAL_PATCHES := eco/revision.patch $(wildcard eco/revision_tb.patch)
METAL_COPIED := rtl tb model

# PATCHED COPY
$(METAL_DIR)/stamps/src.sha: FORCE
	@$(call content_stamp,$@,$(METAL_PATCHES) $(shell find $(METAL_COPIED) -type f | sort))

$(METAL_SRC)/patched: $(METAL_DIR)/stamps/src.sha
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r $(METAL_COPIED) $(METAL_SRC)/
	$(foreach patch,$(METAL_PATCHES),patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch -s < $(patch) &&) true
	@touch $@

# SYNTHESIS OF THE PATCHED RTL
# The release's synthesis script and settings on the patched copy. Its
# netlist is what the trial's final netlist is proved equal to.
$(METAL_DIR)/stamps/synth.sha: FORCE $(flow_inputs_clt_top)
	@$(call content_stamp,$@,tools/synth.tcl flow/kit.tcl flow/clt_top.tcl flow/$(METAL_LEVEL).tcl \
	  $(METAL_PATCHES) $(flow_rtl_clt_top) $(call flow_sdc,clt_top) $(flow_inputs_clt_top))

$(METAL_DIR)/1_synth.v: $(METAL_SRC)/patched $(METAL_DIR)/stamps/synth.sha
	@mkdir -p $(METAL_DIR)/logs
	$(call synth_run,$(METAL_LEVEL),$(call flow_sdc,clt_top),$(METAL_DIR)) > $(METAL_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -n 20 $(METAL_DIR)/logs/1_synth.log; exit 1; }

# REWIRE
# One stage on the release's final database writes the trial's final files.
metal_env = LEVEL=$(METAL_LEVEL) BUILD_DIR=$(METAL_DIR) RELEASE_DIR=$(METAL_RELEASE) \
	SDC_FILE=$(call flow_sdc,clt_top) SHIFT_SDC_FILE=$(call backend_shift_sdc,clt_top)

$(METAL_DIR)/stamps/rewire.sha: FORCE $(backend_inputs_clt_top)
	@$(call content_stamp,$@,flow/$(METAL_LEVEL)/rewire.tcl flow/$(METAL_LEVEL).tcl flow/clt_top.tcl \
	  $(BACKEND_COMMON) flow/extract.tcl $(call backend_sdc_files,clt_top) $(backend_inputs_clt_top))

$(METAL_DIR)/6_final.odb: $(METAL_RELEASE)/6_final.odb $(METAL_DIR)/stamps/rewire.sha
	@mkdir -p $(METAL_DIR)/logs
	$(metal_env) $(call pnr_run,flow/$(METAL_LEVEL)/rewire.tcl,$(METAL_DIR)/logs/6_final.log) \
	  || { tail -n 20 $(METAL_DIR)/logs/6_final.log; exit 1; }
	@cat $(METAL_DIR)/reports/rewire.txt $(METAL_DIR)/reports/rewire_summary.txt

$(METAL_DIR)/6_final.def $(METAL_DIR)/6_final.v $(METAL_DIR)/6_final.spef: $(METAL_DIR)/6_final.odb
	@test -f $@

# GDS
# As for the top, whose cell name the trial keeps.
$(METAL_DIR)/6_final.gds: $(METAL_DIR)/6_final.def flow/stream_gds.py $(backend_blocks_clt_top)
	$(KLAYOUT_PYTHON) flow/stream_gds.py --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --lef ,$(backend_block_lefs_clt_top)) \
	  $(addprefix --gds ,$(GDS_CELLS)) $(addprefix --block-gds ,$(backend_block_gds_clt_top)) \
	  --allow-empty '$(backend_empty_clt_top)' --top clt_top $< $@ > $(METAL_DIR)/logs/6_final_gds.log 2>&1 \
	  || { cat $(METAL_DIR)/logs/6_final_gds.log; exit 1; }

# TARGETS
# One whole sign-off run at a time, as for every level.
.PHONY: metal-src metal-synth metal gds-$(METAL_LEVEL) signoff-$(METAL_LEVEL)
metal-src: $(METAL_SRC)/patched
metal-synth: $(METAL_DIR)/1_synth.v
gds-$(METAL_LEVEL): $(METAL_DIR)/6_final.gds
metal: metal-synth gds-$(METAL_LEVEL)

signoff-$(METAL_LEVEL): metal
	signoff run signoff/$(METAL_LEVEL).toml -j 4 --out build/signoff/$(METAL_LEVEL)
