# CLOCK
# One clock: clk (690 ps func, 10 ns shift). rst_n is a synchronous input from the engine's column stage.
create_clock -name clk -period $rsv_period_clk [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
# 5% early and late on cells and nets everywhere.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they get 10% on their cell delays instead of 5%.
set rsv_srams [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $rsv_srams
set_timing_derate -late -cell_delay 1.10 $rsv_srams

# MODE
# Mode pin: scan_en is 0 in func (flops capture D) and 1 in shift (flops shift SI), as the interface note fixes.
set_case_analysis $rsv_test [get_ports scan_en]
# Mode pin: test_mode is 0 in func and 1 in shift, where it holds every clock gate open (rsv_clock_gate SE).
set_case_analysis $rsv_test [get_ports test_mode]

# DRIVERS AND LOADS
# Every port, clock included, is driven by a BUFx2 and carries 5 fF (the locked driver and load).
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# PORT BUDGETS
# Every slice port is registered inside the slice and meets a register of the engine's column stage
# (rsv_column_stage), so the 690 ps cycle between the two registers is split at the slice edge:
#   inputs:  column-stage register clock-to-output (about 60 ps at SS, with its 5% derate)
#            + the engine's repeated wire from the column stage to the slice edge (up to about 200 ps)
#            + clock skew between the engine's tree and the slice's (about 40 ps)
#            = the input arrives 300 ps after clk at the slice edge, leaving 390 ps inside the slice;
#   outputs: the same wire back to the column stage (about 200 ps) + that register's setup and the skew
#            (about 60 ps) + margin = the output is required 300 ps before the next edge of clk.
# Holds count from 0: a column-stage register can change its output right at the edge.
# The same budgets hold in shift mode (the wires are the same; the period is 10 ns). scan_in and scan_out
# meet the engine's scan wiring at the slice edge and take the same budget.
source /opt/signoff/sdc.tcl
set rsv_at_clk [at_mean_arrival clk]
set rsv_inputs [get_ports {rst_n tile_valid tile_sop tile_eop tile_data[*] pix_ready
                           cfg_valid cfg_addr[*] cfg_data[*] scan_in[*]}]
set rsv_outputs [get_ports {tile_ready pix_valid pix_sop pix_eop pix_slot pix_data[*] occ_retire[*]
                            scan_out[*]}]
set_input_delay {*}$rsv_at_clk -max 300 $rsv_inputs
set_input_delay {*}$rsv_at_clk -min 0 $rsv_inputs
set_output_delay {*}$rsv_at_clk -max 300 $rsv_outputs
set_output_delay {*}$rsv_at_clk -min 0 $rsv_outputs
