# HAND-OFF VIEWS
# Every view that chip integration takes, copied into one folder with a manifest, and checked against the
# layout it comes from. The layout targets come first and rerun nothing when they are up to date;
# HANDOFF_LAYOUT empty takes the build folder as it stands.

HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_LAYOUT ?= gds-rsv_slice views-rsv_slice gds-grid-eco-rsv_engine
HANDOFF_EQUIV  ?= $(addprefix equiv-,$(LEVELS))
HANDOFF_CORNERS = slow typical fast
VIEW_THREADS   ?= $(THREADS)

.PHONY: handoff handoff-views handoff-checks handoff-census \
        $(addprefix rsv_engine-views-,$(HANDOFF_CORNERS)) $(addprefix handoff-lef-,$(LEVELS)) \
        $(foreach l,$(LEVELS),$(foreach c,$(HANDOFF_CORNERS),handoff-ports-$(l)-$(c)))

# ENGINE VIEWS
# One laypnr session a corner, as for the slice; the slow one also writes the abstract and the netlist
# with supply pins.
ENGINE_VIEWS_IN = $(ENGINE_SDC) flow/common/parasitics.tcl $(KIT)/rcx_patterns.rules \
                  $(ENGINE_BUILD)/$(RELEASE_rsv_engine).odb
engine_view_out = $(ENGINE_BUILD)/rsv_engine_$(1).lib $(ENGINE_BUILD)/rsv_engine_$(1).spef \
                  $(if $(filter slow,$(1)),$(ENGINE_BUILD)/rsv_engine.lef $(ENGINE_BUILD)/rsv_engine_pg.v)

$(addprefix rsv_engine-views-,$(HANDOFF_CORNERS)): rsv_engine-views-%: $(HANDOFF_LAYOUT)
	@mkdir -p $(ENGINE_BUILD)/logs
	@$(STAGE) --name rsv_engine-views_$* --stamp $(ENGINE_BUILD)/views_$*.stamp \
	  --log $(ENGINE_BUILD)/logs/views_$*.log \
	  $(addprefix --in ,$(ENGINE_BASE_INPUTS) $(ENGINE_FLOW)/views.tcl $(ENGINE_VIEWS_IN)) \
	  --param "$(LAYPNR_VERSION)" --param "laypnr VIEW_CORNER=$* VIEW_LAYOUT=$(RELEASE_rsv_engine) views.tcl" \
	  $(addprefix --out ,$(call engine_view_out,$*)) \
	  -- env BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$* VIEW_LAYOUT=$(RELEASE_rsv_engine) \
	     VIEW_THREADS=$(VIEW_THREADS) $(LAYPNR) -threads $(VIEW_THREADS) -no_splash -exit $(ENGINE_FLOW)/views.tcl

handoff-views: $(addprefix rsv_engine-views-,$(HANDOFF_CORNERS))

# PORT TIMING
# A few ports of each level, timed flat on the routed database with the handed-off SPEF and the views'
# SDC copies, then through the timing view alone in a wrapper. Inputs are compared on setup and hold,
# outputs on clock to output, rising and falling apart, each against the worst of its PATH_COUNT paths.
# The view may read at most HANDOFF_OPTIMISTIC ps better than the flat timing: inputs meet the tables
# at their first point (no driver, ideal clock slew), so the view matches there exactly, and outputs
# lose under a picosecond to the tables' interpolation in load. It may read at most HANDOFF_PESSIMISTIC ps
# worse, since the view leaves out the SDC's exceptions with -through or -to, which only tighten it.
HANDOFF_PORTS_rsv_slice  ?= tile_data[0] pix_ready pix_data[0] tile_ready
HANDOFF_PORTS_rsv_engine ?= rdret_data[0] wr_ready reg_wdata[0] wr_data[0] reg_rdata[0]
HANDOFF_PATH_COUNT  ?= 50
HANDOFF_OPTIMISTIC  ?= 2
HANDOFF_PESSIMISTIC ?= 10
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks

