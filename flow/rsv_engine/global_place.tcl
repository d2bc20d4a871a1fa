source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source $common_dir/scan_stitch.tcl
source [file join [file dirname [info script]] load_engine.tcl]
set_thread_count $thread_count

load_engine_views slow
read_db $build_dir/2_floorplan.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# PORT FLOPS
# Each fabric port meets one flop. It goes into the spine's lowest rows, as close above its pin as the
# sites allow, and stays there (FIRM), so that the port's M7 run across the south row ends at it. The
# west half is packed from the west edge and the east half from the east edge, so that crowded pins
# near an edge push their flops inward.
proc snap {x origin step direction} {
  set sites [expr {double($x - $origin) / $step}]
  set sites [expr {$direction > 0 ? ceil($sites) : floor($sites)}]
  expr {$origin + int($sites) * $step}
}

proc pack_port_flops {entries rows fixed cursors bounds direction} {
  set spine_bottom [[[lindex $rows 0] getBBox] yMin]
  foreach entry $entries {
    lassign $entry pin_x flop
    set width [[$flop getMaster] getWidth]
    set best {}
    foreach row $rows {
      set box [$row getBBox]
      set y [$box yMin]
      set step [[$row getSite] getWidth]
      set target [expr {$pin_x - $width / 2}]
      if {$direction > 0} {
        set x [snap [expr {max([dict get $cursors $y], $target)}] [$box xMin] $step 1]
        foreach span [dict get $fixed $y] {
          lassign $span x1 x2
          if {$x < $x2 && $x + $width > $x1} {
            set x [snap $x2 [$box xMin] $step 1]
          }
        }
        set fits [expr {$x + $width <= [dict get $bounds $y]}]
      } else {
        set x [snap [expr {min([dict get $cursors $y] - $width, $target)}] [$box xMin] $step -1]
        foreach span [lreverse [dict get $fixed $y]] {
          lassign $span x1 x2
          if {$x < $x2 && $x + $width > $x1} {
            set x [snap [expr {$x1 - $width}] [$box xMin] $step -1]
          }
        }
        set fits [expr {$x >= [dict get $bounds $y]}]
      }
      if {!$fits} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $pin_x) + $y - $spine_bottom}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $row]
      }
    }
    if {$best eq ""} {
      error "port flops: no room for [$flop getName] in the lowest [llength $rows] rows"
    }
    lassign $best cost x row
    set y [[$row getBBox] yMin]
    $flop setOrient [$row getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    dict set cursors $y [expr {$direction > 0 ? $x + $width : $x}]
  }
  return $cursors
}

set block [ord::get_db_block]
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lmap entry [lrange [lsort -integer -index 0 $rows] 0 [expr {$port_flop_rows - 1}]] {lindex $entry 1}]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set west_cursors {}
set east_cursors {}
foreach row $rows {
  set y [[$row getBBox] yMin]
  dict set west_cursors $y [[$row getBBox] xMin]
  dict set east_cursors $y [[$row getBBox] xMax]
  dict set fixed $y [lsort -integer -index 0 [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}]]
}

set middle [expr {[[$block getDieArea] xMax] / 2}]
set west {}
set east {}
dict for {name bterm} [fabric_ports] {
  set flop [port_flop $bterm]
  if {$flop ne ""} {
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {$pin_x < $middle} {
      lappend west [list $pin_x $flop]
    } else {
      lappend east [list $pin_x $flop]
    }
  }
}
set west_cursors [pack_port_flops [lsort -integer -index 0 $west] $rows $fixed $west_cursors \
  $east_cursors 1]
set east_cursors [pack_port_flops [lsort -integer -decreasing -index 0 $east] $rows $fixed $east_cursors \
  $west_cursors -1]
puts "port flops: [expr {[llength $west] + [llength $east]}] set above their pins"

