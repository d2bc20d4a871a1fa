# TOOLS
GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
PYTHON  ?= python3
THREADS ?= $(if $(JOBS),$(JOBS),8)
SIGNOFF_SDC_DIR ?= /opt/signoff

# THE KIT AND ITS RESTRICTED VIEWS
FLOW_HOME ?= /opt/orfs/flow
KIT      ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB   = $(KIT)/lib/NLDM
KIT_LEF   = $(KIT)/lef
LIB_DIR   = $(BUILD)/lib
TECH_LEF  = $(KIT_LEF)/asap7_tech_1x_201209.lef
RC_TCL    = $(KIT)/setRC.tcl

# The kit files that scripts/restrict_cells.py reads (its inputs, for the content stamp).
KIT_VIEW_FILES = $(sort $(wildcard $(foreach f,AO INVBUF OA SEQ SIMPLE,$(KIT_LIB)/asap7sc7p5t_$(f)_*VT_*.lib* \
                                   $(KIT_LIB)/asap7sc7p5t_$(f)_SRAM_*.lib*)) \
                        $(wildcard $(KIT_LEF)/asap7sc7p5t_28_*_1x_*.lef))

# Restricted Liberty of one corner (SS, TT or FF) for the Vt flavours given (RVT LVT SLVT SRAM), as the
# kit names them. The SLVT SEQ library keeps no cell (all its flops, latches and clock gates are off the
# list), so it has no view.
RSV_FAMILIES = AO:211120.lib.gz INVBUF:220122.lib.gz OA:211120.lib.gz SEQ:220123.lib SIMPLE:211120.lib.gz
rsv_family = $(word 1,$(subst :, ,$(1)))
rsv_suffix = $(word 2,$(subst :, ,$(1)))
rsv_libs = $(filter-out %_SEQ_SLVT_$(2)_nldm_220123.lib,\
             $(foreach vt,$(1),$(foreach f,$(RSV_FAMILIES),\
               $(LIB_DIR)/asap7sc7p5t_$(call rsv_family,$(f))_$(vt)_$(2)_nldm_$(call rsv_suffix,$(f)))))
rsv_vt_tag = $(patsubst RVT,R,$(patsubst LVT,L,$(patsubst SLVT,SL,$(1))))
rsv_lefs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_28_$(call rsv_vt_tag,$(vt))_1x_220121a.lef)

# Vt flavours that synthesis mixes (gatesyn chooses per cell; the census holds SLVT to 25% per level).
SYNTH_VTS ?= RVT LVT SLVT
RSV_LIBS_SS = $(call rsv_libs,$(SYNTH_VTS),SS)
RSV_LIBS_TT = $(call rsv_libs,$(SYNTH_VTS),TT)
RSV_LIBS_FF = $(call rsv_libs,$(SYNTH_VTS),FF)
RSV_LEFS    = $(call rsv_lefs,$(SYNTH_VTS))

# MACROS
# The SRAMs are kit macros, read as black boxes with their (typical-only) Liberty, which comes last on
# the command line: it is in ns, and the first library sets the run's units.
MACROS     ?= fakeram7_128x64 fakeram7_256x32
MACRO_LIBS  = $(foreach m,$(MACROS),$(KIT_LIB)/$(m).lib)
MACRO_LEFS  = $(foreach m,$(MACROS),$(KIT_LEF)/$(m).lef)

# SYNTHESIS SETTINGS
# Flip-flops only with a scan twin: DFFHQN (SDFH) and DFFLQN (SDFL). DFFHQx4 and DFFLQx4 (Q output) and
# DFFASRHQNx1 (asynchronous set and reset) have none. The scan flops themselves come in with scan
# insertion after placement. Latches have no place in this design.
SYNTH_DONT_USE ?= DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*_ASAP7_75t_* \
                  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
