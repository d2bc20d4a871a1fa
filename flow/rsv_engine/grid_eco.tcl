source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source $common_dir/clock_tree.tcl
source $common_dir/parasitics.tcl
source $common_dir/timing_report.tcl
source [file join [file dirname [info script]] load_engine.tcl]
source [file join [file dirname [info script]] port_band.tcl]
source [file join [file dirname [info script]] mesh.tcl]
set_thread_count $thread_count

# RELEASED LAYOUT
load_engine_views $corners_placement
load_stage $build_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]

# STRAP PLAN
# Most of each slice's drop lies along its M6 pins between the point where its current is drawn, in
# the slice's middle, and the nearest M7 straps. Four more M7 straps go into every gap over a slice:
# a VDD beside the VSS strap at a band's east edge and a VSS beside the VDD strap at its west edge,
# which serve the slices whose middle lies in a band, and a pair in the gap's middle for those whose
# middle lies in a gap. Offsets are from each band's west edge, like the released straps'.
set eco_m7_straps {VDD 9.544 VDD 14.95 VSS 15.95 VSS 22.5}
set eco_m7_width 0.544
# M7's spacing for wires wider than 0.033 um
set eco_m7_clearance 0.072
# The straps stop this far inside a slice's north and south edges, clear of the spine's wiring.
set eco_slice_inset 1.0
# The fabric ports' M7 runs hold every second track of the south row's middle gaps from pin to spine,
# so no strap fits there, and the released M7 straps carry u_slice_3's current to the nearest M8 strap
# of their net, up to 12 um away. Short M8 bridges join each released M7 strap over the slices to the
# nearest M9 strap of its net, in the middle of each space between the released M8 straps. Where the
# M9 strap lies over the M7 strap the bridge is a pad. A bridge passes over no M7 strap of the other net,
# so the VSS and VDD straps at a gap's west end bridge away from each other. Full M8 straps in place of the
# bridges met the drop goal as well, but laid 1.6 um of M8 over every fabric run ten times and put
# 4 ps on the clock root that crosses the south row.
set eco_m8_width 1.6
# Spacing of wide M8
set eco_m8_spacing 1.0
set report_file $build_dir/reports/7_grid_eco_straps.txt

# Box of a rectangle in microns, in database units
proc dbu_box {x1 y1 x2 y2} {
  global dbu
  lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}
}

proc boxes_meet {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# The block's via between two layers whose footprint is dx by dy (database units)
proc supply_via {bottom top dx dy} {
  foreach via [[ord::get_db_block] getVias] {
    set box [$via getBBox]
    if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top
        && [$box dx] == $dx && [$box dy] == $dy} {
      return $via
    }
  }
  error "grid eco: no $bottom-$top via of $dx by $dy in the layout"
}

# Straps of a supply net on a layer, as {x1 y1 x2 y2} in database units
proc supply_straps {net_name layer_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $straps
}

# SIGNAL WIRES ON M7
# Every wire, via and pin shape of a signal net that reaches M7, with its net
set signal_shapes {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[$via getTopLayer] ne $m7 && [$via getBottomLayer] ne $m7} {
        continue
      }
    } elseif {[$shape getTechLayer] ne $m7} {
      continue
    }
    lappend signal_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        lappend signal_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
      }
    }
  }
}
puts "grid eco: [llength $signal_shapes] signal shapes on M7"

# M7 STRAPS
# Each planned strap over each slice, unless a signal shape of M7 lies within its spacing.
set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]
set half_width [expr {$eco_m7_width / 2.0}]
set planned {}
set skipped {}
foreach inst [slice_instances] {
  set box [$inst getBBox]
  set slice_x1 [microns [$box xMin]]
  set slice_x2 [microns [$box xMax]]
  set y1 [expr {[microns [$box yMin]] + $eco_slice_inset}]
  set y2 [expr {[microns [$box yMax]] - $eco_slice_inset}]
  set row_shapes [lmap signal $signal_shapes {
    expr {[lindex $signal 3] > [$box yMin] && [lindex $signal 1] < [$box yMax] ? $signal : [continue]}
  }]
  for {set band_edge 0.0} {$band_edge < $die_width} {set band_edge [expr {$band_edge + $band_pitch}]} {
    foreach {net_name offset} $eco_m7_straps {
      set x [expr {$band_edge + $offset}]
      if {$x - $half_width < $slice_x1 + 1.0 || $x + $half_width > $slice_x2 - 1.0} {
        continue
      }
      set strap [dbu_box [expr {$x - $half_width}] $y1 [expr {$x + $half_width}] $y2]
      set reach [dbu_box [expr {$x - $half_width - $eco_m7_clearance}] $y1 \
                         [expr {$x + $half_width + $eco_m7_clearance}] $y2]
      set met {}
      foreach signal $row_shapes {
        if {[boxes_meet $reach $signal]} {
          dict set met [lindex $signal 4] 1
        }
      }
      if {[dict size $met]} {
        lappend skipped [list [$inst getName] $net_name $x [dict size $met]]
        continue
      }
      lappend planned [list [$inst getName] $net_name $x $strap]
    }
  }
}