define port_timing_rule
handoff-ports-$(1)-$(2): handoff-views
	@mkdir -p $(HANDOFF_CHECKS)/work
	@$$(STAGE) --name handoff-ports-$(1)-$(2) --stamp $(HANDOFF_CHECKS)/work/$(1)_$(2)_flat.stamp \
	  --log $(HANDOFF_CHECKS)/work/$(1)_$(2)_flat.log \
	  $$(addprefix --in ,flow/common/port_paths.tcl flow/common/port_report.tcl flow/common/load.tcl \
	    flow/$(1)/config.tcl $$(wildcard flow/$(1)/load_engine.tcl) $$(wildcard constraints/$(1).*.sdc) \
	    $(LIB_DIR)/manifest.json $(BUILD)/$(1)/$(RELEASE_$(1)).odb $(BUILD)/$(1)/$(1)_$(2).spef $(BUILD)/$(1)/$(1)_$(2).lib \
	    $$(if $$(filter rsv_engine,$(1)),$$(ENGINE_SLICE_VIEWS))) \
	  --param "$$(LAYPNR_VERSION)" \
	  --param "laypnr port_paths.tcl $(RELEASE_$(1)) $(HANDOFF_PATH_COUNT) $$(HANDOFF_PORTS_$(1))" \
	  --out $(HANDOFF_CHECKS)/work/$(1)_$(2)_flat.txt \
	  -- env BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) LEVEL_CONFIG=flow/$(1)/config.tcl VIEW_CORNER=$(2) \
	     VIEW_LAYOUT=$(RELEASE_$(1)) \
	     VIEW_THREADS=$(VIEW_THREADS) VIEW_PORTS="$$(HANDOFF_PORTS_$(1))" PORT_PATH_COUNT=$(HANDOFF_PATH_COUNT) \
	     PORT_REPORT=$(HANDOFF_CHECKS)/work/$(1)_$(2)_flat.txt \
	     $(LAYPNR) -threads $(VIEW_THREADS) -no_splash -exit flow/common/port_paths.tcl
	@rm -f $(HANDOFF_CHECKS)/lib-$(1)-$(2).txt $(HANDOFF_CHECKS)/work/$(1)_$(2)_model.txt
	@$(PYTHON) scripts/check_views.py model-setup --flat $(HANDOFF_CHECKS)/work/$(1)_$(2)_flat.txt \
	  --netlist $(BUILD)/$(1)/$(RELEASE_$(1)).v --top $(1) --wrapper $(HANDOFF_CHECKS)/work/$(1)_wrapper.v \
	  --settings $(HANDOFF_CHECKS)/work/$(1)_$(2)_settings.tcl \
	  && env MODEL_SETTINGS=$(HANDOFF_CHECKS)/work/$(1)_$(2)_settings.tcl MODEL_LIB=$(BUILD)/$(1)/$(1)_$(2).lib \
	     MODEL_WRAPPER=$(HANDOFF_CHECKS)/work/$(1)_wrapper.v MODEL_SDC=constraints/$(1).shared.sdc \
	     PORT_REPORT=$(HANDOFF_CHECKS)/work/$(1)_$(2)_model.txt \
	     $(LAYPNR) -threads 1 -no_splash -exit flow/common/model_paths.tcl > $(HANDOFF_CHECKS)/work/$(1)_$(2)_model.log 2>&1 \
	  || echo "handoff: the timing view of $(1) at $(2) could not be timed alone, see $(HANDOFF_CHECKS)/work/$(1)_$(2)_model.log"
	@$(PYTHON) scripts/check_views.py liberty --flat $(HANDOFF_CHECKS)/work/$(1)_$(2)_flat.txt \
	  --model $(HANDOFF_CHECKS)/work/$(1)_$(2)_model.txt --optimistic $(HANDOFF_OPTIMISTIC) \
	  --pessimistic $(HANDOFF_PESSIMISTIC) --label lib-$(1)-$(2) --out $(HANDOFF_CHECKS)/lib-$(1)-$(2).txt | tail -1
endef
$(foreach l,$(LEVELS),$(foreach c,$(HANDOFF_CORNERS),$(eval $(call port_timing_rule,$(l),$(c)))))

# ABSTRACTS
# The engine's M7 bands, as the floorplan takes them from its configuration.
HANDOFF_BAND_WIDTH = $(shell sed -n 's/^set band_width \([0-9.]*\).*/\1/p' $(ENGINE_FLOW)/config.tcl)
HANDOFF_BAND_PITCH = $(shell sed -n 's/^set band_pitch \([0-9.]*\).*/\1/p' $(ENGINE_FLOW)/config.tcl)

handoff-lef-rsv_slice: handoff-views
	@mkdir -p $(HANDOFF_CHECKS)
	@$(PYTHON) scripts/check_views.py lef --lef $(SLICE_BUILD)/rsv_slice.lef --def $(SLICE_BUILD)/$(RELEASE_rsv_slice).def \
	  --top rsv_slice --label lef-rsv_slice --out $(HANDOFF_CHECKS)/lef-rsv_slice.txt | tail -1

handoff-lef-rsv_engine: handoff-views
	@mkdir -p $(HANDOFF_CHECKS)
	@$(PYTHON) scripts/check_views.py lef --lef $(ENGINE_BUILD)/rsv_engine.lef --def $(ENGINE_BUILD)/$(RELEASE_rsv_engine).def \
	  --top rsv_engine --band-layer M7 --band-width $(HANDOFF_BAND_WIDTH) --band-pitch $(HANDOFF_BAND_PITCH) \
	  --label lef-rsv_engine --out $(HANDOFF_CHECKS)/lef-rsv_engine.txt | tail -1