# Enables inferred as clock gates on this cell (empty: no inference). Inferred gates tie SE low; scan
# insertion has to put test_mode on their SE, as rsv_clock_gate does for the RTL's own. gatesyn puts as
# many bits behind one gate as the cell drives: with ICGx1 the engine got 623 gates of five or six bits,
# each a sink of the always-running tree (eco-whole-9), and ICGx4 takes 15 bits a gate, 252 gates.
CLOCK_GATE_CELL_rsv_slice ?= ICGx1_ASAP7_75t_R
CLOCK_GATE_CELL_rsv_engine ?= ICGx4_ASAP7_75t_R
SYNTH_EFFORT ?=
# Figures of gatesyn's layout estimate. leak_price makes the leakier Vt twin count as larger by that share
# (gatesyn's default 0.04); raising it lowers the SLVT share that the census holds to 25%.
SYNTH_FIGURES ?= leak_price 0.2

# Per level: the function mode's SDC, and the modules that stay black boxes.
SYNTH_SDC_rsv_slice  ?= constraints/rsv_slice.func.sdc
SYNTH_SDC_rsv_engine ?= constraints/rsv_engine.func.sdc
BLACKBOX_rsv_slice   ?= $(MACROS)
BLACKBOX_rsv_engine  ?= rsv_slice $(MACROS)
# Registers that get no inferred clock gate. The engine's port skid buffers load their main word on
# wr_ready and rdreq_ready, which arrive 310 ps into the cycle: as a gate enable that missed by 74 ps.
GATING_EXCEPT_rsv_slice  ?=
GATING_EXCEPT_rsv_engine ?= u_write_merge.u_port.* u_walker.u_port.*

GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)

# The synthesis command of one level: $(call synth_cmd,NAME,TOP,FILES,INCS)
synth_cmd = $(GATESYN) tools/synth.tcl \
  -top $(2) -out $(BUILD)/$(1) -files "$(strip $(3))" -inc "$(strip $(4))" \
  -sdc $(SYNTH_SDC_$(1)) -sdc_dir $(SIGNOFF_SDC_DIR) -blackbox "$(strip $(BLACKBOX_$(1)))" \
  -views $(LIB_DIR) -libs "$(strip $(RSV_LIBS_SS))" -macro_libs "$(strip $(MACRO_LIBS))" \
  -tech_lef $(TECH_LEF) -lefs "$(strip $(RSV_LEFS))" -rc $(RC_TCL) \
  -dont_use "$(strip $(SYNTH_DONT_USE))" -clock_gate "$(CLOCK_GATE_CELL_$(1))" \
  -threads $(THREADS) -effort "$(SYNTH_EFFORT)" -figures "$(SYNTH_FIGURES)" \
  $(if $(strip $(GATING_EXCEPT_$(1))),-gating_except "$(strip $(GATING_EXCEPT_$(1)))") -stages $(BUILD)/$(1)/stages

# The census of one level: $(call census_cmd,NAME,TOP,NETLIST)
CENSUS_BLOCKS_rsv_slice  ?=
CENSUS_BLOCKS_rsv_engine ?= rsv_slice
SLVT_MAX_PCT ?= 25
census_cmd = $(PYTHON) scripts/census.py --netlist $(3) --top $(2) --level $(1) --views $(LIB_DIR) \
  $(foreach m,$(MACROS),--macro $(m)=$(KIT_LEF)/$(m).lef) $(foreach b,$(CENSUS_BLOCKS_$(1)),--block $(b)) \
  --max-slvt $(SLVT_MAX_PCT) --out $(BUILD)/$(1)/census.txt

# SDC lines that synthesis could not run are only warnings there (SDC-002): list them after each run.
synth_check = ! grep -q 'SDC-002.*\.sdc' $(BUILD)/$(1)/synth.log || \
  { echo "synth-$(1): SDC lines that gatesyn could not run (SDC-002):"; grep 'SDC-002.*\.sdc' $(BUILD)/$(1)/synth.log | head -20; }
SYNTH_VERSION = $(GATESYN_VERSION)
