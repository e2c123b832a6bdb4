# BACK END
# Clock tree, routing, fill, final database and GDS of every level, and the
# views that the top reads for each partition. Stage rules follow the content
# stamps of flow.mk. A level's own script flow/LEVEL/STAGE.tcl replaces the
# common one.
BACKEND_LEVELS := clt_way clt_front clt_top
BACKEND_COMMON := flow/corners.tcl flow/kit.tcl
BACKEND_CORNERS := SS TT FF

# Spare pictures in um a pixel, so that a spare cell is a few pixels wide
spare_picture_resolution_clt_way := 0.1
spare_picture_resolution_clt_front := 0.05
spare_picture_resolution_clt_top := 0.25

# LEVEL INPUTS
# Inputs that every stage of a level reads besides its settings file. The
# top reads the routed partitions' abstracts and slow-corner timing views,
# which the back end below writes, and the monitor's views. This file is read
# before flow.mk, whose rules use these lists.
PARTITIONS := clt_way clt_front

PARTITION_VIEWS := $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef build/$(level)/$(level)_SS.lib)
flow_inputs_clt_top := flow/clt_top/settings.tcl flow/clt_top/bumps.tcl $(PARTITION_VIEWS) \
	views/procmon/procmon.lef views/procmon/procmon_ss.lib

