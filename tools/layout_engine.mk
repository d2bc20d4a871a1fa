# LAYOUT OF THE ENGINE
# Included by the top Makefile after tools/layout.mk, whose tool versions and thread count it shares.
# Each stage runs through scripts/stage.py and is redone only when the content of its inputs, the
# router's version or the command line has changed. The engine reads the slice's early views, so the
# slice's views come first.

ENGINE_BUILD = $(BUILD)/rsv_engine
ENGINE_FLOW = flow/rsv_engine
ENGINE_SDC = $(wildcard constraints/rsv_engine.*.sdc) $(SIGNOFF_SDC_DIR)/sdc.tcl
ENGINE_SLICE_VIEWS = $(SLICE_BUILD)/rsv_slice.lef $(foreach c,slow typical fast,$(SLICE_BUILD)/rsv_slice_$(c).lib)
ENGINE_ROUTER_SETTINGS = tools/hooks/rsv_engine_router.tcl
ENGINE_BASE_INPUTS = $(ENGINE_ROUTER_SETTINGS) $(ENGINE_FLOW)/config.tcl $(ENGINE_FLOW)/load_engine.tcl flow/common/load.tcl \
                     $(LIB_DIR)/manifest.json $(TECH_LEF) $(KIT)/openRoad/make_tracks.tcl $(RC_TCL) \
                     $(ENGINE_BUILD)/synth.v $(ENGINE_SLICE_VIEWS)
ENGINE_PICTURE = doc/images/rsv_engine_placed.png
ENGINE_PICTURE_FULL = $(ENGINE_BUILD)/placed_full.png
ENGINE_PICTURE_MAX_BYTES = 300000
ENGINE_ROUTED_PICTURE = doc/images/rsv_engine_routed.png
ENGINE_ROUTED_PICTURE_FULL = $(ENGINE_BUILD)/routed_full.png

# $(call engine_stage,STAGE,SCRIPT,INPUTS,OUTPUTS[,ENVIRONMENT])
engine_stage = mkdir -p $(ENGINE_BUILD)/logs && \
  $(STAGE) --name rsv_engine-$(1) --stamp $(ENGINE_BUILD)/$(1).stamp --log $(ENGINE_BUILD)/logs/$(1).log \
  $(addprefix --in ,$(ENGINE_BASE_INPUTS) $(ENGINE_FLOW)/$(2) $(3)) \
  --param "$(LAYPNR_VERSION)" --param "laypnr -threads $(LAYOUT_THREADS) $(strip $(5) $(2))" \
  $(addprefix --out ,$(4)) \
  -- env BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) ROUTER_SETTINGS=$(ENGINE_ROUTER_SETTINGS) $(5) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
     $(ENGINE_FLOW)/$(2)

.PHONY: floorplan-rsv_engine place-rsv_engine cts-rsv_engine route-rsv_engine eco-rsv_engine final-rsv_engine \
        gds-rsv_engine picture-rsv_engine picture-routed-rsv_engine check-floorplan-rsv_engine \
        rsv_engine-2_1_floorplan rsv_engine-2_2_power rsv_engine-3_1_global_place rsv_engine-5_1_grt

# FLOORPLAN
# Outline, slices, channels, M7 bands and scan swap; then taps and grid; then pins, which take their
# places from the bands and straps in the layout.
ENGINE_FLOORPLAN_OUT = $(ENGINE_BUILD)/2_1_floorplan.odb $(ENGINE_BUILD)/2_1_floorplan.def
ENGINE_POWER_OUT = $(ENGINE_BUILD)/2_2_power.odb $(ENGINE_BUILD)/2_2_power.def
ENGINE_PINS_OUT = $(ENGINE_BUILD)/2_floorplan.odb $(ENGINE_BUILD)/2_floorplan.def

rsv_engine-2_1_floorplan: synth-rsv_engine views-rsv_slice
	@$(call engine_stage,2_1_floorplan,floorplan.tcl,flow/common/scan_swap.tcl,$(ENGINE_FLOORPLAN_OUT))