# Boxes of a slice's supply pins on a layer, placed (the slices stand in R0 or MX)
proc slice_pin_boxes {inst net_name layer_name} {
  set origin [$inst getBBox]
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    error "grid eco: [$inst getName] stands in $orient"
  }
  set boxes {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set x1 [expr {[$origin xMin] + [$box xMin]}]
      set x2 [expr {[$origin xMin] + [$box xMax]}]
      if {$orient eq "R0"} {
        set y1 [expr {[$origin yMin] + [$box yMin]}]
        set y2 [expr {[$origin yMin] + [$box yMax]}]
      } else {
        set y1 [expr {[$origin yMin] + [$master getHeight] - [$box yMax]}]
        set y2 [expr {[$origin yMin] + [$master getHeight] - [$box yMin]}]
      }
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  return $boxes
}

# Vias where a vertical strap crosses horizontal shapes of its net that it covers end to end
proc cross_vias {swire via strap shapes} {
  lassign $strap x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set count 0
  foreach shape $shapes {
    lassign $shape sx1 sy1 sx2 sy2
    if {$sx1 <= $x1 && $sx2 >= $x2 && $sy1 >= $y1 && $sy2 <= $y2} {
      odb::dbSBox_create $swire $via $x [expr {($sy1 + $sy2) / 2}] STRIPE
      incr count
    }
  }
  return $count
}

# The M9 strap of a net nearest to one of its M7 straps whose bridge passes over no released M7 strap of
# the other net, so that the bridges of a gap's two pairs never meet
proc bridge_target {net_name strap} {
  global released_m7
  lassign $strap sx1 sy1 sx2 sy2
  set candidates {}
  foreach m9_strap [supply_straps $net_name M9] {
    lassign $m9_strap nx1 ny1 nx2 ny2
    lappend candidates [list [expr {abs(($nx1 + $nx2) - ($sx1 + $sx2)) / 2}] $m9_strap]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set m9_strap [lindex $candidate 1]
    lassign $m9_strap nx1 ny1 nx2 ny2
    set x1 [expr {min($sx1, $nx1)}]
    set x2 [expr {max($sx2, $nx2)}]
    set clear 1
    foreach item $released_m7 {
      lassign $item other other_strap
      if {$other ne $net_name && [lindex $other_strap 2] > $x1 && [lindex $other_strap 0] < $x2} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $m9_strap
    }
  }
  error "grid eco: no M9 strap of $net_name to bridge to from $strap"
}

