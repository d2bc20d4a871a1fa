source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source $common_dir/clock_tree.tcl
source $common_dir/parasitics.tcl
source $common_dir/timing_report.tcl
set_thread_count $thread_count

load_libraries $corners_placement
load_stage $build_dir/5_1_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -global_routing
read_constraints_behind_tree $mode_ports

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations left"
if {$violations > 0} {
  error "detailed route left $violations violations, see $build_dir/reports/5_2_route_drc.rpt"
}
check_antennas -report_file $build_dir/reports/5_2_route_antennas.txt
save_stage 5_2_route

# REPORTS
read_extracted_parasitics $extraction_rules $build_dir/5_2_route.spef $corners_placement
report_stage_timing $build_dir/reports/5_2_route $route_setup_target
report_clock_tree $build_dir/reports/5_2_route clk $corners_placement
