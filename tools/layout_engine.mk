# LAYOUT OF THE ENGINE
# Included by the top Makefile after tools/layout.mk, whose tool versions and thread count it shares.
# Each stage runs through scripts/stage.py and is redone only when the content of its inputs, the
# router's version or the command line has changed. The engine reads the slice's early views, so the
# slice's views come first.

ENGINE_BUILD = $(BUILD)/rsv_engine
ENGINE_FLOW = flow/rsv_engine
ENGINE_SDC = $(wildcard constraints/rsv_engine.*.sdc) $(SIGNOFF_SDC_DIR)/sdc.tcl
ENGINE_SLICE_VIEWS = $(SLICE_BUILD)/rsv_slice.lef $(foreach c,slow typical fast,$(SLICE_BUILD)/rsv_slice_$(c).lib)
ENGINE_BASE_INPUTS = $(ENGINE_FLOW)/config.tcl $(ENGINE_FLOW)/load_engine.tcl flow/common/load.tcl \
                     $(LIB_DIR)/manifest.json $(TECH_LEF) $(KIT)/openRoad/make_tracks.tcl $(RC_TCL) \
                     $(ENGINE_BUILD)/synth.v $(ENGINE_SLICE_VIEWS)
ENGINE_PICTURE = doc/images/rsv_engine_placed.png
ENGINE_PICTURE_FULL = $(ENGINE_BUILD)/placed_full.png
ENGINE_PICTURE_MAX_BYTES = 300000

# $(call engine_stage,STAGE,SCRIPT,INPUTS,OUTPUTS)
engine_stage = mkdir -p $(ENGINE_BUILD)/logs && \
  $(STAGE) --name rsv_engine-$(1) --stamp $(ENGINE_BUILD)/$(1).stamp --log $(ENGINE_BUILD)/logs/$(1).log \
  $(addprefix --in ,$(ENGINE_BASE_INPUTS) $(ENGINE_FLOW)/$(2) $(3)) \
  --param "$(LAYPNR_VERSION)" --param "laypnr -threads $(LAYOUT_THREADS) $(2)" \
  $(addprefix --out ,$(4)) \
  -- env BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
     $(ENGINE_FLOW)/$(2)

.PHONY: floorplan-rsv_engine place-rsv_engine picture-rsv_engine check-floorplan-rsv_engine \
        rsv_engine-2_1_floorplan rsv_engine-2_2_power rsv_engine-3_1_global_place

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

# CHECK
# The engine's part of the floorplan check, on its placed layout and on the faults made from it.
check-floorplan: check-floorplan-rsv_engine

check-floorplan-rsv_engine: place-rsv_engine
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_floorplan.py rsv_engine --build $(BUILD)
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/cases/floorplan_faults_engine.py --build $(BUILD)
