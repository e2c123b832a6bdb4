# BACK END
# Clock tree, routing, fill, final database, GDS and the views that the top
# reads, for each partition. Stage rules follow the content stamps of flow.mk.
BACKEND_LEVELS := clt_way clt_front
BACKEND_COMMON := flow/corners.tcl flow/kit.tcl
BACKEND_CORNERS := SS TT FF

# Both modes' constraints once they are committed, else the provisional one.
backend_sdc_files = $(or $(wildcard constraints/$(1)/*.sdc),build/$(1)/provisional/func.sdc)
backend_shift_sdc = $(wildcard constraints/$(1)/shift.sdc)
backend_env = LEVEL=$(1) BUILD_DIR=build/$(1) SDC_FILE=$(call flow_sdc,$(1)) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# PLATFORM LAYOUT FILES FOR THE GDS
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7_DIR)/lef/fakeram_256x128.lef
GDS_CELLS = $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# STAGES
# $(1) level, $(2) stage script, $(3) database read, $(4) database written
define backend_stage
build/$(1)/stamps/$(2).sha: FORCE
	@$$(call content_stamp,$$@,flow/$(2).tcl $(BACKEND_COMMON) flow/$(1).tcl $$(call backend_sdc_files,$(1)) $(wildcard tools/hooks/*.tcl))

build/$(1)/$(4).odb: build/$(1)/$(3).odb build/$(1)/stamps/$(2).sha
	@mkdir -p build/$(1)/logs
	$$(call backend_env,$(1)) SHIFT_SDC_FILE=$$(call backend_shift_sdc,$(1)) \
	  $$(call pnr_run,flow/$(2).tcl,build/$(1)/logs/$(4).log) || { tail -n 20 build/$(1)/logs/$(4).log; exit 1; }
	@cat build/$(1)/reports/$(2)_summary.txt 2>/dev/null || true

.PHONY: $(2)-$(1)
$(2)-$(1): build/$(1)/$(4).odb
endef

# FINAL FILES, GDS, VIEWS AND SIGN-OFF
define backend_final
build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef: build/$(1)/6_final.odb
	@test -f $$@

build/$(1)/6_final.gds: build/$(1)/6_final.def flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --allow-empty 'fakeram.*' --top $(1) $$< $$@ > build/$(1)/logs/6_final_gds.log 2>&1 \
	  || { cat build/$(1)/logs/6_final_gds.log; exit 1; }

build/$(1)/stamps/views.sha: FORCE
	@$$(call content_stamp,$$@,flow/views.tcl $(BACKEND_COMMON) flow/$(1).tcl $$(call backend_sdc_files,$(1)))

# Each corner's view is written in a session of its own. The abstract comes
# with the slow corner's.
$(foreach corner,$(BACKEND_CORNERS),
build/$(1)/$(1)_$(corner).lib: build/$(1)/6_final.odb build/$(1)/6_final.spef build/$(1)/stamps/views.sha
	$$(call backend_env,$(1)) SHIFT_SDC_FILE= CORNER=$(corner) \
	  $$(call pnr_run,flow/views.tcl,build/$(1)/logs/views_$(corner).log) || { tail -n 20 build/$(1)/logs/views_$(corner).log; exit 1; }
)

build/$(1)/reports/final.png: build/$(1)/6_final.def flow/route_picture.tcl
	LEVEL=$(1) BUILD_DIR=build/$(1) $$(call view_run,flow/route_picture.tcl,build/$(1)/logs/route_picture.log)

.PHONY: finish-$(1) gds-$(1) views-$(1) route-picture-$(1) backend-$(1) signoff-$(1)
finish-$(1): build/$(1)/6_final.odb
gds-$(1): build/$(1)/6_final.gds
views-$(1): $(foreach corner,$(BACKEND_CORNERS),build/$(1)/$(1)_$(corner).lib)
route-picture-$(1): build/$(1)/reports/final.png
backend-$(1): gds-$(1) views-$(1) route-picture-$(1)

# One whole sign-off run at a time: it takes much of the machine's memory.
signoff-$(1): build/$(1)/6_final.gds
	signoff run signoff/$(1).toml -j 4 --out build/signoff/$(1)
endef

$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_stage,$(level),cts,3_4_detail_place,4_cts)))
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_stage,$(level),global_route,4_cts,5_1_global_route)))
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_stage,$(level),detail_route,5_1_global_route,5_2_detail_route)))
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_stage,$(level),finish,5_2_detail_route,6_final)))
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_final,$(level))))

.PHONY: backend
backend: $(addprefix backend-,$(BACKEND_LEVELS))
