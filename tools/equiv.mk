# EQUIVALENCE
# The last netlist of the layout at each level against the RTL, in function mode. The proof is short and
# runs whenever it is asked for, with no stamp. Synthesis comes first for its stages, which guide it.

EQUIV_NETLIST_rsv_slice  ?= $(BUILD)/rsv_slice/final.v
EQUIV_NETLIST_rsv_engine ?= $(BUILD)/rsv_engine/$(RELEASE_rsv_engine).v
EQUIV_CLOCKS_rsv_slice   ?= clk
EQUIV_CLOCKS_rsv_engine  ?= clk clk_reg
EQUIV_CONTROL_rsv_slice  ?= on
EQUIV_CONTROL_rsv_engine ?= off
$(foreach l,$(LEVELS),$(eval EQUIV_RUN_$(l) ?= $(BUILD)/$(l)/equiv))
$(foreach l,$(LEVELS),$(eval EQUIV_RESULT_$(l) ?= $(BUILD)/$(l)/equiv.txt))

# Budgets of one proof, wall seconds and GB; running out of either fails the target.
EQUIV_WALL ?= 1200
EQUIV_RSS  ?= 16
EQUIV_LIBS  = $(RSV_LIBS_SS) $(MACRO_LIBS)

.PHONY: $(addprefix equiv-,$(LEVELS))

define equiv_rule
equiv-$(1): synth-$(1)
	@bash tools/equiv.sh --level $(1) --top $$(TOP_$(1)) --netlist $$(EQUIV_NETLIST_$(1)) \
	  --stages $(BUILD)/$(1)/stages --run $$(EQUIV_RUN_$(1)) --result $$(EQUIV_RESULT_$(1)) \
	  --files "$$(strip $$(FILES_$(1)))" --include "$$(strip $$(INC_$(1)))" \
	  --blackbox "$$(strip $$(BLACKBOX_$(1)))" --libs "$$(strip $$(EQUIV_LIBS))" \
	  --clocks "$$(EQUIV_CLOCKS_$(1))" --control-rule $$(EQUIV_CONTROL_$(1)) \
	  --threads $$(THREADS) --wall $$(EQUIV_WALL) --rss $$(EQUIV_RSS) \
	  --gatesyn $$(GATESYN) --eqcheck $$(EQCHECK) --python $$(PYTHON)
endef
$(foreach l,$(LEVELS),$(eval $(call equiv_rule,$(l))))
