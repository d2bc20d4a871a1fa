source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source $common_dir/scan_swap.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports

load_libraries slow
read_verilog $netlist
link_design $design_name

# AREA BUDGET
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set scan_growth 0.0
set inverter_area [master_area [$db findMaster $scan_output_inverter]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    incr flop_count
    lassign $twin twin_name output_inverted
    set growth [expr {[master_area [$db findMaster $twin_name]] - [master_area $master]}]
    set scan_growth [expr {$scan_growth + $growth + $output_inverted * $inverter_area}]
  }
}

# SCAN ENABLE TREE
set scan_buffer_area [master_area [$db findMaster $scan_tree_buffer]]
set tree_buffers 0
for {set loads $flop_count} {$loads > $scan_enable_fanout} {set loads $level} {
  set level [expr {($loads + $scan_enable_fanout - 1) / $scan_enable_fanout}]
  incr tree_buffers $level
}
set scan_growth [expr {$scan_growth + ($tree_buffers + $scan_chain_count) * $scan_buffer_area}]
set repair_area [expr {$repair_allowance * ($cell_area + $scan_growth)}]

# OUTLINE
# The die keeps the 1.2 ratio; the core sits core_margin inside it, on whole rows and sites. Taps are
# estimated from the outline they fill and the outline is sized again with them.
set site [[$db findMaster $tap_master] getSite]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap_area [master_area [$db findMaster $tap_master]]
set tap_area_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $scan_growth + $repair_area + $tap_area_total + $macro_area)
                       / $core_utilization}]
  set margin_term [expr {2 * $core_margin * ($aspect_ratio - 1)}]
  set core_height [expr {(-$margin_term + sqrt($margin_term ** 2 + 4 * $aspect_ratio * $core_area))
                         / (2 * $aspect_ratio)}]
  set row_count [expr {int(round($core_height / $row_height))}]
  set core_height [expr {$row_count * $row_height}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set site_count [expr {int(round(($aspect_ratio * $die_height - 2 * $core_margin) / $site_width))}]
  set core_width [expr {$site_count * $site_width}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set taps_per_row [expr {ceil($core_width / (2.0 * $tap_distance)) + 2}]
  set tap_area_total [expr {$row_count * $taps_per_row * $tap_area}]
}
set sized_row_count $row_count

# Frozen outline
set row_count $frozen_row_count
set core_height [expr {$row_count * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set site_count [expr {int(round(($aspect_ratio * $die_height - 2 * $core_margin) / $site_width))}]
set core_width [expr {$site_count * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set taps_per_row [expr {ceil($core_width / (2.0 * $tap_distance)) + 2}]
set tap_area_total [expr {$row_count * $taps_per_row * $tap_area}]
set planned_utilization [expr {($cell_area + $scan_growth + $repair_area + $tap_area_total + $macro_area)
                               / ($core_width * $core_height)}]

set budget [open $build_dir/reports/2_1_floorplan_budget.txt w]
puts $budget [format "standard cells of the netlist   %9.1f um2" $cell_area]
puts $budget [format "scan swap and enable tree       %9.1f um2  (%d flops, %d tree buffers)" \
  $scan_growth $flop_count [expr {$tree_buffers + $scan_chain_count}]]
puts $budget [format "repair allowance (%.1f%%)        %9.1f um2" [expr {100 * $repair_allowance}] $repair_area]
puts $budget [format "taps (estimate)                 %9.1f um2" $tap_area_total]
puts $budget [format "macros                          %9.1f um2" $macro_area]
puts $budget [format "core at %.0f%% would have           %6d rows" [expr {100 * $core_utilization}] $sized_row_count]
puts $budget [format "core (frozen)                   %9.1f um2  (%.3f x %.3f um, %d rows, %.1f%% planned)" \
  [expr {$core_width * $core_height}] $core_width $core_height $row_count [expr {100 * $planned_utilization}]]
puts $budget [format "die                             %9.1f um2  (%.3f x %.3f um, ratio %.4f)" \
  [expr {$die_width * $die_height}] $die_width $die_height [expr {$die_width / $die_height}]]
close $budget

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# TRACKS
# The kit's track file also lays M7 to M9 and the pad layer, which the slice must not use.
source $platform_dir/openRoad/make_tracks.tcl
set tech [ord::get_db_tech]
foreach layer {M7 M8 M9 Pad} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
}

# SCAN SWAP
swap_scan_flops

report_design_area
save_stage 2_1_floorplan