rsv_engine-2_2_power: rsv_engine-2_1_floorplan
	@$(call engine_stage,2_2_power,power.tcl,$(ENGINE_BUILD)/2_1_floorplan.odb,$(ENGINE_POWER_OUT))

floorplan-rsv_engine: rsv_engine-2_2_power
	@$(call engine_stage,2_floorplan,pins.tcl,$(ENGINE_BUILD)/2_2_power.odb,$(ENGINE_PINS_OUT))

# PLACEMENT
ENGINE_STITCH_IN = flow/common/scan_stitch.tcl $(ENGINE_BUILD)/2_floorplan.odb
ENGINE_STITCH_OUT = $(ENGINE_BUILD)/3_1_global_place.odb $(ENGINE_BUILD)/scan_chains.txt
ENGINE_PLACE_IN = flow/common/timing_report.tcl $(ENGINE_SDC) $(ENGINE_BUILD)/3_1_global_place.odb
ENGINE_PLACE_OUT = $(ENGINE_BUILD)/3_place.odb $(ENGINE_BUILD)/placed.def

rsv_engine-3_1_global_place: floorplan-rsv_engine
	@$(call engine_stage,3_1_global_place,global_place.tcl,$(ENGINE_STITCH_IN),$(ENGINE_STITCH_OUT))

place-rsv_engine: rsv_engine-3_1_global_place
	@$(call engine_stage,3_place,place.tcl,$(ENGINE_PLACE_IN),$(ENGINE_PLACE_OUT))

# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it (ps, the reserve for routing
# included); -max_sink_slew holds the register clock pins under the kit's 60 ps. Of its own choice it
# builds the tree of RVT buffers, 500 ps deep at the slow corner; the LVT ones take a sixth off that.
# The root gets the largest: left to choose, it took a BUFx4, which met the 118 um of wire from the pin
# across the south row with 280 ps of slew and spent 166 ps on the first stage alone.
ENGINE_CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
ENGINE_CTS_ARGS = -max_skew 25 -max_sink_slew 60 -buf_list {$(ENGINE_CTS_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_L
ENGINE_CTS_IN = flow/common/clock_tree.tcl flow/common/parasitics.tcl flow/common/timing_report.tcl $(ENGINE_FLOW)/port_band.tcl \
                flow/common/scan_stitch.tcl $(ENGINE_SDC) $(ENGINE_BUILD)/3_place.odb $(ENGINE_BUILD)/scan_chains.txt
ENGINE_CTS_OUT = $(ENGINE_BUILD)/4_cts.odb $(ENGINE_BUILD)/4_cts.def $(ENGINE_BUILD)/scan_chains_cts.txt

cts-rsv_engine: place-rsv_engine
	@$(call engine_stage,4_cts,cts.tcl,$(ENGINE_CTS_IN),$(ENGINE_CTS_OUT),CTS_ARGS='$(ENGINE_CTS_ARGS)')

# ROUTING
ENGINE_ROUTE_COMMON = flow/common/clock_tree.tcl flow/common/timing_report.tcl $(ENGINE_FLOW)/port_band.tcl $(ENGINE_SDC)
ENGINE_GRT_IN = $(ENGINE_ROUTE_COMMON) $(ENGINE_FLOW)/mesh.tcl $(ENGINE_BUILD)/4_cts.odb
ENGINE_GRT_OUT = $(ENGINE_BUILD)/5_1_grt.odb $(ENGINE_BUILD)/5_1_grt.def
ENGINE_DRT_IN = $(ENGINE_ROUTE_COMMON) flow/common/parasitics.tcl $(KIT)/rcx_patterns.rules $(ENGINE_BUILD)/5_1_grt.odb
ENGINE_DRT_OUT = $(ENGINE_BUILD)/5_2_route.odb $(ENGINE_BUILD)/5_2_route.def

rsv_engine-5_1_grt: cts-rsv_engine
	@$(call engine_stage,5_1_grt,grt.tcl,$(ENGINE_GRT_IN),$(ENGINE_GRT_OUT))

route-rsv_engine: rsv_engine-5_1_grt
	@$(call engine_stage,5_2_route,route.tcl,$(ENGINE_DRT_IN),$(ENGINE_DRT_OUT))

# ECO
# Last repairs on the routed engine: eco.tcl stands between routing and fill. The first route of the
# engine left 19 ps of setup and 7 ps of hold to mend; ENGINE_ECO=0 leaves the stage out.
ENGINE_ECO ?= 1
ENGINE_ROUTED = $(if $(filter 1,$(ENGINE_ECO)),$(ENGINE_BUILD)/5_3_eco.odb,$(ENGINE_BUILD)/5_2_route.odb)
ENGINE_ECO_IN = $(ENGINE_ROUTE_COMMON) flow/common/parasitics.tcl $(KIT)/rcx_patterns.rules \
                $(ENGINE_BUILD)/5_2_route.odb
ENGINE_ECO_OUT = $(ENGINE_BUILD)/5_3_eco.odb $(ENGINE_BUILD)/5_3_eco.def

eco-rsv_engine: route-rsv_engine
	@$(call engine_stage,5_3_eco,eco.tcl,$(ENGINE_ECO_IN),$(ENGINE_ECO_OUT))

# FINAL
ENGINE_FINAL_IN = $(ENGINE_ROUTE_COMMON) flow/common/parasitics.tcl $(KIT)/rcx_patterns.rules $(ENGINE_ROUTED)
ENGINE_FINAL_OUT = $(ENGINE_BUILD)/final.odb $(ENGINE_BUILD)/final.def $(ENGINE_BUILD)/final.v

final-rsv_engine: $(if $(filter 1,$(ENGINE_ECO)),eco-rsv_engine,route-rsv_engine)
	@$(call engine_stage,6_final,final.tcl,$(ENGINE_FINAL_IN),$(ENGINE_FINAL_OUT),ROUTED_DB=$(ENGINE_ROUTED))

# GDS
# The slice's own GDS stands in for its abstract, beside the cells' layouts; its SRAMs have none and
# stay empty inside it, as in the slice's GDS.
ENGINE_GDS_IN = flow/common/gds_merge.py $(ENGINE_BUILD)/final.def $(KIT)/KLayout/asap7.lyt $(TECH_LEF) \
                $(RSV_LEFS) $(SLICE_BUILD)/rsv_slice.lef $(SLICE_GDS_CELLS) $(SLICE_BUILD)/final.gds
ENGINE_GDS_CMD = $(KLAYOUT_PYTHON) flow/common/gds_merge.py --def $(ENGINE_BUILD)/final.def --top rsv_engine \
  --lyt $(KIT)/KLayout/asap7.lyt --tech-lef $(TECH_LEF) $(addprefix --cell-lef ,$(RSV_LEFS) $(SLICE_BUILD)/rsv_slice.lef) \
  $(addprefix --gds ,$(SLICE_GDS_CELLS) $(SLICE_BUILD)/final.gds) --out $(ENGINE_BUILD)/final.gds

gds-rsv_engine: final-rsv_engine gds-rsv_slice
	@$(STAGE) --name rsv_engine-gds --stamp $(ENGINE_BUILD)/gds.stamp --log $(ENGINE_BUILD)/logs/gds.log \
	  $(addprefix --in ,$(ENGINE_GDS_IN)) \
	  --param "$(KLAYOUT_VERSION)" --param "$(ENGINE_GDS_CMD)" --out $(ENGINE_BUILD)/final.gds \
	  -- $(ENGINE_GDS_CMD)

# PICTURE
# openroad draws the placed engine finely from its DEF; ImageMagick scales it to a small palette picture.
picture-rsv_engine: place-rsv_engine
	@mkdir -p $(ENGINE_BUILD)/logs $(dir $(ENGINE_PICTURE))
	@$(STAGE) --name rsv_engine-picture --stamp $(ENGINE_BUILD)/picture.stamp \
	  --log $(ENGINE_BUILD)/logs/picture.log \
	  $(addprefix --in ,$(ENGINE_FLOW)/picture.tcl flow/common/load.tcl $(ENGINE_FLOW)/config.tcl \
	    $(ENGINE_BUILD)/placed.def $(LIB_DIR)/manifest.json $(TECH_LEF) $(SLICE_BUILD)/rsv_slice.lef) \
	  --param "$(OPENROAD_VERSION)" --param "$$(convert -version | head -1)" --out $(ENGINE_PICTURE) \
	  -- sh -c 'env BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	       PICTURE_DEF=$(ENGINE_BUILD)/placed.def PICTURE_IMAGE=$(ENGINE_PICTURE_FULL) PICTURE_RESOLUTION=0.25 \
	       $(OPENROAD) -no_splash -exit $(ENGINE_FLOW)/picture.tcl && \
	     convert $(ENGINE_PICTURE_FULL) -resize 1000x -colors 48 PNG8:$(ENGINE_PICTURE) && \
	     test $$(stat -c %s $(ENGINE_PICTURE)) -lt $(ENGINE_PICTURE_MAX_BYTES)'

# The released engine (the supply ECO's layout), from its DEF, for the README
picture-routed-rsv_engine: grid-eco-rsv_engine
	@mkdir -p $(ENGINE_BUILD)/logs $(dir $(ENGINE_ROUTED_PICTURE))
	@$(STAGE) --name rsv_engine-picture-routed --stamp $(ENGINE_BUILD)/picture_routed.stamp \
	  --log $(ENGINE_BUILD)/logs/picture_routed.log \
	  $(addprefix --in ,$(ENGINE_FLOW)/picture.tcl flow/common/load.tcl $(ENGINE_FLOW)/config.tcl \
	    $(ENGINE_BUILD)/$(RELEASE_rsv_engine).def $(LIB_DIR)/manifest.json $(TECH_LEF) $(SLICE_BUILD)/rsv_slice.lef) \
	  --param "$(OPENROAD_VERSION)" --param "$$(convert -version | head -1)" --out $(ENGINE_ROUTED_PICTURE) \
	  -- sh -c 'env BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	       PICTURE_DEF=$(ENGINE_BUILD)/$(RELEASE_rsv_engine).def PICTURE_IMAGE=$(ENGINE_ROUTED_PICTURE_FULL) PICTURE_RESOLUTION=0.25 \
	       $(OPENROAD) -no_splash -exit $(ENGINE_FLOW)/picture.tcl && \
	     convert $(ENGINE_ROUTED_PICTURE_FULL) -resize 800x -colors 48 PNG8:$(ENGINE_ROUTED_PICTURE) && \
	     test $$(stat -c %s $(ENGINE_ROUTED_PICTURE)) -lt $(ENGINE_PICTURE_MAX_BYTES)'

# CHECK
# The engine's part of the floorplan check, on its placed layout and on the faults made from it.
check-floorplan: check-floorplan-rsv_engine

check-floorplan-rsv_engine: place-rsv_engine
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_floorplan.py rsv_engine --build $(BUILD)
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/cases/floorplan_faults_engine.py --build $(BUILD)

# GRID ECO
# Release 1.1: supply straps added to the released routed engine (final.odb) as a metal-only change.
# Cells, places, pins and signal wires stay as they are; the stage writes its own database, DEF, netlist
# and SPEF, and the GDS is merged from its DEF as the release's is.
ENGINE_GRID_ECO_IN = $(ENGINE_ROUTE_COMMON) flow/common/parasitics.tcl $(ENGINE_FLOW)/mesh.tcl \
                     $(KIT)/rcx_patterns.rules $(ENGINE_BUILD)/final.odb
ENGINE_GRID_ECO_OUT = $(ENGINE_BUILD)/grid_eco.odb $(ENGINE_BUILD)/grid_eco.def $(ENGINE_BUILD)/grid_eco.v \
                      $(ENGINE_BUILD)/grid_eco.spef $(ENGINE_BUILD)/reports/7_grid_eco_straps.txt

.PHONY: grid-eco-rsv_engine gds-grid-eco-rsv_engine drop-rsv_engine drop-final-rsv_engine drop-grid_eco-rsv_engine

grid-eco-rsv_engine: final-rsv_engine
	@$(call engine_stage,7_grid_eco,grid_eco.tcl,$(ENGINE_GRID_ECO_IN),$(ENGINE_GRID_ECO_OUT))

ENGINE_ECO_GDS_IN = $(subst final.def,grid_eco.def,$(ENGINE_GDS_IN))
ENGINE_ECO_GDS_CMD = $(subst $(ENGINE_BUILD)/final.gds,$(ENGINE_BUILD)/grid_eco.gds,\
                       $(subst $(ENGINE_BUILD)/final.def,$(ENGINE_BUILD)/grid_eco.def,$(ENGINE_GDS_CMD)))

gds-grid-eco-rsv_engine: grid-eco-rsv_engine gds-rsv_slice
	@$(STAGE) --name rsv_engine-grid-eco-gds --stamp $(ENGINE_BUILD)/grid_eco_gds.stamp \
	  --log $(ENGINE_BUILD)/logs/grid_eco_gds.log \
	  $(addprefix --in ,$(ENGINE_ECO_GDS_IN)) \
	  --param "$(KLAYOUT_VERSION)" --param "$(ENGINE_ECO_GDS_CMD)" --out $(ENGINE_BUILD)/grid_eco.gds \
	  -- $(ENGINE_ECO_GDS_CMD)

# RELEASED LAYOUTS
# The layout of each level that the sign-off configuration, the own checks and the hand-off read, and the
# stamps of the stages that wrote its netlist and GDS. The engine's is the supply ECO stage's, whose netlist
# is the routed engine's.
RELEASE_rsv_slice            = final
RELEASE_rsv_engine           = grid_eco
RELEASE_STAMP_rsv_slice      = 6_final
RELEASE_STAMP_rsv_engine     = 7_grid_eco
RELEASE_GDS_STAMP_rsv_slice  = gds
RELEASE_GDS_STAMP_rsv_engine = grid_eco_gds
RELEASE_GDS_TARGETS          = gds-rsv_slice gds-grid-eco-rsv_engine

# STATIC DROP
# The drop of both supply nets on the released layout and on the ECO's, by OpenROAD's analysis: laypnr's
# read 1.26% and 1.20% on the released layout, where sign-off read 1.99% and 1.87% (engine-whole-4), and
# OpenROAD's, with the same script, met sign-off's figures.
ENGINE_DROP_IN = $(ENGINE_BASE_INPUTS) $(ENGINE_FLOW)/drop.tcl $(ENGINE_SDC)
drop_cmd = env BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) DROP_DEF=$(ENGINE_BUILD)/$(1).def \
  DROP_REPORT=$(ENGINE_BUILD)/reports/$(1)_drop.txt $(OPENROAD) -threads $(LAYOUT_THREADS) -no_splash -exit \
  $(ENGINE_FLOW)/drop.tcl

define drop_rule
drop-$(1)-rsv_engine: $(if $(filter final,$(1)),final-rsv_engine,grid-eco-rsv_engine)
	@$$(STAGE) --name rsv_engine-drop-$(1) --stamp $$(ENGINE_BUILD)/drop_$(1).stamp \
	  --log $$(ENGINE_BUILD)/logs/drop_$(1).log \
	  $$(addprefix --in ,$$(ENGINE_DROP_IN) $$(ENGINE_BUILD)/$(1).def) \
	  --param "$$(OPENROAD_VERSION)" --param "$$(call drop_cmd,$(1))" \
	  --out $$(ENGINE_BUILD)/reports/$(1)_drop.txt \
	  -- $$(call drop_cmd,$(1))
endef
$(foreach layout,final grid_eco,$(eval $(call drop_rule,$(layout))))

drop-rsv_engine: drop-final-rsv_engine drop-grid_eco-rsv_engine
