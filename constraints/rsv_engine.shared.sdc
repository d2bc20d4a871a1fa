# CROSSING PATTERNS
# Synchroniser stages (rsv_sync's sync_stage, index 0 meets the foreign signal) and the words of the
# register port's Gray-coded FIFOs, as named in the flat netlist.
set rsv_sync_cells {*u_sync*sync_stage*}
set rsv_sync_first {sync_stage(\\)?\[0(\\)?\]}
set rsv_fifo_words {*_fifo.mem*}

# CLOCKS
# clk: everything but the register port's side of the FIFOs. clk_reg: the register port.
# The two are asynchronous; the only paths between them are the crossings at the end of this file.
create_clock -name clk -period $rsv_period_clk [get_ports clk]
create_clock -name clk_reg -period $rsv_period_clk_reg [get_ports clk_reg]
set_clock_uncertainty -setup 20 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_reg}]

# ON-CHIP VARIATION
# 5% early and late on cells and nets everywhere. The SRAMs sit inside the slices (rsv_slice.shared.sdc).
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Mode pin: scan_en is 0 in func (flops capture D) and 1 in shift (flops shift SI), as the interface note fixes.
set_case_analysis $rsv_test [get_ports scan_en]
# Mode pin: test_mode is 0 in func and 1 in shift, where it holds the clock gates open and the reset
# synchronisers' outputs inactive.
set_case_analysis $rsv_test [get_ports test_mode]

# DRIVERS AND LOADS
# Every port, clocks included, is driven by a BUFx2 and carries 5 fF (the locked driver and load).
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# PORT BUDGETS
# Locked budgets, from the mean clock arrival at the registers (at_mean_arrival). Holds count from 0.
# The same numbers hold in shift mode, where the clocks run at 10 ns.
source /opt/signoff/sdc.tcl
set rsv_at_clk [at_mean_arrival clk]
set rsv_at_reg [at_mean_arrival clk_reg]

# Read return: data, tag and valid arrive 280 ps after clk.
set rsv_in [get_ports {rdret_valid rdret_data[*] rdret_tag[*]}]
set_input_delay {*}$rsv_at_clk -max 280 $rsv_in
set_input_delay {*}$rsv_at_clk -min 0 $rsv_in
# Fabric handshakes into the engine: 310 ps after clk.
set rsv_in [get_ports {rdreq_ready wr_ready}]
set_input_delay {*}$rsv_at_clk -max 310 $rsv_in
set_input_delay {*}$rsv_at_clk -min 0 $rsv_in
# Read requests, the read return's ready and the write stream: required 310 ps before the next edge.
set rsv_out [get_ports {rdreq_valid rdreq_addr[*] rdreq_shape[*] rdreq_tag[*] rdret_ready
                        wr_valid wr_sop wr_eop wr_addr[*] wr_data[*]}]
set_output_delay {*}$rsv_at_clk -max 310 $rsv_out
set_output_delay {*}$rsv_at_clk -min 0 $rsv_out
# Register port: 2.5 ns each way against clk_reg.
set rsv_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$rsv_at_reg -max 2500 $rsv_in
set_input_delay {*}$rsv_at_reg -min 0 $rsv_in
set rsv_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$rsv_at_reg -max 2500 $rsv_out
set_output_delay {*}$rsv_at_reg -min 0 $rsv_out
# Scan: chains 0..47 (the slices') and 48..77 shift on clk, chain 78 on clk_reg. The budget is the
# mode's: a nominal 100 ps in func, where scan_en holds the chains still, the tester's in shift.
set rsv_in {}
set rsv_out {}
for {set i 0} {$i < 78} {incr i} {
    lappend rsv_in "scan_in\[$i\]"
    lappend rsv_out "scan_out\[$i\]"
}
set rsv_in [get_ports $rsv_in]
set rsv_out [get_ports $rsv_out]
set_input_delay {*}$rsv_at_clk -max $rsv_scan_budget $rsv_in
set_input_delay {*}$rsv_at_clk -min 0 $rsv_in
set_output_delay {*}$rsv_at_clk -max $rsv_scan_budget $rsv_out
set_output_delay {*}$rsv_at_clk -min 0 $rsv_out
set rsv_in [get_ports {scan_in[78]}]
set rsv_out [get_ports {scan_out[78]}]
set_input_delay {*}$rsv_at_reg -max $rsv_scan_budget $rsv_in
set_input_delay {*}$rsv_at_reg -min 0 $rsv_in
set_output_delay {*}$rsv_at_reg -max $rsv_scan_budget $rsv_out
set_output_delay {*}$rsv_at_reg -min 0 $rsv_out

