source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source $common_dir/clock_tree.tcl
source $common_dir/parasitics.tcl
source $common_dir/timing_report.tcl
set_thread_count $thread_count

load_libraries $corners_placement
load_stage $build_dir/3_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# NET NAMES
# The scan enable tree names each buffer and its output net alike.
separate_net_names net

# PORT BUFFERS
# An input that meets logic, not only registers, gets a buffer of its own by the pin, as sign-off asks.
# The buffer is kept from repairs, which else take out a buffer that gains no time.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in [concat clk $mode_ports]} {
    continue
  }
  set meets_logic 0
  foreach iterm [$net getITerms] {
    if {![get_property [sta::db_to_sta_inst [$iterm getInst]] is_sequential]} {
      set meets_logic 1
    }
  }
  if {$meets_logic} {
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell $port_buffer_master -net [$net getName] \
      -buffer_name "[$bterm getName]_input_buffer" -net_name "[$bterm getName]_input" \
      -location [list [expr {double([$pin xMin]) / $dbu}] [expr {double([$pin yMax]) / $dbu + 1.0}]]
    [[lindex [[$bterm getNet] getITerms] 0] getInst] setDoNotTouch 1
    puts "port buffer: [$bterm getName]"
  }
}

# TREE
# The SRAMs leave the clock while the tree is built and then hang on the register tree: left on, they get
# a macro tree of their own, clocked well ahead of the registers round them. The tree builder's limits on
# skew and slew come from CTS_ARGS.
set macro_clocks [detach_macro_clocks]
clock_tree_synthesis {*}[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
hang_macro_clocks $macro_clocks $macro_clock_prefix $macro_clock_lead
set_propagated_clock [all_clocks]
detailed_placement
global_connect
save_stage 4_1_cts

# CONSTRAINTS BEHIND THE TREE
estimate_parasitics -placement
read_constraints_behind_tree $mode_ports

# REPAIR
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
global_connect
save_stage 4_2_cts_repaired

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
save_stage 4_cts

# REPORTS
estimate_parasitics -placement
report_stage_timing $build_dir/reports/4_cts $cts_setup_target
report_clock_tree $build_dir/reports/4_cts clk $corners_placement
report_design_area