# The top times SS and FF against each partition's view of that corner.
backend_inputs_clt_top := $(flow_inputs_clt_top) views/procmon/procmon_ff.lib \
	$(foreach level,$(PARTITIONS),build/$(level)/$(level)_FF.lib)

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
build/$(1)/stamps/$(2).sha: FORCE $$(backend_inputs_$(1))
	@$$(call content_stamp,$$@,$$(call flow_script,$(1),$(2)) $(BACKEND_COMMON) flow/$(1).tcl $$(call backend_sdc_files,$(1)) $$(backend_inputs_$(1)) $(wildcard tools/hooks/*.tcl))

build/$(1)/$(4).odb: build/$(1)/$(3).odb build/$(1)/stamps/$(2).sha
	@mkdir -p build/$(1)/logs
	$$(call backend_env,$(1)) SHIFT_SDC_FILE=$$(call backend_shift_sdc,$(1)) \
	  $$(call pnr_run,$$(call flow_script,$(1),$(2)),build/$(1)/logs/$(4).log) || { tail -n 20 build/$(1)/logs/$(4).log; exit 1; }
	@cat build/$(1)/reports/$(2)_summary.txt 2>/dev/null || true

.PHONY: $(2)-$(1)
$(2)-$(1): build/$(1)/$(4).odb
endef

# FINAL FILES, GDS AND SIGN-OFF
define backend_final
build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef: build/$(1)/6_final.odb
	@test -f $$@

# The GDS and the pictures wait on stamps of their committed inputs, as the
# stages do. A block's abstract and GDS under build/ stay plain prerequisites.
build/$(1)/stamps/gds.sha: FORCE
	@$$(call content_stamp,$$@,flow/stream_gds.py $$(filter-out build/%,$$(backend_blocks_$(1))))

build/$(1)/6_final.gds: build/$(1)/6_final.def build/$(1)/stamps/gds.sha $$(filter build/%,$$(backend_blocks_$(1)))
	$(KLAYOUT_PYTHON) flow/stream_gds.py --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $$(addprefix --lef ,$$(backend_block_lefs_$(1))) \
	  $(addprefix --gds ,$(GDS_CELLS)) $$(addprefix --block-gds ,$$(backend_block_gds_$(1))) \
	  --allow-empty '$$(or $$(backend_empty_$(1)),fakeram.*)' --top $(1) $$< $$@ > build/$(1)/logs/6_final_gds.log 2>&1 \
	  || { cat build/$(1)/logs/6_final_gds.log; exit 1; }

build/$(1)/stamps/route_picture.sha: FORCE
	@$$(call content_stamp,$$@,flow/route_picture.tcl)

build/$(1)/reports/final.png: build/$(1)/6_final.def build/$(1)/stamps/route_picture.sha
	LEVEL=$(1) BUILD_DIR=build/$(1) $$(call view_run,flow/route_picture.tcl,build/$(1)/logs/route_picture.log)
	$$(if $$(flow_picture_width_$(1)),convert $$@ -resize $$(flow_picture_width_$(1))x -colors 64 $$@)

build/$(1)/stamps/spare_picture.sha: FORCE
	@$$(call content_stamp,$$@,flow/spare_picture.tcl flow/mark_spares.py)

build/$(1)/reports/spares.png: build/$(1)/6_final.def build/$(1)/stamps/spare_picture.sha
	LEVEL=$(1) BUILD_DIR=build/$(1) PICTURE_RESOLUTION=$$(spare_picture_resolution_$(1)) \
	  $$(call view_run,flow/spare_picture.tcl,build/$(1)/logs/spare_picture.log)
	python3 flow/mark_spares.py build/$(1)/6_final.def $$@ --resolution $$(spare_picture_resolution_$(1)) --width 800

.PHONY: finish-$(1) gds-$(1) route-picture-$(1) spare-picture-$(1) backend-$(1) signoff-$(1)
finish-$(1): build/$(1)/6_final.odb
gds-$(1): build/$(1)/6_final.gds
route-picture-$(1): build/$(1)/reports/final.png
spare-picture-$(1): build/$(1)/reports/spares.png
backend-$(1): gds-$(1) route-picture-$(1) spare-picture-$(1) $$(backend_views_$(1))

# One whole sign-off run at a time: it takes much of the machine's memory.
signoff-$(1): build/$(1)/6_final.gds
	signoff run signoff/$(1).toml -j 4 --out build/signoff/$(1)
endef

# PARTITION VIEWS
# Each corner's view is written in a session of its own. The abstract comes
# with the slow corner's.
define backend_views
backend_views_$(1) := views-$(1)

build/$(1)/stamps/views.sha: FORCE
	@$$(call content_stamp,$$@,flow/views.tcl $(BACKEND_COMMON) flow/$(1).tcl $$(call backend_sdc_files,$(1)))

$(foreach corner,$(BACKEND_CORNERS),
build/$(1)/$(1)_$(corner).lib: build/$(1)/6_final.odb build/$(1)/6_final.spef build/$(1)/stamps/views.sha
	$$(call backend_env,$(1)) SHIFT_SDC_FILE= CORNER=$(corner) \
	  $$(call pnr_run,flow/views.tcl,build/$(1)/logs/views_$(corner).log) || { tail -n 20 build/$(1)/logs/views_$(corner).log; exit 1; }
)

build/$(1)/$(1).lef: build/$(1)/$(1)_SS.lib
	@test -f $$@

.PHONY: views-$(1)
views-$(1): $(foreach corner,$(BACKEND_CORNERS),build/$(1)/$(1)_$(corner).lib) build/$(1)/$(1).lef
endef

# TOP GDS
# The partitions' own GDS fills their abstracts. The monitor is a black box
# and has no layout, nor have the SRAMs inside the ways.
backend_block_lefs_clt_top := $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef) views/procmon/procmon.lef
backend_block_gds_clt_top := $(foreach level,$(PARTITIONS),build/$(level)/6_final.gds)
backend_blocks_clt_top := $(backend_block_gds_clt_top) $(backend_block_lefs_clt_top)
backend_empty_clt_top := fakeram.*|procmon

# The top's last setup misses are repaired on its routed database.
backend_finish_input_clt_top := 5_3_eco

$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_stage,$(level),cts,3_4_detail_place,4_cts)))
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_stage,$(level),global_route,4_cts,5_1_global_route)))
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_stage,$(level),detail_route,5_1_global_route,5_2_detail_route)))
$(eval $(call backend_stage,clt_top,eco,5_2_detail_route,5_3_eco))
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_stage,$(level),finish,$(or $(backend_finish_input_$(level)),5_2_detail_route),6_final)))
$(foreach level,$(PARTITIONS),$(eval $(call backend_views,$(level))))
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_final,$(level))))

.PHONY: backend
backend: $(addprefix backend-,$(BACKEND_LEVELS))
