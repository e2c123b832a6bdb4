# METAL-ONLY FIXES
# A fix on a routed top database adds, removes, moves and resizes no cell,
# and routes only the nets that it changes. Its RTL and testbench changes are
# patches, applied in order to a copy under build/.
METAL_COPIED := rtl tb model

# $(call metal_fix,LEVEL,START_DIR,PATCHES,RUNS), RUNS naming the variable
# that lists the runs, since run names hold commas
define metal_fix
# PATCHED COPY
build/$(1)/stamps/src.sha: FORCE
	@$$(call content_stamp,$$@,$(3) $$(shell find $(METAL_COPIED) -type f | sort))

build/$(1)/src/patched: build/$(1)/stamps/src.sha
	rm -rf build/$(1)/src && mkdir -p build/$(1)/src
	cp -r $(METAL_COPIED) build/$(1)/src/
	$(foreach patch,$(3),patch -d build/$(1)/src -p1 --no-backup-if-mismatch -s < $(patch) &&) true
	@touch $$@

# TESTBENCH ON THE PATCHED COPY
build/$(1)/tb/verilator/Vclt_tb: build/$(1)/src/patched
	@mkdir -p build/$(1)/tb
	verilator $(TB_VERILATOR_FLAGS) --top-module clt_tb -Mdir build/$(1)/tb/verilator \
	  $(foreach file,$(TB_FILES),$(if $(filter rtl/% tb/% model/%,$(file)),build/$(1)/src/$(file),$(file))) \
	  > build/$(1)/tb/build.log 2>&1 || { tail -20 build/$(1)/tb/build.log; exit 1; }

.PHONY: sim-$(1)
sim-$(1): build/$(1)/tb/verilator/Vclt_tb
	@failed=0; \
	$$(foreach run,$$($(4)), \
	if timeout 300 build/$(1)/tb/verilator/Vclt_tb $$(call tb_plusargs,$$(run)) > build/$(1)/tb/$$(run).log 2>&1 && \
	   [ "$$$$(grep -E '^BENCH (PASS|FAIL)' build/$(1)/tb/$$(run).log | tail -1)" = "BENCH PASS" ] && \
	   ! grep -q '^BENCH FAIL' build/$(1)/tb/$$(run).log; then \
	  echo "PASS $$(run)"; \
	else failed=$$$$((failed + 1)); echo "FAIL $$(run)"; fi; ) \
	[ $$$$failed -eq 0 ]

# SYNTHESIS OF THE PATCHED RTL
# The release's synthesis script and settings on the patched copy. Its
# netlist is what the fix's final netlist is proved equal to.
build/$(1)/stamps/synth.sha: FORCE $$(flow_inputs_clt_top)
	@$$(call content_stamp,$$@,tools/synth.tcl flow/kit.tcl flow/clt_top.tcl flow/$(1).tcl \
	  $(3) $$(flow_rtl_clt_top) $$(call flow_sdc,clt_top) $$(flow_inputs_clt_top))

build/$(1)/1_synth.v: build/$(1)/src/patched build/$(1)/stamps/synth.sha
	@mkdir -p build/$(1)/logs
	$$(call synth_run,$(1),$$(call flow_sdc,clt_top),build/$(1)) > build/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -n 20 build/$(1)/logs/1_synth.log; exit 1; }

# REWIRE
# One stage on the start database writes the fix's final files.
build/$(1)/stamps/rewire.sha: FORCE $$(backend_inputs_clt_top)
	@$$(call content_stamp,$$@,flow/$(1)/rewire.tcl flow/metal_fix.tcl flow/$(1).tcl flow/clt_top.tcl \
	  $(BACKEND_COMMON) flow/extract.tcl $$(call backend_sdc_files,clt_top) $$(backend_inputs_clt_top))

build/$(1)/6_final.odb: $(2)/6_final.odb build/$(1)/stamps/rewire.sha
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) BUILD_DIR=build/$(1) START_DIR=$(2) SDC_FILE=$$(call flow_sdc,clt_top) \
	  SHIFT_SDC_FILE=$$(call backend_shift_sdc,clt_top) \
	  $$(call pnr_run,flow/$(1)/rewire.tcl,build/$(1)/logs/6_final.log) \
	  || { tail -n 20 build/$(1)/logs/6_final.log; exit 1; }
	@cat build/$(1)/reports/rewire.txt build/$(1)/reports/rewire_summary.txt

build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef: build/$(1)/6_final.odb
	@test -f $$@

# GDS
# As for the top, whose cell name the fix keeps.
build/$(1)/stamps/gds.sha: FORCE
	@$$(call content_stamp,$$@,flow/stream_gds.py $$(filter-out build/%,$$(backend_blocks_clt_top)))

build/$(1)/6_final.gds: build/$(1)/6_final.def build/$(1)/stamps/gds.sha $$(filter build/%,$$(backend_blocks_clt_top))
	$$(KLAYOUT_PYTHON) flow/stream_gds.py --tech $$(ASAP7_DIR)/KLayout/asap7.lyt \
	  $$(addprefix --lef ,$$(GDS_LEFS)) $$(addprefix --lef ,$$(backend_block_lefs_clt_top)) \
	  $$(addprefix --gds ,$$(GDS_CELLS)) $$(addprefix --block-gds ,$$(backend_block_gds_clt_top)) \
	  --allow-empty '$$(backend_empty_clt_top)' --top clt_top $$< $$@ > build/$(1)/logs/6_final_gds.log 2>&1 \
	  || { cat build/$(1)/logs/6_final_gds.log; exit 1; }

# FOUR-STATE RESET OF THE FINAL NETLIST
# As make xreset-netlist, on the fix's final netlist with the partitions'
# final netlists.
$(XRESET_DIR)/$(1)_netlist/files.f: XRESET_STAGE := 6_final
$(XRESET_DIR)/$(1)_netlist/files.f: build/$(1)/6_final.v FORCE
	@$$(call xreset_netlist_files,build/$(1)/6_final.v,$$@)

.PHONY: xreset-$(1)
xreset-$(1): $(XRESET_DIR)/$(1)_netlist/sim.log
	@python3 scripts/x_reset/x_reset.py judge --log $$< --label "$(1) final netlists"

# TARGETS
# One whole sign-off run at a time, as for every level.
.PHONY: src-$(1) synth-$(1) gds-$(1) signoff-$(1)
src-$(1): build/$(1)/src/patched
synth-$(1): build/$(1)/1_synth.v
gds-$(1): build/$(1)/6_final.gds

signoff-$(1): synth-$(1) gds-$(1)
	signoff run signoff/$(1).toml -j 4 --out build/signoff/$(1)
endef

# No metal-only fix is open. Release 2.1 was one, on the routed release 2.0
# top (eco/README.rst); its instance of these rules can be seen at fc5cc4d.