# M8 BRIDGES
# Each released M7 strap over a slice, with the nearest M9 strap of its net, in every space between
# released M8 straps that takes a bridge with its spacing.
set released_m7 {}
foreach net_name {VDD VSS} {
  foreach strap [supply_straps $net_name M7] {
    lappend released_m7 [list $net_name $strap]
  }
}
set released_m8_of [dict create VDD [supply_straps VDD M8] VSS [supply_straps VSS M8]]
set released_m8 [concat {*}[dict values $released_m8_of]]
set m8_planned {}
foreach inst [slice_instances] {
  set box [$inst getBBox]
  set row_y1 [expr {[$box yMin] + round($eco_slice_inset * $dbu)}]
  set row_y2 [expr {[$box yMax] - round($eco_slice_inset * $dbu)}]
  set bounds [lsort -integer -index 0 [lmap strap $released_m8 {
    lassign $strap x1 y1 x2 y2
    expr {$y2 > $row_y1 - 3000 && $y1 < $row_y2 + 3000 ? [list $y1 $y2] : [continue]}
  }]]
  set needed [expr {round(($eco_m8_width + 2 * $eco_m8_spacing) * $dbu)}]
  foreach lower [lrange $bounds 0 end-1] upper [lrange $bounds 1 end] {
    set y_low [lindex $lower 1]
    set y_high [lindex $upper 0]
    set y [expr {($y_low + $y_high) / 2}]
    if {$y_high - $y_low < $needed || $y < $row_y1 || $y > $row_y2} {
      continue
    }
    foreach item $released_m7 {
      lassign $item net_name strap
      lassign $strap sx1 sy1 sx2 sy2
      if {$sx2 <= [$box xMin] || $sx1 >= [$box xMax] || $sy1 > $y || $sy2 < $y} {
        continue
      }
      set m9_strap [bridge_target $net_name $strap]
      lassign $m9_strap nx1 ny1 nx2 ny2
      set half [expr {round($eco_m8_width * $dbu / 2)}]
      lappend m8_planned [list $net_name [list [expr {min($sx1, $nx1)}] [expr {$y - $half}] \
        [expr {max($sx2, $nx2)}] [expr {$y + $half}]] [expr {($sx1 + $sx2) / 2}] [expr {($nx1 + $nx2) / 2}]]
    }
  }
}

