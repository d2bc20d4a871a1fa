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
pack_port_flops [lsort -integer -decreasing -index 0 $east] $rows $fixed $east_cursors $west_cursors -1
puts "port flops: [expr {[llength $west] + [llength $east]}] set above their pins"

# PLACEMENT FOR THE STITCH
# Wire length alone places the flops well enough to order the chains by location.
global_placement -density $place_density

# SCAN STITCH
stitch_scan_chains $build_dir/scan_chains.txt
global_connect

save_stage 3_1_global_place
