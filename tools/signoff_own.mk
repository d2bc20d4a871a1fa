# OWN SIGN-OFF CHECKS
# Included by the top Makefile after tools/layout.mk and tools/layout_engine.mk. Both checks are run in
# full every time and fail on a miss, on a missing input and on a record that can't be read.

.PHONY: flat-timing level-figures

# FLAT TIMING
# The engine with every slice copy timed through the slice's routed netlist and SPEF, one laypnr session
# for each mode and corner (laypnr's hierarchical link reads a SPEF under an instance path in seconds,
# where sta took minutes). Both SPEF files are extracted here from the released DEF files by openroad, as
# sign-off extracts them. laypnr's own extraction (final.spef) read the engine's splitter path 15 ps and a
# slice path 6 ps slower than sign-off on engine-route-7. ASAP7 has one set of rules, so one extraction
# serves both corners. A % in a SPEF path stands for the corner; a SPEF given by hand is read as it is.
# With FLAT_ENGINE_SPEF empty the engine's nets are estimated from FLAT_ENGINE_DEF, its netlist written
# from the same DEF, and the report says so.
FLAT_MODES          ?= func shift
FLAT_CORNERS        ?= slow fast
FLAT_SLICE_NETLIST  ?= $(BUILD)/rsv_slice/final.v
FLAT_SLICE_LAYOUT   ?= $(BUILD)/rsv_slice/final.def
FLAT_SLICE_SPEF     ?= $(FLAT_DIR)/rsv_slice.spef
FLAT_SLICE_LEF      ?= $(BUILD)/rsv_slice/rsv_slice.lef
FLAT_ENGINE_NETLIST ?= $(BUILD)/rsv_engine/$(RELEASE_rsv_engine).v
FLAT_ENGINE_LAYOUT  ?= $(BUILD)/rsv_engine/$(RELEASE_rsv_engine).def
FLAT_ENGINE_SPEF    ?= $(FLAT_DIR)/rsv_engine.spef
FLAT_ENGINE_DEF     ?= $(BUILD)/rsv_engine/4_cts.def
FLAT_SDC_DIR        ?= constraints
FLAT_SLICE_COUNT    ?= 6
FLAT_PATHS          ?= 5
FLAT_THREADS        ?= 1
# laypnr times the inputs of a gate that carry one signal as switching together, which took 6.7 ps from a
# slice path on engine-route-7 (OA33x2 with two inputs on one net). Sign-off reads every arc by its Liberty
# table alone, and so does this check.
FLAT_TIMER_SETTINGS ?= set_joint_inputs 0
FLAT_DIR             = $(BUILD)/rsv_engine/flat
FLAT_REPORT          = $(BUILD)/rsv_engine/flat_timing.txt

FLAT_SESSIONS = $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(m)-$(c)))
FLAT_ESTIMATED = $(if $(strip $(FLAT_ENGINE_SPEF)),,1)
FLAT_ENGINE_V = $(if $(FLAT_ESTIMATED),$(FLAT_DIR)/engine_placed.v,$(FLAT_ENGINE_NETLIST))
flat_engine_spef = $(if $(FLAT_ESTIMATED),$(FLAT_DIR)/engine_estimate.spef,$(subst %,$(1),$(FLAT_ENGINE_SPEF)))
FLAT_EXTRACTED = $(filter $(FLAT_DIR)/rsv_engine.spef $(FLAT_DIR)/rsv_slice.spef,$(FLAT_ENGINE_SPEF) $(FLAT_SLICE_SPEF))
flat_layout_rsv_engine = $(FLAT_ENGINE_LAYOUT)
flat_layout_rsv_slice = $(FLAT_SLICE_LAYOUT)
flat_lefs_rsv_engine = $(FLAT_SLICE_LEF)
flat_lefs_rsv_slice =

.PHONY: flat-timing-estimate flat-timing-extract-rsv_engine flat-timing-extract-rsv_slice \
        $(addprefix flat-timing-,$(FLAT_SESSIONS))

