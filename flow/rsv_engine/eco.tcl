source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source $common_dir/clock_tree.tcl
source $common_dir/parasitics.tcl
source $common_dir/timing_report.tcl
source [file join [file dirname [info script]] load_engine.tcl]
set_thread_count $thread_count

load_engine_views $corners_placement
load_stage $build_dir/5_2_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_extracted_parasitics $extraction_rules $build_dir/5_3_eco_before.spef $corners_placement
read_constraints_behind_tree $mode_ports
report_stage_timing $build_dir/reports/5_3_eco_before $route_setup_target

# Master and place of every instance, to find what the repair touched
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# REPAIR
# Only new and resized cells move; the rest, the port flops among them, is locked while they are
# legalized.
set before [cell_states]
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE
# The wires of every net on a new, resized or moved cell go, so that the router lays them afresh.
set after [cell_states]
set touched {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells more, [dict size $touched] nets rerouted"
global_route -end_incremental
global_connect
detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
puts "detailed route: [detailed_route_num_drvs] violations left"
set wire_intruders [band_intruders wires]
if {$wire_intruders} {
  error "eco: $wire_intruders wires and vias inside the M7 bands"
}
save_stage 5_3_eco

# REPORTS
read_extracted_parasitics $extraction_rules $build_dir/5_3_eco.spef $corners_placement
report_stage_timing $build_dir/reports/5_3_eco $route_setup_target
report_mode_timing $build_dir/reports/5_3_eco
