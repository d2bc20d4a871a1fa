source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source [file join [file dirname [info script]] load_engine.tcl]
set_thread_count $thread_count

load_engine_views slow
read_db $build_dir/2_2_power.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [microns [$die xMax]]

# Port bits of a group entry, NAME or NAME[HIGH:LOW], in the order written
proc port_bits {spec} {
  set block [ord::get_db_block]
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $spec -> port high low]} {
    set step [expr {$high >= $low ? -1 : 1}]
    set bits {}
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
      lappend bits "$port\[$bit\]"
    }
  } elseif {[$block findBTerm $spec] ne "NULL"} {
    set bits [list $spec]
  } else {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^[regsub -all {\W} $spec {\\&}]\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
        lappend bits [list $bit [$bterm getName]]
      }
    }
    set bits [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
  }
  foreach bit $bits {
    if {[$block findBTerm $bit] eq "NULL"} {
      error "pins: no port $bit"
    }
  }
  if {![llength $bits]} {
    error "pins: no port matches $spec"
  }
  return $bits
}

proc group_pins {groups} {
  set pins {}
  foreach {group specs} $groups {
    foreach spec $specs {
      lappend pins {*}[port_bits $spec]
    }
  }
  if {[llength [lsort -unique $pins]] != [llength $pins]} {
    error "pins: a port bit stands in two groups"
  }
  return $pins
}

# Track positions of a layer along one axis, from LOW to HIGH
proc track_positions {layer axis low high} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set positions {}
  foreach coordinate [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    set position [microns $coordinate]
    if {$position >= $low && $position <= $high} {
      lappend positions $position
    }
  }
  return $positions
}

# Pins spaced evenly over the free slots, in the order given
proc spread {pins slots} {
  set count [llength $pins]
  if {$count > [llength $slots]} {
    error "pins: $count pins for [llength $slots] places"
  }
  set placed {}
  set index 0
  foreach pin $pins {
    lappend placed $pin [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]]
    incr index
  }
  return $placed
}

set pin_log [open $build_dir/reports/2_3_pins.txt w]

# SOUTH EDGE
# Stretches of M7 that the reserved bands and the supply straps already hold, found in the layout
set taken {}
set layer [$tech findLayer $fabric_pin_layer]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    lappend taken [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set band_count [llength $taken]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
        lappend taken [list [microns [$sbox xMin]] [microns [$sbox xMax]]]
      }
    }
  }
}
if {!$band_count} {
  error "pins: no reserved band on $fabric_pin_layer"
}

set half_width [expr {[microns [$layer getWidth]] / 2}]
set slots {}
set span_low [expr {($die_width - $fabric_pin_span) / 2}]
foreach x [track_positions $fabric_pin_layer x $span_low [expr {$span_low + $fabric_pin_span}]] {
  set free 1
  foreach span $taken {
    lassign $span x1 x2
    if {$x + $half_width + $fabric_pin_clearance > $x1 && $x - $half_width - $fabric_pin_clearance < $x2} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend slots $x
  }
}

set fabric_pins [group_pins $fabric_pin_groups]
foreach {pin x} [spread $fabric_pins $slots] {
  place_pin -pin_name $pin -layer $fabric_pin_layer -location [list $x [expr {$fabric_pin_depth / 2}]] \
    -pin_size [list [expr {2 * $half_width}] $fabric_pin_depth]
  puts $pin_log [format "%-18s south %s %9.3f" $pin $fabric_pin_layer $x]
}

# WEST EDGE
# Only the spine reaches the west edge: the slices close M1 to M6 over their outlines.
set spine_bottom [microns [$die yMax]]
set spine_top 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_bottom [expr {min($spine_bottom, [microns [$box yMin]])}]
  set spine_top [expr {max($spine_top, [microns [$box yMax]])}]
}
set layer [$tech findLayer $west_pin_layer]
set half_width [expr {[microns [$layer getWidth]] / 2}]
set slots [lreverse [track_positions $west_pin_layer y [expr {$spine_bottom + $west_pin_margin}] \
  [expr {$spine_top - $west_pin_margin}]]]
foreach {pin y} [spread [group_pins $west_pin_groups] $slots] {
  place_pin -pin_name $pin -layer $west_pin_layer -location [list [expr {$west_pin_depth / 2}] $y] \
    -pin_size [list $west_pin_depth [expr {2 * $half_width}]]
  puts $pin_log [format "%-18s west  %s %9.3f" $pin $west_pin_layer $y]
}
close $pin_log

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: ports without a pin: [lrange $unplaced 0 19]"
}

save_stage 2_floorplan