flat-timing-estimate:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_REPORT) $(FLAT_DIR)/engine_placed.v $(FLAT_DIR)/engine_estimate.spef
	@$(if $(FLAT_ESTIMATED),env BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) FLAT_ENGINE_DEF=$(FLAT_ENGINE_DEF) \
	  FLAT_SLICE_LEF=$(FLAT_SLICE_LEF) FLAT_ENGINE_NETLIST=$(FLAT_DIR)/engine_placed.v \
	  FLAT_ENGINE_SPEF=$(FLAT_DIR)/engine_estimate.spef \
	  $(LAYPNR) -threads 1 -no_splash -exit flow/rsv_engine/placed_parasitics.tcl > $(FLAT_DIR)/estimate.log 2>&1 \
	  || { echo "flat-timing: the engine's estimate from $(FLAT_ENGINE_DEF) failed:"; tail -5 $(FLAT_DIR)/estimate.log; },true)

# A level is extracted only where its SPEF is the default one. A failed extraction leaves no SPEF, which
# the sessions then refuse.
flat-timing-extract-rsv_engine flat-timing-extract-rsv_slice: flat-timing-extract-%:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/$*.spef
	@$(if $(filter $(FLAT_DIR)/$*.spef,$(FLAT_EXTRACTED)),env BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
	  FLAT_MACROS="$(MACROS)" FLAT_EXTRACT_DEF=$(flat_layout_$*) FLAT_EXTRACT_LEFS="$(flat_lefs_$*)" \
	  FLAT_EXTRACT_SPEF=$(FLAT_DIR)/$*.spef \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit flow/common/flat_timing.tcl > $(FLAT_DIR)/extract_$*.log 2>&1 \
	  || { rm -f $(FLAT_DIR)/$*.spef; echo "flat-timing: extraction of $(flat_layout_$*) failed:"; \
	       grep -m3 -i 'error' $(FLAT_DIR)/extract_$*.log; },true)

# A session that fails leaves no complete record, which the summary then refuses.
$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%: flat-timing-estimate flat-timing-extract-rsv_engine \
                                                          flat-timing-extract-rsv_slice
	@rm -f $(FLAT_DIR)/$*.txt
	@env BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_V) FLAT_ENGINE_SPEF=$(call flat_engine_spef,$(word 2,$(subst -, ,$*))) \
	  FLAT_ENGINE_PARASITICS=$(if $(FLAT_ESTIMATED),estimated,extracted) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(subst %,$(word 2,$(subst -, ,$*)),$(FLAT_SLICE_SPEF)) \
	  FLAT_SDC_DIR=$(FLAT_SDC_DIR) FLAT_MACROS="$(MACROS)" FLAT_PATHS=$(FLAT_PATHS) FLAT_THREADS=$(FLAT_THREADS) \
	  FLAT_TIMER_SETTINGS="$(FLAT_TIMER_SETTINGS)" FLAT_REPORT=$(FLAT_DIR)/$*.txt \
	  $(LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit flow/common/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	  || { echo "flat-timing: session $* failed:"; grep -m3 -i 'error' $(FLAT_DIR)/$*.log; true; }

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
	@$(PYTHON) scripts/flat_timing_report.py --slices $(FLAT_SLICE_COUNT) \
	  --timer "$(LAYPNR_VERSION)$(if $(FLAT_EXTRACTED),; $(notdir $(FLAT_EXTRACTED)) extracted by \
	    openroad $(OPENROAD_VERSION))" \
	  $(if $(FLAT_ESTIMATED),--estimated-from $(FLAT_ENGINE_DEF)) \
	  $(addprefix --part $(FLAT_DIR)/,$(addsuffix .txt,$(FLAT_SESSIONS))) --out $(FLAT_REPORT)

# LEVEL FIGURES
# Utilization of both levels and the engine's M7 reservation, read from the DEF files. The slice is held
# to its placement target on its placed layout; the later layouts are reported beside it.
FIGURES_SLICE_DEF         ?= $(BUILD)/rsv_slice/placed.def
FIGURES_SLICE_FINAL_DEF   ?= $(BUILD)/rsv_slice/final.def
FIGURES_ENGINE_PLACED_DEF ?= $(BUILD)/rsv_engine/placed.def
FIGURES_ENGINE_DEF        ?= $(BUILD)/rsv_engine/$(RELEASE_rsv_engine).def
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
