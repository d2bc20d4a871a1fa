source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source $common_dir/clock_tree.tcl
source $common_dir/parasitics.tcl
source $common_dir/timing_report.tcl
source [file join [file dirname [info script]] load_engine.tcl]
source [file join [file dirname [info script]] port_band.tcl]
set_thread_count $thread_count

# The routed database: the detailed route's, or the ECO's where make names it in ROUTED_DB.
load_engine_views $corners_placement
load_stage [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$build_dir/5_2_route.odb"}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# FILL
filler_placement $filler_masters
global_connect
check_placement -verbose

# FINAL DATABASE
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_masters $build_dir/final.v

# REPORTS
# Sign-off's view: each mode on its own, on the extracted wires.
read_extracted_parasitics $extraction_rules $build_dir/final.spef $corners_placement
read_constraints_behind_tree
report_stage_timing $build_dir/reports/6_final $route_setup_target
foreach clock $clock_names {
  report_clock_tree $build_dir/reports/6_final_$clock $clock $corners_placement
}
report_slice_clocks $build_dir/reports/6_final $corners_placement
report_port_band $build_dir/reports/6_final $corners_placement
report_design_area
report_mode_timing $build_dir/reports/6_final