# A check that fails leaves its result file, which the manifest then reads; the target fails there.
handoff-checks: $(addprefix handoff-lef-,$(LEVELS)) \
                $(foreach l,$(LEVELS),$(foreach c,$(HANDOFF_CORNERS),handoff-ports-$(l)-$(c)))

# CENSUS
# Each level from its released netlist, through the census rule, and the engine with its six slices counted
# from both layouts, fill and taps included.
handoff-census: lib
	@$(foreach l,$(LEVELS),$(MAKE) --no-print-directory census-$(l) NETLIST_$(l)=$(BUILD)/$(l)/$(RELEASE_$(l)).v || true;)
	@mkdir -p $(HANDOFF_DIR)/census
	@$(PYTHON) scripts/census.py --netlist $(ENGINE_BUILD)/$(RELEASE_rsv_engine).v \
	  --def $(ENGINE_BUILD)/$(RELEASE_rsv_engine).def \
	  --top rsv_engine --level "rsv_engine with its slices" --views $(LIB_DIR) \
	  $(foreach m,$(MACROS),--macro $(m)=$(KIT_LEF)/$(m).lef) --block-def rsv_slice=$(SLICE_BUILD)/$(RELEASE_rsv_slice).def \
	  --max-slvt $(SLVT_MAX_PCT) --out $(HANDOFF_DIR)/census/rsv_engine_flat.txt | tail -1 || true

# MANIFEST
# Copies every view into the hand-off folder and lists it with its size, sum and the stage that wrote it;
# fails on a missing view, on a check that failed or left no result, and on a proof of another netlist.
handoff_level_files = \
  $(1)/$(1).gds=$(BUILD)/$(1)/$(RELEASE_$(1)).gds@$(BUILD)/$(1)/$(RELEASE_GDS_STAMP_$(1)).stamp \
  $(1)/$(1).lef=$(BUILD)/$(1)/$(1).lef@$(BUILD)/$(1)/views_slow.stamp \
  $(foreach c,$(HANDOFF_CORNERS),$(1)/$(1)_$(c).lib=$(BUILD)/$(1)/$(1)_$(c).lib@$(BUILD)/$(1)/views_$(c).stamp \
    $(1)/$(1)_$(c).spef=$(BUILD)/$(1)/$(1)_$(c).spef@$(BUILD)/$(1)/views_$(c).stamp) \
  $(1)/$(1).v=$(BUILD)/$(1)/$(RELEASE_$(1)).v@$(BUILD)/$(1)/$(RELEASE_STAMP_$(1)).stamp \
  $(foreach s,$(wildcard constraints/$(1).*.sdc),$(1)/sdc/$(notdir $(s))=$(s))

HANDOFF_FILES = $(foreach l,$(LEVELS),$(call handoff_level_files,$(l))) \
  rsv_engine/rsv_engine_pg.v=$(ENGINE_BUILD)/rsv_engine_pg.v@$(ENGINE_BUILD)/views_slow.stamp \
  $(foreach f,$(notdir $(wildcard $(LIB_DIR)/*.lef $(LIB_DIR)/*.lib $(LIB_DIR)/*.lib.gz)),lib/$(f)=$(LIB_DIR)/$(f)@$(LIB_DIR)/.stamp) \
  $(foreach f,offlist.txt dont_use.txt cells.tsv manifest.json,lib/$(f)=$(LIB_DIR)/$(f)@$(LIB_DIR)/.stamp) \
  lib/restrict_cells.py=scripts/restrict_cells.py \
  $(foreach l,$(LEVELS),census/$(l).txt=$(BUILD)/$(l)/census.txt@$(BUILD)/$(l)/census.stamp)

HANDOFF_RESULTS = $(foreach l,$(LEVELS),lef-$(l)=$(HANDOFF_CHECKS)/lef-$(l).txt \
                    $(foreach c,$(HANDOFF_CORNERS),lib-$(l)-$(c)=$(HANDOFF_CHECKS)/lib-$(l)-$(c).txt) \
                    census-$(l)=$(BUILD)/$(l)/census.txt) \
                  census-rsv_engine-flat=$(HANDOFF_DIR)/census/rsv_engine_flat.txt

handoff: $(HANDOFF_LAYOUT)
	@$(MAKE) --no-print-directory handoff-views
	@for proof in $(HANDOFF_EQUIV); do $(MAKE) --no-print-directory $$proof || true; done
	@$(MAKE) --no-print-directory -k handoff-checks || true
	@$(MAKE) --no-print-directory handoff-census
	@$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) \
	  $(addprefix --file ,$(HANDOFF_FILES)) $(addprefix --check ,$(HANDOFF_RESULTS)) \
	  $(foreach l,$(LEVELS),--proof $(l)=$(EQUIV_RESULT_$(l))@$(BUILD)/$(l)/$(RELEASE_$(l)).v)
