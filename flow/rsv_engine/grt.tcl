source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source $common_dir/clock_tree.tcl
source $common_dir/timing_report.tcl
source [file join [file dirname [info script]] load_engine.tcl]
source [file join [file dirname [info script]] port_band.tcl]
source [file join [file dirname [info script]] mesh.tcl]
set_thread_count $thread_count

load_engine_views $corners_placement
load_stage $build_dir/4_cts.odb

# The router's own settings for repair, which live with the tools
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

add_upper_mesh

# GLOBAL ROUTE
# The router writes a congestion report only where a route overflows, so an old one goes first.
set congestion_reports [list $build_dir/reports/5_1_grt_congestion.rpt \
                             $build_dir/reports/5_1_grt_congestion_repaired.rpt]
file delete {*}$congestion_reports
# The last overflow, a few tracks over the broadcast lanes, was still falling when the default 50 rounds
# ended.
set global_route_iterations 150
# Three of the edges that stay over are pin cells of south-edge fabric ports, where the slices leave no
# horizontal track and the global router models no M7 jog; the detailed router has it. The rest are
# single tracks in the spine between x = 180 and 220 um, where the east-west traffic of the west column and
# the classifier passes the fabric end, from 21 to 1,331 edges as placement and the tree vary. The report
# counts an edge against its tracks less the layer adjustment. With 73 the detailed router ended with no
# violation (engine-route-2); with 56, its second call cleared the 324 violations there (engine-route-5);
# with 1,331, of which 3 edges lacked tracks outright, its first call ended with none (engine-route-7).
set global_route_overflow_allowed 1500
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A first route that overflows goes on to repair, which moves cells; only an overflow left after the
# repair's reroute stops the flow.
global_route -congestion_report_file [lindex $congestion_reports 0] -allow_congestion \
  -congestion_iterations $global_route_iterations -verbose
save_stage 5_1_grt_initial

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
read_constraints_behind_tree $mode_ports
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file [lindex $congestion_reports 1] \
  -congestion_iterations $global_route_iterations
global_connect
check_placement -verbose
foreach report $congestion_reports {
  puts "global route: [expr {[file exists $report] ? "overflow, see $report" : "no overflow"}]"
}
# Overflowed gcell edges left after the repair, against the allowance in the settings
set left 0
if {[file exists [lindex $congestion_reports 1]]} {
  set report [open [lindex $congestion_reports 1]]
  set left [regexp -all {violation type:} [read $report]]
  close $report
}
puts "global route: $left overflowed gcell edges left, $global_route_overflow_allowed allowed"
if {$left > $global_route_overflow_allowed} {
  error "global route: overflow left after repair, see [lindex $congestion_reports 1]"
}

# BANDS
# The M7 bands are obstructions to the router; a guide wholly inside one would mean a route through them.
set guide_intruders [band_intruders guides]
puts "bands: $guide_intruders route guides inside the reserved bands"
if {$guide_intruders} {
  error "global route: $guide_intruders route guides inside the M7 bands"
}

# ANTENNAS
# The kit's LEF states no antenna rule and its library has no diode, so the check finds nothing to
# repair; a rule in a later LEF stops the flow here.
set antenna_nets [check_antennas -report_file $build_dir/reports/5_1_grt_antennas.txt]
puts "antennas: $antenna_nets nets break a rule on the global routes"
if {$antenna_nets} {
  error "antenna rules broken on $antenna_nets nets, and the kit has no diode to repair them"
}
save_stage 5_1_grt

# REPORTS
estimate_parasitics -global_routing
report_stage_timing $build_dir/reports/5_1_grt $route_setup_target
foreach clock $clock_names {
  report_clock_tree $build_dir/reports/5_1_grt_$clock $clock $corners_placement
}
report_slice_clocks $build_dir/reports/5_1_grt $corners_placement
report_port_band $build_dir/reports/5_1_grt $corners_placement
report_design_area
report_mode_timing $build_dir/reports/5_1_grt
