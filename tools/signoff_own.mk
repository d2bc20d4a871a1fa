# OWN SIGN-OFF CHECKS
# Included by the top Makefile after tools/layout.mk and tools/layout_engine.mk. Both checks are run in
# full every time and fail on a miss, on a missing input and on a record that can't be read.

.PHONY: flat-timing level-figures

# FLAT TIMING
# The engine with every slice copy timed through the slice's routed netlist and SPEF, one laypnr session
# for each mode and corner (laypnr's hierarchical link reads a SPEF under an instance path in seconds,
# where sta took minutes). A % in a SPEF path stands for the corner. The engine is read with its final
# netlist and SPEF by default; with FLAT_ENGINE_SPEF empty its nets are estimated from FLAT_ENGINE_DEF,
# its netlist written from the same DEF, and the report says so.
FLAT_MODES          ?= func shift
FLAT_CORNERS        ?= slow fast
FLAT_SLICE_NETLIST  ?= $(BUILD)/rsv_slice/final.v
FLAT_SLICE_SPEF     ?= $(BUILD)/rsv_slice/rsv_slice_%.spef
FLAT_SLICE_LEF      ?= $(BUILD)/rsv_slice/rsv_slice.lef
FLAT_ENGINE_NETLIST ?= $(BUILD)/rsv_engine/final.v
FLAT_ENGINE_SPEF    ?= $(BUILD)/rsv_engine/final.spef
FLAT_ENGINE_DEF     ?= $(BUILD)/rsv_engine/4_cts.def
FLAT_SDC_DIR        ?= constraints
FLAT_SLICE_COUNT    ?= 6
FLAT_PATHS          ?= 5
FLAT_THREADS        ?= 1
FLAT_DIR             = $(BUILD)/rsv_engine/flat
FLAT_REPORT          = $(BUILD)/rsv_engine/flat_timing.txt

FLAT_SESSIONS = $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(m)-$(c)))
FLAT_ESTIMATED = $(if $(strip $(FLAT_ENGINE_SPEF)),,1)
FLAT_ENGINE_V = $(if $(FLAT_ESTIMATED),$(FLAT_DIR)/engine_placed.v,$(FLAT_ENGINE_NETLIST))
flat_engine_spef = $(if $(FLAT_ESTIMATED),$(FLAT_DIR)/engine_estimate.spef,$(subst %,$(1),$(FLAT_ENGINE_SPEF)))

.PHONY: flat-timing-estimate $(addprefix flat-timing-,$(FLAT_SESSIONS))

flat-timing-estimate:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_REPORT) $(FLAT_DIR)/engine_placed.v $(FLAT_DIR)/engine_estimate.spef
	@$(if $(FLAT_ESTIMATED),env BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) FLAT_ENGINE_DEF=$(FLAT_ENGINE_DEF) \
	  FLAT_SLICE_LEF=$(FLAT_SLICE_LEF) FLAT_ENGINE_NETLIST=$(FLAT_DIR)/engine_placed.v \
	  FLAT_ENGINE_SPEF=$(FLAT_DIR)/engine_estimate.spef \
	  $(LAYPNR) -threads 1 -no_splash -exit flow/rsv_engine/placed_parasitics.tcl > $(FLAT_DIR)/estimate.log 2>&1 \
	  || { echo "flat-timing: the engine's estimate from $(FLAT_ENGINE_DEF) failed:"; tail -5 $(FLAT_DIR)/estimate.log; },true)

# A session that fails leaves no complete record, which the summary then refuses.
$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%: flat-timing-estimate
	@rm -f $(FLAT_DIR)/$*.txt
	@env BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_V) FLAT_ENGINE_SPEF=$(call flat_engine_spef,$(word 2,$(subst -, ,$*))) \
	  FLAT_ENGINE_PARASITICS=$(if $(FLAT_ESTIMATED),estimated,extracted) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(subst %,$(word 2,$(subst -, ,$*)),$(FLAT_SLICE_SPEF)) \
	  FLAT_SDC_DIR=$(FLAT_SDC_DIR) FLAT_MACROS="$(MACROS)" FLAT_PATHS=$(FLAT_PATHS) FLAT_THREADS=$(FLAT_THREADS) \
	  FLAT_REPORT=$(FLAT_DIR)/$*.txt \
	  $(LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit flow/common/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	  || { echo "flat-timing: session $* failed:"; grep -m3 -i 'error' $(FLAT_DIR)/$*.log; true; }

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
	@$(PYTHON) scripts/flat_timing_report.py --slices $(FLAT_SLICE_COUNT) --timer "$(LAYPNR_VERSION)" \
	  $(if $(FLAT_ESTIMATED),--estimated-from $(FLAT_ENGINE_DEF)) \
	  $(addprefix --part $(FLAT_DIR)/,$(addsuffix .txt,$(FLAT_SESSIONS))) --out $(FLAT_REPORT)

# LEVEL FIGURES
# Utilization of both levels and the engine's M7 reservation, read from the DEF files. The slice is held
# to its placement target on its placed layout; the later layouts are reported beside it.
FIGURES_SLICE_DEF         ?= $(BUILD)/rsv_slice/placed.def
FIGURES_SLICE_FINAL_DEF   ?= $(BUILD)/rsv_slice/final.def
FIGURES_ENGINE_PLACED_DEF ?= $(BUILD)/rsv_engine/placed.def
FIGURES_ENGINE_DEF        ?= $(BUILD)/rsv_engine/final.def
FIGURES_SLICE_LEF         ?= $(BUILD)/rsv_slice/rsv_slice.lef
FIGURES_CELL_LEFS         ?= $(wildcard $(LIB_DIR)/asap7sc7p5t_28_*_1x_*.lef)
FIGURES_POINTS            ?= 2.0
FIGURES_M7_SHARE          ?= 33.333
FIGURES_REPORT             = $(BUILD)/level_figures.txt

level-figures:
	@mkdir -p $(dir $(FIGURES_REPORT))
	@$(PYTHON) scripts/level_figures.py --slice-def $(FIGURES_SLICE_DEF) \
	  $(if $(FIGURES_SLICE_FINAL_DEF),--slice-final-def $(FIGURES_SLICE_FINAL_DEF)) \
	  --engine-def $(FIGURES_ENGINE_DEF) \
	  $(if $(FIGURES_ENGINE_PLACED_DEF),--engine-placed-def $(FIGURES_ENGINE_PLACED_DEF)) \
	  --tech-lef $(TECH_LEF) $(addprefix --cell-lef ,$(FIGURES_CELL_LEFS)) $(addprefix --macro-lef ,$(MACRO_LEFS)) \
	  --slice-lef $(FIGURES_SLICE_LEF) --slice-config flow/rsv_slice/config.tcl \
	  --engine-config flow/rsv_engine/config.tcl --points $(FIGURES_POINTS) --share $(FIGURES_M7_SHARE) \
	  --out $(FIGURES_REPORT)
