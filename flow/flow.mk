# LEVELS
FLOW_LEVELS := clt_way clt_front clt_top

flow_rtl_clt_way := rtl/clt_pkg.sv $(wildcard rtl/common/*.sv rtl/way/*.sv)
flow_rtl_clt_front := rtl/clt_pkg.sv $(wildcard rtl/common/*.sv rtl/front/*.sv)
flow_rtl_clt_top := rtl/clt_pkg.sv $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/front/*.sv rtl/way/*.sv)

# A level's own script flow/LEVEL/STAGE.tcl replaces the common flow/STAGE.tcl.
flow_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)

# Inputs that every stage of a level reads besides its settings file
# (flow_inputs_LEVEL) are listed in backend.mk, which make reads first.

# The top's picture is drawn finely, for its small cells, and scaled down.
flow_picture_width_clt_top := 1200

# The committed functional SDC, or a provisional one under build/ until then.
flow_sdc = $(firstword $(wildcard constraints/$(1)/func.sdc) build/$(1)/provisional/func.sdc)

FLOW_COMMON := flow/setup.tcl flow/kit.tcl

# Scripts that one stage sources besides its own
flow_sourced_global_place := flow/spares.tcl

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and not on a fresh checkout's dates.
content_stamp = mkdir -p $(dir $(1)) && sha256sum $(2) | sha256sum > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: FORCE
FORCE:

# SYNTHESIS
define flow_synth
build/$(1)/stamps/synth.sha: FORCE $$(flow_inputs_$(1))
	@$$(call content_stamp,$$@,tools/synth.tcl flow/kit.tcl flow/$(1).tcl $$(flow_rtl_$(1)) $$(call flow_sdc,$(1)) $$(flow_inputs_$(1)))

build/$(1)/1_synth.v: build/$(1)/stamps/synth.sha
	@mkdir -p build/$(1)/logs
	$$(call synth_run,$(1),$$(call flow_sdc,$(1)),build/$(1)) > build/$(1)/logs/1_synth.log 2>&1

.PHONY: synth-$(1)
synth-$(1): build/$(1)/1_synth.v
endef

# LAYOUT STAGES
# $(1) level, $(2) stage script, $(3) database read, $(4) database written
define flow_stage
build/$(1)/stamps/$(2).sha: FORCE $$(flow_inputs_$(1))
	@$$(call content_stamp,$$@,$$(call flow_script,$(1),$(2)) $$(flow_sourced_$(2)) $$(FLOW_COMMON) flow/$(1).tcl $$(call flow_sdc,$(1)) $$(flow_inputs_$(1)))

build/$(1)/$(4).odb: build/$(1)/$(3) build/$(1)/stamps/$(2).sha
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) BUILD_DIR=build/$(1) SDC_FILE=$$(call flow_sdc,$(1)) \
	  $$(call pnr_run,$$(call flow_script,$(1),$(2)),build/$(1)/logs/$(4).log)

.PHONY: $(2)-$(1)
$(2)-$(1): build/$(1)/$(4).odb
endef

# CHECKS, PICTURE AND PROOF
CHECK_STAGE ?= 3_4_detail_place

define flow_checks
.PHONY: place-$(1) check-$(1) picture-$(1) equiv-$(1) ci-$(1)
place-$(1): build/$(1)/3_4_detail_place.odb

# CHECK_STAGE=5_1_global_route checks the grid after the clock tree.
check-$(1): build/$(1)/$(CHECK_STAGE).odb
	LEVEL=$(1) BUILD_DIR=build/$(1) SDC_FILE=$$(call flow_sdc,$(1)) CHECK_STAGE=$(CHECK_STAGE) \
	  $$(call pnr_run,flow/check.tcl,build/$(1)/logs/check.log) || { tail -n 30 build/$(1)/logs/check.log; exit 1; }
	@grep -h "^CHECK" build/$(1)/logs/check.log

picture-$(1): build/$(1)/reports/place.png

build/$(1)/stamps/picture.sha: FORCE
	@$$(call content_stamp,$$@,$$(call flow_script,$(1),picture))

build/$(1)/reports/place.png: build/$(1)/3_4_detail_place.odb build/$(1)/stamps/picture.sha
	LEVEL=$(1) BUILD_DIR=build/$(1) PICTURE_DEF=build/$(1)/3_place.def PICTURE_PNG=$$@ \
	  $$(call view_run,$$(call flow_script,$(1),picture),build/$(1)/logs/picture.log)
	$$(if $$(flow_picture_width_$(1)),convert $$@ -resize $$(flow_picture_width_$(1))x -colors 64 $$@)

build/$(1)/stamps/equiv.sha: FORCE
	@$$(call content_stamp,$$@,tools/equiv.sh flow/kit.tcl flow/$(1).tcl $$(flow_rtl_$(1)))

equiv-$(1): build/$(1)/equiv/pass
build/$(1)/equiv/pass: build/$(1)/3_4_detail_place.odb build/$(1)/stamps/equiv.sha
	@rm -f $$@
	$$(call equiv_run,$(1),build/$(1)/3_place.v,build/$(1)/equiv,build/$(1)/synth_stages) \
	  > build/$(1)/logs/equiv.log 2>&1 || { tail -n 20 build/$(1)/logs/equiv.log; exit 1; }
	@tail -n 1 build/$(1)/logs/equiv.log
	@touch $$@

ci-$(1): check-$(1) equiv-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_synth,$(level))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),floorplan,1_synth.v,2_1_floorplan)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),taps,2_1_floorplan.odb,2_2_taps)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),pdn,2_2_taps.odb,2_3_pdn)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),scan_swap,2_3_pdn.odb,2_4_scan_swap)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),global_place,2_4_scan_swap.odb,3_1_global_place)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),scan_stitch,3_1_global_place.odb,3_2_scan_stitch)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),repair,3_2_scan_stitch.odb,3_3_repair)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),detail_place,3_3_repair.odb,3_4_detail_place)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_checks,$(level))))

# PARTITION VIEWS FOR THE TOP
# The top places and routes against the routed partitions' abstracts and
# timing views, which their back end writes.
.PHONY: views-clt_top
views-clt_top: $(addprefix views-,$(PARTITIONS))

# TOP SUPPLY SOURCES
# Feed points of the bumps on the M9 straps, for the static IR drop.
.PHONY: sources-clt_top
sources-clt_top: build/clt_top/power_sources.toml

build/clt_top/stamps/sources.sha: FORCE
	@$(call content_stamp,$@,flow/clt_top/sources.tcl)

build/clt_top/power_sources.toml: build/clt_top/2_3_pdn.odb build/clt_top/stamps/sources.sha
	LEVEL=clt_top BUILD_DIR=build/clt_top SDC_FILE=$(call flow_sdc,clt_top) \
	  $(call pnr_run,flow/clt_top/sources.tcl,build/clt_top/logs/sources.log)

# The grid check must fail on the routed top without its joints west of the
# front.
.PHONY: check-grid-selftest
check-grid-selftest: build/clt_top/5_1_global_route.odb build/clt_top/power_sources.toml
	LEVEL=clt_top BUILD_DIR=build/clt_top SDC_FILE=$(call flow_sdc,clt_top) \
	  $(call pnr_run,flow/clt_top/grid_fault.tcl,build/clt_top/logs/grid_fault.log)
	@if $(MAKE) --no-print-directory check-clt_top CHECK_STAGE=grid_fault > build/clt_top/logs/grid_fault_check.log 2>&1; then \
	  echo "FAIL  the grid check passed the grid without its joints"; exit 1; \
	else \
	  grep "CHECK FAIL supply: V.* drops" build/clt_top/logs/grid_fault_check.log && \
	  echo "PASS  the grid check fails on the grid without its joints"; \
	fi

# The placed-design check lets the spare flops pass unclocked, and must still
# fail on a function flop of the way whose clock pin is cut. The clean check
# runs last, so that logs/check.log is the placed way's own.
.PHONY: check-spare-selftest
check-spare-selftest: build/clt_way/3_4_detail_place.odb
	LEVEL=clt_way BUILD_DIR=build/clt_way SDC_FILE=$(call flow_sdc,clt_way) \
	  $(call pnr_run,flow/clt_way/unclocked_flop.tcl,build/clt_way/logs/unclocked_flop.log)
	@pin=$$(sed -n 's/^Clock pin disconnected: \([^ ]*\) .*/\1/p' build/clt_way/logs/unclocked_flop.log); \
	if [ -z "$$pin" ]; then \
	  echo "FAIL  no clock pin was disconnected"; exit 1; \
	fi; \
	echo "Planted: $$pin unconnected"; \
	if $(MAKE) --no-print-directory check-clt_way CHECK_STAGE=unclocked_flop > build/clt_way/logs/unclocked_flop_make.log 2>&1; then \
	  echo "FAIL  the check passed the way with $$pin unclocked"; exit 1; \
	fi; \
	cp build/clt_way/logs/check.log build/clt_way/logs/unclocked_flop_check.log; \
	if ! grep -xF "CHECK FAIL timing_setup: unclocked register pin $$pin" build/clt_way/logs/unclocked_flop_check.log; then \
	  echo "FAIL  the check failed, but not on $$pin"; tail -n 5 build/clt_way/logs/unclocked_flop_check.log; exit 1; \
	fi; \
	notes=$$(grep -c "^CHECK NOTE timing_setup: spare_[0-9]*_flop[01]/CLK " build/clt_way/logs/unclocked_flop_check.log); \
	if [ "$$notes" -eq 0 ]; then \
	  echo "FAIL  the check noted no spare flop clock pin beside $$pin"; exit 1; \
	fi; \
	echo "PASS  the check fails on $$pin and notes $$notes spare flop clock pins"; \
	if ! $(MAKE) --no-print-directory check-clt_way > build/clt_way/logs/unclocked_flop_clean.log 2>&1; then \
	  echo "FAIL  the check fails on the placed way itself"; tail -n 5 build/clt_way/logs/unclocked_flop_clean.log; exit 1; \
	fi; \
	grep -h "^CHECK PASS" build/clt_way/logs/unclocked_flop_clean.log; \
	echo "PASS  the check passes the placed way"

# GROUPS
.PHONY: ci-flow
synth: $(addprefix synth-,$(FLOW_LEVELS))
layout: $(addprefix place-,$(FLOW_LEVELS)) sources-clt_top
ci-flow: ci-clt_way
