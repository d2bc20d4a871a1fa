BUILD    ?= build
DESIGNS  ?= designs
RTL_DIR  ?= rtl
LEVELS    = rsv_slice rsv_engine

include tools/tools.mk

STAGE = $(PYTHON) scripts/stage.py

# RTL of a level: designs/NAME.json ("top", "files", "inc"), or rtl/*.sv until the lead writes it.
design = $(shell $(PYTHON) scripts/design_files.py $(DESIGNS) $(RTL_DIR) $(1) $(2))
$(foreach l,$(LEVELS),$(eval TOP_$(l) := $(call design,$(l),top)))
$(foreach l,$(LEVELS),$(eval FILES_$(l) := $(call design,$(l),files)))
$(foreach l,$(LEVELS),$(eval INC_$(l) := $(call design,$(l),inc)))
$(foreach l,$(LEVELS),$(eval NETLIST_$(l) ?= $(BUILD)/$(l)/synth.v))

.PHONY: all lib test test-scripts test-census test-restrict $(addprefix synth-,$(LEVELS)) $(addprefix census-,$(LEVELS))

all: $(addprefix census-,$(LEVELS))

test:
	@JOBS=$(THREADS) bash tests/ci.sh

test-scripts: lib
	@bash tests/run.sh $(LIB_DIR) $(BUILD)/tests

# RESTRICTED VIEWS
lib:
	@$(STAGE) --name lib --stamp $(LIB_DIR)/.stamp --log $(LIB_DIR)/restrict.log \
	  --in scripts/restrict_cells.py $(addprefix --in ,$(KIT_VIEW_FILES)) \
	  --param "restrict_cells --kit $(KIT)" \
	  --out $(LIB_DIR)/manifest.json --out $(LIB_DIR)/offlist.txt --out $(LIB_DIR)/dont_use.txt \
	  --out $(LIB_DIR)/cells.tsv \
	  -- $(PYTHON) scripts/restrict_cells.py --kit $(KIT) --out $(LIB_DIR) -j $(THREADS)

# SYNTHESIS
# Inputs: the views (their manifest holds the sum of every file written), the RTL, the SDC with the files
# it sources, the script, and the command line with the tool's version.
define synth_rule
synth-$(1): lib
	@mkdir -p $(BUILD)/$(1)
	@$$(STAGE) --name synth-$(1) --stamp $(BUILD)/$(1)/synth.stamp --log $(BUILD)/$(1)/synth.log \
	  --in $(LIB_DIR)/manifest.json --in tools/synth.tcl \
	  $$(addprefix --in ,$$(FILES_$(1)) $$(INC_$(1)) $$(wildcard constraints/$(1).*.sdc)) \
	  --param '$$(call synth_cmd,$(1),$$(TOP_$(1)),$$(FILES_$(1)),$$(INC_$(1)))' \
	  --param "$$(SYNTH_VERSION)" \
	  --out $(BUILD)/$(1)/synth.v \
	  -- $$(call synth_cmd,$(1),$$(TOP_$(1)),$$(FILES_$(1)),$$(INC_$(1)))
	@$$(call synth_check,$(1))
endef
$(foreach l,$(LEVELS),$(eval $(call synth_rule,$(l))))

# CENSUS
# From the level's netlist: the synthesis result until layout gives a final one (NETLIST_NAME=...).
define census_rule
census-$(1): $(if $(filter $(BUILD)/$(1)/synth.v,$(NETLIST_$(1))),synth-$(1),lib)
	@$$(STAGE) --name census-$(1) --stamp $(BUILD)/$(1)/census.stamp \
	  --in scripts/census.py --in $(LIB_DIR)/manifest.json --in $(NETLIST_$(1)) \
	  --param '$$(call census_cmd,$(1),$$(TOP_$(1)),$(NETLIST_$(1)))' \
	  --out $(BUILD)/$(1)/census.txt \
	  -- $$(call census_cmd,$(1),$$(TOP_$(1)),$(NETLIST_$(1)))
endef
$(foreach l,$(LEVELS),$(eval $(call census_rule,$(l))))

# TESTS
test-census: lib
	@bash tests/test_census.sh $(LIB_DIR) $(BUILD)/tests

test-restrict:
	@$(PYTHON) tests/test_restrict.py

# LAYOUT
include tools/layout.mk
include tools/layout_engine.mk

# SLICE SUPPLY FEED
# The slice's IR run is fed only where the engine's M7 straps cross its M6 straps; the points are written
# into the slice's sign-off configuration, and committed with it.
.PHONY: slice-sources
slice-sources: rsv_engine-2_2_power final-rsv_slice
	$(PYTHON) scripts/slice_power_sources.py --engine-def $(BUILD)/rsv_engine/2_2_power.def \
	  --slice-def $(BUILD)/rsv_slice/final.def --out signoff/rsv_slice.sources.toml
include tools/equiv.mk
include tools/sim.mk
include tools/signoff_own.mk
include tools/handoff.mk

# POWER BREAKDOWN
# Standard-cell power by group, class, unit, gate and free-running register, from a level's sign-off result
# folder (after its whole run or a run of --only power) and the netlist that the run read.
POWER_RESULT_rsv_slice  ?= $(BUILD)/signoff/rsv_slice
POWER_RESULT_rsv_engine ?= $(BUILD)/signoff/rsv_engine_eco
.PHONY: $(addprefix power-breakdown-,$(LEVELS))
$(foreach l,$(LEVELS),power-breakdown-$(l)):
	$(PYTHON) scripts/power_breakdown.py --result $(POWER_RESULT_$(patsubst power-breakdown-%,%,$@)) \
	  --netlist $(BUILD)/$(patsubst power-breakdown-%,%,$@)/final.v > $(BUILD)/$(patsubst power-breakdown-%,%,$@)/power_breakdown.txt

# SIGN-OFF
# Both levels to GDS and the engine's supply ECO on the routed engine, the sign-off command on
# the slice and on the ECO's layout (the slice first, since the engine's run reads the slice's), the
# project's own checks with the released netlists and layouts, and the hand-off folder with its checks. It
# runs outside CI; every miss is listed at the end and fails the target.
OWN_CHECKS = equiv-rsv_slice equiv-rsv_engine scan-flush-rsv_slice scan-flush-rsv_engine \
             four-state-rsv_slice four-state-rsv_engine flat-timing level-figures
.PHONY: signoff
# A dry run (make -n) still runs a recipe that calls make, and this one would start the sign-off runs, which
# empty their result folders; so it stops at once under -n.
signoff:
	@$(if $(findstring n,$(firstword -$(MAKEFLAGS))),echo "make signoff: not run as a dry run"; exit 0;) \
	failed=""; \
	$(MAKE) $(RELEASE_GDS_TARGETS) views-rsv_slice || failed="$$failed layout"; \
	$(SIGNOFF) run signoff/rsv_slice.toml || failed="$$failed signoff-rsv_slice"; \
	$(SIGNOFF) run signoff/rsv_engine_eco.toml || failed="$$failed signoff-rsv_engine_eco"; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	$(MAKE) census-rsv_slice NETLIST_rsv_slice=$(BUILD)/rsv_slice/$(RELEASE_rsv_slice).v || failed="$$failed census-rsv_slice"; \
	$(MAKE) census-rsv_engine NETLIST_rsv_engine=$(BUILD)/rsv_engine/$(RELEASE_rsv_engine).v \
	  || failed="$$failed census-rsv_engine"; \
	$(MAKE) handoff HANDOFF_LAYOUT= HANDOFF_EQUIV= || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"
