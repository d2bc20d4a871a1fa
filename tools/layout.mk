# LAYOUT OF THE SLICE
# A stage is redone only when the content of its inputs, the tool's version or its command line changes.

LAYOUT_THREADS := 8
OPENROAD ?= openroad
LAYPNR_VERSION := $(shell $(LAYPNR) --version 2>/dev/null)
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)

SLICE_BUILD = $(BUILD)/rsv_slice
SLICE_FLOW = flow/rsv_slice
SLICE_SDC = $(wildcard constraints/rsv_slice.*.sdc) $(SIGNOFF_SDC_DIR)/sdc.tcl
SLICE_BASE_INPUTS = $(SLICE_FLOW)/config.tcl flow/common/load.tcl $(LIB_DIR)/manifest.json $(TECH_LEF) \
                    $(MACRO_LEFS) $(MACRO_LIBS) $(KIT)/openRoad/make_tracks.tcl $(RC_TCL) $(SLICE_BUILD)/synth.v
SLICE_PICTURE = doc/images/rsv_slice_placed.png

# $(call slice_stage,STAGE,SCRIPT,INPUTS,OUTPUTS[,ENVIRONMENT])
slice_stage = mkdir -p $(SLICE_BUILD)/logs && \
  $(STAGE) --name rsv_slice-$(1) --stamp $(SLICE_BUILD)/$(1).stamp --log $(SLICE_BUILD)/logs/$(1).log \
  $(addprefix --in ,$(SLICE_BASE_INPUTS) $(SLICE_FLOW)/$(2) $(3)) \
  --param "$(LAYPNR_VERSION)" --param "laypnr -threads $(LAYOUT_THREADS) $(5) $(2)" \
  $(addprefix --out ,$(4)) \
  -- env BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) $(5) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
     $(SLICE_FLOW)/$(2)

.PHONY: floorplan-rsv_slice place-rsv_slice cts-rsv_slice route-rsv_slice final-rsv_slice gds-rsv_slice \
        eco-rsv_slice views-rsv_slice picture-rsv_slice check-floorplan \
        rsv_slice-2_1_floorplan rsv_slice-2_2_macros rsv_slice-3_1_global_place rsv_slice-5_1_grt \
        rsv_slice-views-slow rsv_slice-views-typical rsv_slice-views-fast

# FLOORPLAN
SLICE_FLOORPLAN_OUT = $(SLICE_BUILD)/2_1_floorplan.odb $(SLICE_BUILD)/2_1_floorplan.def
SLICE_MACROS_OUT = $(SLICE_BUILD)/2_2_macros.odb $(SLICE_BUILD)/2_2_macros.def
SLICE_POWER_OUT = $(SLICE_BUILD)/2_floorplan.odb $(SLICE_BUILD)/2_floorplan.def

rsv_slice-2_1_floorplan: synth-rsv_slice
	@$(call slice_stage,2_1_floorplan,floorplan.tcl,flow/common/scan_swap.tcl,$(SLICE_FLOORPLAN_OUT))

rsv_slice-2_2_macros: rsv_slice-2_1_floorplan
	@$(call slice_stage,2_2_macros,macros.tcl,$(SLICE_BUILD)/2_1_floorplan.odb,$(SLICE_MACROS_OUT))

floorplan-rsv_slice: rsv_slice-2_2_macros
	@$(call slice_stage,2_floorplan,power.tcl,$(SLICE_BUILD)/2_2_macros.odb,$(SLICE_POWER_OUT))

# PLACEMENT
SLICE_STITCH_IN = flow/common/scan_stitch.tcl $(SLICE_SDC) $(SLICE_BUILD)/2_floorplan.odb
SLICE_STITCH_OUT = $(SLICE_BUILD)/3_1_global_place.odb $(SLICE_BUILD)/scan_chains.txt
SLICE_PLACE_IN = flow/common/timing_report.tcl $(SLICE_SDC) $(SLICE_BUILD)/3_1_global_place.odb
SLICE_PLACE_OUT = $(SLICE_BUILD)/3_place.odb $(SLICE_BUILD)/placed.def

