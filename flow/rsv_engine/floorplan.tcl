source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source $common_dir/scan_swap.tcl
source [file join [file dirname [info script]] load_engine.tcl]
set_thread_count $thread_count
file mkdir $build_dir/reports

load_engine_views slow
read_verilog $netlist
link_design $design_name

# AREA BUDGET
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set flop_count 0
set scan_growth 0.0
set inverter_area [master_area [$db findMaster $scan_output_inverter]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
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

set scan_chain_count [tcl::mathop::+ {*}[dict values $scan_domains]]
set scan_buffer_area [master_area [$db findMaster $scan_tree_buffer]]
set tree_buffers 0
for {set loads $flop_count} {$loads > $scan_enable_fanout} {set loads $level} {
  set level [expr {($loads + $scan_enable_fanout - 1) / $scan_enable_fanout}]
  incr tree_buffers $level
}
set scan_growth [expr {$scan_growth + ($tree_buffers + $scan_chain_count) * $scan_buffer_area}]
set repair_area [expr {$repair_allowance * ($cell_area + $scan_growth)}]

# OUTLINE
# The column pitch is rounded up to 0.144 um, the common step of the M3 and M5 tracks, so that every
# copy's pins stand on the engine's tracks; the width is then rounded up to whole sites.
set slices [slice_instances]
if {[llength $slices] != 6} {
  error "expected 6 instances of $slice_master, found [llength $slices]"
}
set slice [$db findMaster $slice_master]
set slice_width [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]
set site [[$db findMaster $tap_master] getSite]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set pin_step 0.144

# The pitch rounds down to the pin step, so that no channel comes out wider than channel_width.
set column_pitch [expr {floor(($slice_width + $channel_width) / $pin_step + 1e-9) * $pin_step}]
set channel [expr {$column_pitch - $slice_width}]
set margin [expr {round($end_margin / $pin_step) * $pin_step}]
set die_width [expr {ceil((2 * $margin + 2 * $column_pitch + $slice_width) / $site_width - 1e-9) * $site_width}]
set die_height [expr {round($die_width / $aspect_ratio / $row_height) * $row_height}]
set spine_bottom [expr {$slice_height + $slice_halo_y}]
set spine_top [expr {$die_height - $slice_height - $slice_halo_y}]
set first_row [expr {int(ceil($spine_bottom / $row_height - 1e-9))}]
set last_row [expr {int(floor($spine_top / $row_height + 1e-9)) - 1}]
set spine_rows [expr {$last_row - $first_row + 1}]
set spine_sites [expr {int(floor($die_width / $site_width + 1e-9))}]
set spine_area [expr {$spine_rows * $row_height * $spine_sites * $site_width}]
set taps_per_row [expr {ceil($die_width / $tap_distance) + 2}]
set tap_area [expr {$spine_rows * $taps_per_row * [master_area [$db findMaster $tap_master]]}]
set spine_utilization [expr {($cell_area + $scan_growth + $repair_area + $tap_area) / $spine_area}]

set budget [open $build_dir/reports/2_1_floorplan_budget.txt w]
puts $budget [format "slice                           %9.3f x %.3f um" $slice_width $slice_height]
puts $budget [format "column pitch                    %9.3f um  (channel %.3f um)" $column_pitch $channel]
puts $budget [format "margin at each end              %9.3f um" $margin]
puts $budget [format "die                             %9.3f x %.3f um  (ratio %.4f)" \
  $die_width $die_height [expr {$die_width / $die_height}]]
puts $budget [format "spine                           %9.3f um high, %d rows, %.1f um2" \
  [expr {$spine_rows * $row_height}] $spine_rows $spine_area]
puts $budget [format "standard cells of the netlist   %9.1f um2" $cell_area]
puts $budget [format "scan swap and enable tree       %9.1f um2  (%d flops, %d tree buffers)" \
  $scan_growth $flop_count [expr {$tree_buffers + $scan_chain_count}]]
puts $budget [format "repair allowance (%.0f%%)          %9.1f um2" [expr {100 * $repair_allowance}] $repair_area]
puts $budget [format "taps (estimate)                 %9.1f um2" $tap_area]
puts $budget [format "spine utilization               %9.1f %%" [expr {100 * $spine_utilization}]]
close $budget

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# TRACKS
# M8 and M9 carry power alone, so they get no routing tracks.
source $platform_dir/openRoad/make_tracks.tcl
set tech [ord::get_db_tech]
foreach layer {M8 M9 Pad} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
}

# SLICES
# Pins face the spine: the north row upright, the south row mirrored about the x axis.
foreach inst $slices index {0 1 2 3 4 5} {
  set column [expr {$index / 2}]
  set x [expr {$margin + $column * $column_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -orientation R0 -location [list $x [expr {$die_height - $slice_height}]]
  } else {
    place_macro -macro_name [$inst getName] -orientation MX -location [list $x 0]
  }
}

# Every signal pin of every copy must stand on a track of its layer. R0 and MX leave x as it is in
# the slice, so a pin's x is the copy's origin plus its own.
set off_track 0
foreach inst $slices {
  set origin_x [lindex [$inst getLocation] 0]
  foreach mterm [$slice getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set grid [$block findTrackGrid [$box getTechLayer]]
        lassign [$grid getGridPatternX 0] track_origin track_count track_step
        set x [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]
        if {($x - $track_origin) % $track_step} {
          incr off_track
        }
      }
    }
  }
}
if {$off_track} {
  error "slices: $off_track pin shapes off the routing tracks"
}

set slice_report [open $build_dir/reports/2_1_floorplan_slices.txt w]
foreach inst $slices {
  set box [$inst getBBox]
  puts $slice_report [format "%-10s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $slice_report

# ROWS
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
  set y [expr {[[$row getBBox] yMin] / $row_height / $dbu}]
  set index [expr {int(round($y))}]
  if {$index < $first_row || $index > $last_row} {
    odb::dbRow_destroy $row
  }
}

# CHANNELS
foreach column {1 2} {
  set x1 [expr {round(($margin + $column * $column_pitch - $channel) * $dbu)}]
  set x2 [expr {round(($margin + $column * $column_pitch) * $dbu)}]
  foreach {y1 y2} [list 0 [$slice getHeight] [expr {round(($die_height - $slice_height) * $dbu)}] \
                     [expr {round($die_height * $dbu)}]] {
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  }
}

# M7 RESERVATION
# Blockages on M7 and on the cut layers below and above it keep wires and vias out of the bands.
foreach band [m7_bands $die_width] {
  lassign $band x1 x2
  foreach layer $band_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {round($x1 * $dbu)}] 0 \
      [expr {round($x2 * $dbu)}] [expr {round($die_height * $dbu)}]
  }
}

# SCAN SWAP
swap_scan_flops

report_design_area
save_stage 2_1_floorplan
