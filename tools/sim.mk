# GATE-LEVEL SIMULATION
# Poppy runs the layout netlists in four states from X, zero delay (-nospecify), with the kit's cell
# models. The kit ships them under RVT names only, so the run copy repeats them for L and SL.

OPENROAD    ?= openroad
SIM_THREADS ?= 4
SIM_OPTS    ?= -nospecify --threads $(SIM_THREADS)
SIM_DIR      = $(BUILD)/sim
SIM_CELLS    = $(SIM_DIR)/asap7_cells.v
KIT_CELL_MODELS = $(sort $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*.v)) $(KIT)/verilog/stdcell/empty.v
SIM_MACRO_MODELS = $(foreach m,$(MACROS),macros/$(m).sv)

# Netlists and chain tables. The engine's chains 0 to 47 run through its six slices, whose netlist is
# linked as rsv_slice, so the slice's table is placed at each slice's first scan port.
SIM_NETLIST_rsv_slice  ?= $(BUILD)/rsv_slice/final.v
SIM_NETLIST_rsv_engine ?= $(BUILD)/rsv_engine/$(RELEASE_rsv_engine).v
SCAN_TABLE_rsv_slice   ?= $(BUILD)/rsv_slice/scan_chains.txt
SCAN_TABLE_rsv_engine  ?= $(BUILD)/rsv_engine/scan_chains_cts.txt
SLICE_SCAN_BASES        = 0,8,16,24,32,40
SCAN_TABLES_rsv_slice   = --table $(SCAN_TABLE_rsv_slice)
SCAN_TABLES_rsv_engine  = --table $(SCAN_TABLE_rsv_slice)@$(SLICE_SCAN_BASES) --table $(SCAN_TABLE_rsv_engine)

SIM_DESIGN_rsv_slice  ?= $(SIM_NETLIST_rsv_slice) $(SIM_MACRO_MODELS) $(SIM_CELLS)
SIM_DESIGN_rsv_engine ?= $(SIM_NETLIST_rsv_engine) $(SIM_NETLIST_rsv_slice) $(SIM_MACRO_MODELS) $(SIM_CELLS)
SIM_RTL_rsv_slice  = $(FILES_rsv_slice) $(SIM_MACRO_MODELS) $(SIM_CELLS)
SIM_RTL_rsv_engine = $(FILES_rsv_engine) $(SIM_MACRO_MODELS) $(SIM_CELLS)
FOUR_STATE_DESIGN_rsv_slice  ?= $(SIM_DESIGN_rsv_slice)
FOUR_STATE_DESIGN_rsv_engine ?= $(SIM_DESIGN_rsv_engine)
FOUR_STATE_PLUSARGS ?=

# Engine netlist from a layout DEF, for runs before the routed one exists.
SIM_DEF_rsv_engine ?= $(BUILD)/rsv_engine/4_cts.def
SIM_DEF_LEFS = $(TECH_LEF) $(wildcard $(LIB_DIR)/*.lef) $(MACRO_LEFS) $(BUILD)/rsv_slice/rsv_slice.lef

.PHONY: sim-cells sim-netlist-rsv_engine $(addprefix scan-flush-,$(LEVELS)) $(addprefix four-state-,$(LEVELS))

sim-cells: $(SIM_CELLS)

$(SIM_CELLS): $(KIT_CELL_MODELS)
	@mkdir -p $(SIM_DIR)
	@for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done >$@.part && mv $@.part $@

sim-netlist-rsv_engine:
	@mkdir -p $(BUILD)/rsv_engine
	@DEF=$(SIM_DEF_rsv_engine) LEFS="$(SIM_DEF_LEFS)" OUT=$(BUILD)/rsv_engine/sim_netlist.v \
	  $(OPENROAD) -no_splash -exit scripts/def_netlist.tcl >$(BUILD)/rsv_engine/sim_netlist.log 2>&1 || \
	  { tail -5 $(BUILD)/rsv_engine/sim_netlist.log; exit 1; }
	@echo "sim-netlist-rsv_engine: $(BUILD)/rsv_engine/sim_netlist.v from $(SIM_DEF_rsv_engine)"

# $(call sim_check,TARGET,RESULT,LOG,VERDICT,INPUTS,COMMANDS)
# A run that stops before its verdict, or lacks an input, leaves a FAIL line as the result's last.
sim_check = mkdir -p $(dir $(2)) && rm -f $(2) && start=$$(date +%s) && \
  missing=$$(for f in $(5); do [ -f $$f ] || echo $$f; done) && \
  if [ -n "$$missing" ]; then echo "$(4) FAIL: missing" $$missing >$(2); status=1; \
  else { $(6); } >$(3) 2>&1; status=$$?; fi; \
  if [ $$status -ne 0 ] && ! tail -1 $(2) 2>/dev/null | grep -q '^$(4) FAIL'; then \
    echo "$(4) FAIL: the run ended with exit $$status, see $(3)" >>$(2); fi; \
  echo "$(1): $$(tail -1 $(2)) ($$(($$(date +%s) - start)) s, $(2))"; \
  exit $$status

# SCAN FLUSH
define scan_flush_rule
scan-flush-$(1): $(SIM_CELLS)
	@$$(call sim_check,scan-flush-$(1),$(BUILD)/$(1)/scan_flush.txt,$(BUILD)/$(1)/scan_flush.log,SCAN FLUSH,\
	  $$(SIM_DESIGN_$(1)) $$(foreach t,$$(filter-out --table,$$(SCAN_TABLES_$(1))),$$(firstword $$(subst @, ,$$(t)))),\
	  $(PYTHON) scripts/scan_flush.py generate --netlist $$(SIM_NETLIST_$(1)) --top $(1) $$(SCAN_TABLES_$(1)) \
	    --block-netlist $$(SIM_NETLIST_rsv_slice) --out $(BUILD)/$(1)/scan_flush && \
	  $(POPPY) sim $(BUILD)/$(1)/scan_flush/scan_flush_tb.sv $$(SIM_DESIGN_$(1)) --top rsv_scan_flush_tb \
	    $$(SIM_OPTS) && \
	  $(PYTHON) scripts/scan_flush.py check --dir $(BUILD)/$(1)/scan_flush --result $(BUILD)/$(1)/scan_flush.txt \
	    --title "scan flush of $(1) from $$(SIM_NETLIST_$(1))")
endef
$(foreach l,$(LEVELS),$(eval $(call scan_flush_rule,$(l))))

# FOUR-STATE RESET
define four_state_rule
four-state-$(1): $(SIM_CELLS)
	@$$(call sim_check,four-state-$(1),$(BUILD)/$(1)/four_state.txt,$(BUILD)/$(1)/four_state.log,FOUR STATE,\
	  $$(FOUR_STATE_DESIGN_$(1)),\
	  $(POPPY) sim tb/$(1)_reset_x_tb.sv $$(FOUR_STATE_DESIGN_$(1)) --top $(1)_reset_x_tb $$(SIM_OPTS) \
	    +result=$(BUILD)/$(1)/four_state.txt $$(FOUR_STATE_PLUSARGS))
endef
$(foreach l,$(LEVELS),$(eval $(call four_state_rule,$(l))))