rsv_slice-3_1_global_place: floorplan-rsv_slice
	@$(call slice_stage,3_1_global_place,global_place.tcl,$(SLICE_STITCH_IN),$(SLICE_STITCH_OUT))

place-rsv_slice: rsv_slice-3_1_global_place
	@$(call slice_stage,3_place,place.tcl,$(SLICE_PLACE_IN),$(SLICE_PLACE_OUT))

# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it (ps, the reserve for routing
# included); -max_sink_slew holds the register clock pins under the kit's 60 ps.
SLICE_CTS_ARGS = -max_skew 20 -max_sink_slew 60
SLICE_CTS_IN = flow/common/clock_tree.tcl flow/common/timing_report.tcl $(SLICE_SDC) $(SLICE_BUILD)/3_place.odb
SLICE_CTS_OUT = $(SLICE_BUILD)/4_cts.odb $(SLICE_BUILD)/4_cts.def

cts-rsv_slice: place-rsv_slice
	@$(call slice_stage,4_cts,cts.tcl,$(SLICE_CTS_IN),$(SLICE_CTS_OUT),CTS_ARGS='$(SLICE_CTS_ARGS)')

# ROUTING
SLICE_ROUTE_COMMON = flow/common/clock_tree.tcl flow/common/timing_report.tcl $(SLICE_SDC)
SLICE_GRT_IN = $(SLICE_ROUTE_COMMON) $(SLICE_BUILD)/4_cts.odb
SLICE_GRT_OUT = $(SLICE_BUILD)/5_1_grt.odb $(SLICE_BUILD)/5_1_grt.def
SLICE_DRT_IN = $(SLICE_ROUTE_COMMON) flow/common/parasitics.tcl $(KIT)/rcx_patterns.rules $(SLICE_BUILD)/5_1_grt.odb
SLICE_DRT_OUT = $(SLICE_BUILD)/5_2_route.odb $(SLICE_BUILD)/5_2_route.def

rsv_slice-5_1_grt: cts-rsv_slice
	@$(call slice_stage,5_1_grt,grt.tcl,$(SLICE_GRT_IN),$(SLICE_GRT_OUT))

route-rsv_slice: rsv_slice-5_1_grt
	@$(call slice_stage,5_2_route,route.tcl,$(SLICE_DRT_IN),$(SLICE_DRT_OUT))

# ECO
# Last repairs on the routed slice, only when sign-off asks for them: SLICE_ECO=1 puts eco.tcl between
# routing and fill.
SLICE_ECO ?= 0
SLICE_ROUTED = $(if $(filter 1,$(SLICE_ECO)),$(SLICE_BUILD)/5_3_eco.odb,$(SLICE_BUILD)/5_2_route.odb)
SLICE_ECO_IN = $(SLICE_ROUTE_COMMON) flow/common/parasitics.tcl $(KIT)/rcx_patterns.rules \
               $(SLICE_BUILD)/5_2_route.odb
SLICE_ECO_OUT = $(SLICE_BUILD)/5_3_eco.odb $(SLICE_BUILD)/5_3_eco.def

eco-rsv_slice: route-rsv_slice
	@$(call slice_stage,5_3_eco,eco.tcl,$(SLICE_ECO_IN),$(SLICE_ECO_OUT))

# FINAL
SLICE_FINAL_IN = $(SLICE_ROUTE_COMMON) flow/common/parasitics.tcl $(KIT)/rcx_patterns.rules $(SLICE_ROUTED)
SLICE_FINAL_OUT = $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.v

final-rsv_slice: $(if $(filter 1,$(SLICE_ECO)),eco-rsv_slice,route-rsv_slice)
	@$(call slice_stage,6_final,final.tcl,$(SLICE_FINAL_IN),$(SLICE_FINAL_OUT),ROUTED_DB=$(SLICE_ROUTED))