# The core reset's pin feeds the first stage of two synchronisers, one for each clock. Both go next to
# the pin as the port flops do: the pin's 690 ps bound ends at them, and the rest of each synchroniser
# runs on its own clock.
set reset_pin [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set reset_x [expr {([$reset_pin xMin] + [$reset_pin xMax]) / 2}]
set reset_flops [lmap flop [port_registers [[$block findBTerm rst_n] getNet] INPUT] {list $reset_x $flop}]
if {$reset_x < $middle} {
  pack_port_flops $reset_flops $rows $fixed $west_cursors $east_cursors 1
} else {
  pack_port_flops $reset_flops $rows $fixed $east_cursors $west_cursors -1
}
puts "reset flops: [join [lmap entry $reset_flops {[lindex $entry 1] getName}] {, }] set above the rst_n pin"

# SEED PLACES
# Left to itself, the placer split the classifier and the broadcast unit round each other, and the
# broadcast unit's read trees crossed the whole spine. Fences can't hold them, because their logic cells
# carry no unit name and would be shut out. So the largest units' registers are spread over places of
# their own, every other cell starts at the mean of the seeded cells it meets, and the placer starts
# from there.
set spine_low [microns [[$block getDieArea] yMax]]
set spine_high 0
foreach row [$block getRows] {
  set spine_low [expr {min($spine_low, [microns [[$row getBBox] yMin]])}]
  set spine_high [expr {max($spine_high, [microns [[$row getBBox] yMax]])}]
}
set dbu [$block getDbUnitsPerMicron]
set height [expr {$spine_high - $spine_low}]
set free {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM" && ![[$inst getMaster] isBlock]} {
    lappend free $inst
  }
}
proc seed_spread {members x1 x2} {
  upvar spine_low spine_low height height dbu dbu seeded seeded
  set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
  set count [llength $members]
  set columns [expr {max(1, int(ceil(sqrt($count * ($x2 - $x1) / $height))))}]
  set lines [expr {max(1, int(ceil(double($count) / $columns)))}]
  set index 0
  foreach inst $members {
    set x [expr {$x1 + ($index % $columns + 0.5) * ($x2 - $x1) / $columns}]
    set y [expr {$spine_low + ($index / $columns + 0.5) * $height / $lines}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    dict set seeded $inst 1
    incr index
  }
  return $count
}

# Lanes. Write-stream lane k carries pixel k of each beat, bits 64k to 64k+63, and the return beats'
# fragments k and k+4 come in on the same lane's pins, so the broadcast unit's rows and the router's
# beat register are seeded under the pins of the lane of their bit. Their traffic then stays in its lane.
set seeded {}
set lane_members {{} {} {} {}}
foreach inst $free {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $lane_registers {
    if {[regexp $pattern $name -> bit]} {
      set lane [expr {($bit % 256) / 64}]
      lset lane_members $lane [concat [lindex $lane_members $lane] [list $inst]]
      break
    }
  }
}
for {set lane 0} {$lane < 4} {incr lane} {
  set x1 {}
  set x2 {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(wr_data|rdret_data)\[(\d+)\]$} [$bterm getName] -> port bit] ||
        ($bit % 256) / 64 != $lane} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set x1 [expr {$x1 eq "" ? $x : min($x1, $x)}]
    set x2 [expr {$x2 eq "" ? $x : max($x2, $x)}]
  }
  set count [seed_spread [lindex $lane_members $lane] $x1 $x2]
  puts [format "seed places: lane %d, %d cells over x %.1f to %.1f um" $lane $count $x1 $x2]
}

# Stretches for the rest of the largest units
foreach {unit span} $spine_stretches {
  lassign $span x1 x2
  set members [lmap inst $free {expr {[string match "$unit.*" [$inst getName]] &&
                                      ![dict exists $seeded $inst] ? $inst : [continue]}}]
  set count [seed_spread $members $x1 $x2]
  puts [format "seed places: %s, %d cells over x %.1f to %.1f um" $unit $count $x1 $x2]
}
set middle_x [expr {round(([[$block getDieArea] xMax]) / 2)}]
set middle_y [expr {round(($spine_low + $spine_high) / 2 * $dbu)}]
foreach pass {1 2} {
  foreach inst $free {
    if {[dict exists $seeded $inst]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set found 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && ([dict exists $seeded $neighbour] || [$neighbour isFixed] ||
                                    [$neighbour getPlacementStatus] eq "FIRM")} {
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr found
        }
      }
    }
    if {$found} {
      $inst setLocation [expr {$sum_x / $found}] [expr {$sum_y / $found}]
    } elseif {$pass == 2} {
      $inst setLocation $middle_x $middle_y
    }
    if {$found || $pass == 2} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $free {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set seeded $inst 1
    }
  }
}

# PLACEMENT FOR THE STITCH
# Wire length alone places the flops well enough to order the chains by location.
global_placement -skip_initial_place -density $place_density

# SCAN STITCH
stitch_scan_chains $build_dir/scan_chains.txt
global_connect

save_stage 3_1_global_place