# No bridge may come within the spacing of an M8 shape of the other net. Bridges in one space share
# their y, and the spaces keep the spacing from each other and from the released straps.
set spacing [expr {round($eco_m8_spacing * $dbu)}]
set by_space {}
foreach item $m8_planned {
  dict lappend by_space [lindex $item 1 1] $item
}
dict for {y1 items} $by_space {
  foreach item $items {
    lassign $item net_name bridge
    lassign $bridge x1 y1 x2 y2
    set reach [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
    foreach other $items {
      if {[lindex $other 0] ne $net_name && [boxes_meet $reach [lindex $other 1]]} {
        error "grid eco: $net_name bridge $bridge meets the [lindex $other 0] bridge [lindex $other 1]"
      }
    }
    foreach released $released_m8 {
      if {[boxes_meet $reach $released]} {
        error "grid eco: $net_name bridge $bridge stands within spacing of a released M8 strap"
      }
    }
  }
}

# SHAPES
set pin_box [lindex [slice_pin_boxes [lindex [slice_instances] 0] VDD M6] 0]
set v6_via [supply_via M6 M7 [expr {round($eco_m7_width * $dbu)}] [expr {[lindex $pin_box 3] - [lindex $pin_box 1]}]]
set counts {m7 0 v6 0 v7 0 m8 0 v8 0}
set new_swires {}
foreach net_name {VDD VSS} {
  dict set new_swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}

# M7 straps, with V6 onto the slice's M6 pins and V7 up to every released M8 strap of the net that they cross
foreach item $planned {
  lassign $item inst_name net_name x strap
  set swire [dict get $new_swires $net_name]
  odb::dbSBox_create $swire $m7 {*}$strap STRIPE
  dict incr counts m7
  set pins [slice_pin_boxes [$block findInst $inst_name] $net_name M6]
  dict incr counts v6 [cross_vias $swire $v6_via $strap $pins]
  lassign $strap sx1 sy1 sx2 sy2
  foreach m8_strap [dict get $released_m8_of $net_name] {
    lassign $m8_strap mx1 my1 mx2 my2
    if {$mx1 > $sx1 || $mx2 < $sx2 || $my1 < $sy1 || $my2 > $sy2} {
      continue
    }
    set via [supply_via M7 M8 [expr {$sx2 - $sx1}] [expr {$my2 - $my1}]]
    odb::dbSBox_create $swire $via [expr {($sx1 + $sx2) / 2}] [expr {($my1 + $my2) / 2}] STRIPE
    dict incr counts v7
  }
}

# M8 bridges, with V7 down to their M7 strap and V8 up to their M9 strap
foreach item $m8_planned {
  lassign $item net_name bridge m7_x m9_x
  lassign $bridge x1 y1 x2 y2
  set swire [dict get $new_swires $net_name]
  odb::dbSBox_create $swire $m8 {*}$bridge STRIPE
  dict incr counts m8
  set y [expr {($y1 + $y2) / 2}]
  odb::dbSBox_create $swire [supply_via M7 M8 [expr {round($eco_m7_width * $dbu)}] [expr {$y2 - $y1}]] $m7_x $y STRIPE
  dict incr counts v7
  odb::dbSBox_create $swire [supply_via M8 M9 [expr {$y2 - $y1}] [expr {$y2 - $y1}]] $m9_x $y STRIPE
  dict incr counts v8
}
puts "grid eco: added $counts"

# CHECKS
set intruders [supply_band_intruders]
if {$intruders} {
  error "grid eco: $intruders supply shapes inside the reserved bands"
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# STRAP REPORT
# Straps added and passed over, and for each gap of the south row the M7 tracks that signal wires hold
# and the longest run of tracks left free, against the tracks that one strap and its spacing take.
set track_pitch [expr {[$m7 getPitch]}]
set tracks_for_strap [expr {int(ceil(($eco_m7_width + 2 * $eco_m7_clearance) * $dbu / $track_pitch))}]
set channel [open $report_file w]
puts $channel "M7 straps added: [dict get $counts m7] ([dict get $counts v6] V6 cuts arrays onto the slices' M6 pins)"
puts $channel "M8 bridges added: [dict get $counts m8]; V7 arrays [dict get $counts v7], V8 arrays [dict get $counts v8]"
puts $channel ""
puts $channel [format "%-10s %-4s %9s  %s" slice net x result]
foreach item $planned {
  lassign $item inst_name net_name x
  puts $channel [format "%-10s %-4s %9.3f  added" $inst_name $net_name $x]
}
foreach item $skipped {
  lassign $item inst_name net_name x nets
  puts $channel [format "%-10s %-4s %9.3f  left out, %d signal nets within spacing" $inst_name $net_name $x $nets]
}
puts $channel ""
puts $channel "South row, tracks of M7 in each gap ($tracks_for_strap free tracks take one strap with its spacing)"
puts $channel [format "%-16s %7s %7s %7s %9s" gap tracks signal supply free_run]
set south [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [slice_instances]] 0]
set row_y1 [expr {[[$south getBBox] yMin] + round($eco_slice_inset * $dbu)}]
set row_y2 [expr {[[$south getBBox] yMax] - round($eco_slice_inset * $dbu)}]
set supply_m7 [concat [supply_straps VDD M7] [supply_straps VSS M7]]
for {set band_edge 0.0} {$band_edge < $die_width} {set band_edge [expr {$band_edge + $band_pitch}]} {
  set gap_x1 [expr {round(($band_edge + $band_width) * $dbu)}]
  set gap_x2 [expr {round(min($band_edge + $band_pitch, $die_width) * $dbu)}]
  if {$gap_x1 >= $gap_x2} {
    continue
  }
  set lanes [expr {($gap_x2 - $gap_x1) / $track_pitch}]
  set held [lrepeat $lanes free]
  foreach {kind shapes} [list supply $supply_m7 signal $signal_shapes] {
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2
      if {$x2 <= $gap_x1 || $x1 >= $gap_x2 || $y2 <= $row_y1 || $y1 >= $row_y2} {
        continue
      }
      set first [expr {max(0, ($x1 - $gap_x1) / $track_pitch)}]
      set last [expr {min($lanes - 1, ($x2 - 1 - $gap_x1) / $track_pitch)}]
      for {set lane $first} {$lane <= $last} {incr lane} {
        lset held $lane $kind
      }
    }
  }
  set run 0
  set longest 0
  foreach state $held {
    set run [expr {$state eq "free" ? $run + 1 : 0}]
    set longest [expr {max($longest, $run)}]
  }
  puts $channel [format "%7.1f-%-8.1f %7d %7d %7d %9d" [microns $gap_x1] [microns $gap_x2] $lanes \
    [llength [lsearch -all $held signal]] [llength [lsearch -all $held supply]] $longest]
}
close $channel

# ECO DATABASE
write_db $build_dir/grid_eco.odb
write_def $build_dir/grid_eco.def
write_verilog -remove_cells $physical_masters $build_dir/grid_eco.v

# REPORTS
read_extracted_parasitics $extraction_rules $build_dir/grid_eco.spef $corners_placement
read_constraints_behind_tree
report_stage_timing $build_dir/reports/7_grid_eco $route_setup_target
report_slice_clocks $build_dir/reports/7_grid_eco $corners_placement
report_port_band $build_dir/reports/7_grid_eco $corners_placement
report_design_area
report_mode_timing $build_dir/reports/7_grid_eco