# GDS
# KLayout streams the DEF with the platform's layer map and merges the cells' own layouts; the SRAMs
# have none and stay empty, as in the platform's flow.
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
KLAYOUT_VERSION := $(shell $(KLAYOUT_PYTHON) -c 'import klayout; print(klayout.__version__)' 2>/dev/null)
SLICE_GDS_CELLS = $(foreach vt,$(SYNTH_VTS),$(KIT)/gds/asap7sc7p5t_28_$(call rsv_vt_tag,$(vt))_220121a.gds)
SLICE_GDS_CMD = $(KLAYOUT_PYTHON) flow/common/gds_merge.py --def $(SLICE_BUILD)/final.def --top rsv_slice \
  --lyt $(KIT)/KLayout/asap7.lyt --tech-lef $(TECH_LEF) $(addprefix --cell-lef ,$(RSV_LEFS) $(MACRO_LEFS)) \
  $(addprefix --gds ,$(SLICE_GDS_CELLS)) $(addprefix --black-box ,$(MACROS)) --out $(SLICE_BUILD)/final.gds

gds-rsv_slice: final-rsv_slice
	@$(STAGE) --name rsv_slice-gds --stamp $(SLICE_BUILD)/gds.stamp --log $(SLICE_BUILD)/logs/gds.log \
	  $(addprefix --in ,flow/common/gds_merge.py $(SLICE_BUILD)/final.def $(KIT)/KLayout/asap7.lyt $(TECH_LEF) \
	    $(RSV_LEFS) $(MACRO_LEFS) $(SLICE_GDS_CELLS)) \
	  --param "$(KLAYOUT_VERSION)" --param "$(SLICE_GDS_CMD)" --out $(SLICE_BUILD)/final.gds \
	  -- $(SLICE_GDS_CMD)

# VIEWS OF THE ROUTED SLICE
# One session a corner, each with its own extraction; the slow one also writes the abstract.
SLICE_VIEWS_IN = $(SLICE_SDC) flow/common/parasitics.tcl $(KIT)/rcx_patterns.rules $(SLICE_BUILD)/final.odb
slice_view_out = $(SLICE_BUILD)/rsv_slice_$(1).lib $(SLICE_BUILD)/rsv_slice_$(1).spef \
                 $(if $(filter slow,$(1)),$(SLICE_BUILD)/rsv_slice.lef)

$(addprefix rsv_slice-views-,slow typical fast): rsv_slice-views-%: final-rsv_slice
	@$(call slice_stage,views_$*,views.tcl,$(SLICE_VIEWS_IN),$(call slice_view_out,$*),VIEW_CORNER=$*)

views-rsv_slice: rsv_slice-views-slow rsv_slice-views-typical rsv_slice-views-fast

# PICTURE
# openroad draws the routed slice finely; ImageMagick then scales it down to a small palette picture.
SLICE_PICTURE_FULL = $(SLICE_BUILD)/final_full.png
SLICE_PICTURE_MAX_BYTES = 300000

picture-rsv_slice: final-rsv_slice
	@mkdir -p $(SLICE_BUILD)/logs $(dir $(SLICE_PICTURE))
	@$(STAGE) --name rsv_slice-picture --stamp $(SLICE_BUILD)/picture.stamp --log $(SLICE_BUILD)/logs/picture.log \
	  $(addprefix --in ,flow/common/picture.tcl flow/common/load.tcl $(SLICE_FLOW)/config.tcl \
	    $(SLICE_BUILD)/final.def $(LIB_DIR)/manifest.json $(TECH_LEF) $(MACRO_LEFS)) \
	  --param "$(OPENROAD_VERSION)" --param "$$(convert -version | head -1)" --out $(SLICE_PICTURE) \
	  -- sh -c 'env BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen LEVEL_CONFIG=$(SLICE_FLOW)/config.tcl \
	       PICTURE_DEF=$(SLICE_BUILD)/final.def PICTURE_IMAGE=$(SLICE_PICTURE_FULL) PICTURE_RESOLUTION=0.1 \
	       $(OPENROAD) -no_splash -exit flow/common/picture.tcl && \
	     convert $(SLICE_PICTURE_FULL) -resize 800x -colors 48 PNG8:$(SLICE_PICTURE) && \
	     test $$(stat -c %s $(SLICE_PICTURE)) -lt $(SLICE_PICTURE_MAX_BYTES)'

# CHECK
check-floorplan: place-rsv_slice
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_floorplan.py rsv_slice --build $(BUILD)
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/cases/floorplan_faults.py --build $(BUILD)
