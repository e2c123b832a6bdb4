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
