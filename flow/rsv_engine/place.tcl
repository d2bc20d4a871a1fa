source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source $common_dir/timing_report.tcl
source [file join [file dirname [info script]] load_engine.tcl]
set_thread_count $thread_count

load_engine_views $corners_placement
load_stage $build_dir/3_1_global_place.odb

# The router's own settings for repair, which live with the tools
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
# From the stitched placement, so that the chains keep their order by location.
global_placement -incremental -timing_driven -routability_driven -density $place_density
global_connect
save_stage 3_2_place_gp

# REPAIR
estimate_parasitics -placement
repair_design
global_connect
save_stage 3_3_place_resized

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose
save_stage 3_place
write_def $build_dir/placed.def

# REPORTS
estimate_parasitics -placement
report_stage_timing $build_dir/reports/3_place $setup_target
report_design_area

# WIRE OF THE WORST PATHS
# Manhattan length from each driver to the next pin on the path, so that a long path can be told
# from a deep one.
proc pin_centre {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [$block findITerm $name]
  }
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set wire_table [open $build_dir/reports/3_place_path_wires.txt w]
puts $wire_table "slack\tdepth\twire_um\tlongest_um\tstart\tend"
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 30 \
                    -unique_paths_to_endpoint -sort_by_slack] {
  set pins [lreverse [[$path_end path] pins]]
  set pins [lrange $pins [lsearch -exact $pins [$path_end startpoint]] end]
  set depth 0
  set wire 0.0
  set longest 0.0
  foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
    if {![get_property $to is_port] && [get_property $to direction] eq "output"} {
      incr depth
      continue
    }
    lassign [pin_centre $from] x1 y1
    lassign [pin_centre $to] x2 y2
    set hop [microns [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
    set wire [expr {$wire + $hop}]
    set longest [expr {max($longest, $hop)}]
  }
  puts $wire_table [format "%.1f\t%d\t%.1f\t%.1f\t%s\t%s" [sta::time_sta_ui [$path_end slack]] $depth $wire \
    $longest [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
}
close $wire_table

# SUPPLY DROP
# An early figure from the placed cells at default activity, fed at the M9 straps.
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set drop_log [open $build_dir/reports/3_place_ir.txt w]
foreach net {VDD VSS} {
  with_output_to_variable drop_text {
    analyze_power_grid -net $net -corner slow
  }
  puts $drop_log $drop_text
}
close $drop_log

# PORT FLOPS
# Each fabric port should meet one flop at the spine's south side, the end of its unbuffered M7 run
# across the south row.
set block [ord::get_db_block]
set spine_bottom [microns [[$block getDieArea] yMax]]
foreach row [$block getRows] {
  set spine_bottom [expr {min($spine_bottom, [microns [[$row getBBox] yMin]])}]
}
set port_log [open $build_dir/reports/3_place_port_flops.txt w]
set distances {}
set into_logic {}
dict for {name bterm} [fabric_ports] {
  set flop [port_flop $bterm]
  if {$flop eq ""} {
    lappend into_logic $name
    puts $port_log [format "%-18s into logic" $name]
    continue
  }
  set distance [expr {[microns [[$flop getBBox] yMin]] - $spine_bottom}]
  lappend distances $distance
  puts $port_log [format "%-18s %8.2f um above the spine's south edge" $name $distance]
}
close $port_log
set distances [lsort -real $distances]
puts [format "port flops: %d ports on one flop each, %.2f um above the spine's south edge at the median,\
  %.2f at most; into logic: %s" [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] \
  [lindex $distances end] $into_logic]