# CROSSINGS
# clk and clk_reg are asynchronous. No clock groups and no false path between them: each crossing keeps
# a bound of one clk period (690 ps, the locked max_delay_ns), measured without clock latency, and only
# its hold check goes, as two unrelated clocks have no hold relation.

# D pins of the synchronisers' first stages (rsv_sync_cells, index 0 by rsv_sync_first).
proc rsv_first_stage_d {} {
    set pins {}
    foreach cell [get_cells -hierarchical $::rsv_sync_cells] {
        if {![regexp $::rsv_sync_first [get_full_name $cell]]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[regexp {/D$} [get_full_name $pin]]} { lappend pins $pin }
        }
    }
    return $pins
}
# The cells of a list that a clock reaches.
proc rsv_clocked_by {cells clock} {
    set reached [dict create]
    foreach cell [all_registers -clock $clock -cells] { dict set reached [get_full_name $cell] 1 }
    set found {}
    foreach cell $cells { if {[dict exists $reached [get_full_name $cell]]} { lappend found $cell } }
    return $found
}

set rsv_first_d [rsv_first_stage_d]
if {![llength $rsv_first_d]} {
    puts "Warning: rsv_engine.shared.sdc: no synchroniser first stage matches $rsv_sync_cells; the crossings are unbounded"
} else {
    # Crossing: each synchroniser's first stage takes the one foreign signal of its chain (a Gray pointer
    # or FIFO reset handshake bit from the other clock, or rst_n or rst_reg_n from its pin); bounded to 690 ps.
    set_max_delay 690 -ignore_clock_latency -to $rsv_first_d
    # Crossing: the same paths have no hold relation (asynchronous source); the bound above stays.
    set_false_path -hold -to $rsv_first_d
}

set rsv_words [get_cells -hierarchical -quiet $rsv_fifo_words]
if {![llength $rsv_words]} {
    puts "Warning: rsv_engine.shared.sdc: no FIFO word matches $rsv_fifo_words; the FIFOs' data crossings are unbounded"
}
foreach {rsv_from rsv_to} {clk_reg clk clk clk_reg} {
    set rsv_cells [rsv_clocked_by $rsv_words $rsv_from]
    if {![llength $rsv_cells]} continue
    # Crossing: a FIFO word written on one clock is read on the other only once the synchronised Gray
    # pointer shows it written, so it is stable while read (qualified); bounded to 690 ps.
    set_max_delay 690 -ignore_clock_latency -from $rsv_cells -to [get_clocks $rsv_to]
    # Crossing: the same paths have no hold relation (asynchronous source); the bound above stays.
    set_false_path -hold -from $rsv_cells -to [get_clocks $rsv_to]
}

# Asynchronous inputs: rst_n and rst_reg_n go only into reset synchronisers (rsv_reset_sync), in both
# domains, whose first stages resolve them. Each pin gets a zero delay on its own side's clock, so that its
# paths have a start (check_setup), and is then bounded to 690 ps from the pin, like a crossing. The delay
# counts from the clock's edge at its pin, not from the registers' mean arrival, which would take the
# tree's latency out of the bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay 690 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
# Asynchronous inputs: no hold relation to either clock; the bound above stays.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
