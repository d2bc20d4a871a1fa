source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source $common_dir/clock_tree.tcl
source $common_dir/parasitics.tcl
source $common_dir/timing_report.tcl
source [file join [file dirname [info script]] load_engine.tcl]
source [file join [file dirname [info script]] port_band.tcl]
set_thread_count $thread_count

load_engine_views $corners_placement
load_stage $build_dir/5_1_grt.odb

# The router's own settings for repair, which live with the tools
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -global_routing
read_constraints_behind_tree $mode_ports

# DETAILED ROUTE
# A call ends after four rounds that gain little and leaves the rest; a further call starts from its
# wires and went on from 687 violations to 92 in the spine's crowded middle (engine-route-5).
set detailed_route_calls 3
for {set call 1} {$call <= $detailed_route_calls} {incr call} {
  detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1 \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  set violations [detailed_route_num_drvs]
  puts "detailed route: call $call, $violations violations left"
  if {!$violations} {
    break
  }
}
check_antennas -report_file $build_dir/reports/5_2_route_antennas.txt

# BANDS
set wire_intruders [band_intruders wires]
puts "bands: $wire_intruders wires and vias inside the reserved bands"
if {$wire_intruders} {
  error "detailed route: $wire_intruders wires and vias inside the M7 bands"
}
save_stage 5_2_route

# REPORTS
read_extracted_parasitics $extraction_rules $build_dir/5_2_route.spef $corners_placement
report_stage_timing $build_dir/reports/5_2_route $route_setup_target
foreach clock $clock_names {
  report_clock_tree $build_dir/reports/5_2_route_$clock $clock $corners_placement
}
report_slice_clocks $build_dir/reports/5_2_route $corners_placement
report_port_band $build_dir/reports/5_2_route $corners_placement
report_mode_timing $build_dir/reports/5_2_route
