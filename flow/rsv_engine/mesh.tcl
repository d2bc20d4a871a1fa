# UPPER MESH
# M8 and M9 straps between those of the floorplan's grid, added on the placed and clock-treed layout at
# the start of global routing. Signals route no higher than M7, so the straps change neither the global
# nor the detailed routes. They come after placement because the global placer's routing estimate reads
# the supply shapes: with denser M8 and M9 in the floorplan's grid the placement parted from this one
# (in a trial of this session, from the placer's 180th iteration on), and two such layouts missed setup
# by 64 and 68 ps.
#
# Sign-off's drop analysis of engine-whole-1 read 3.35% on VDD and 3.42% on VSS against 2.0%; the drop
# runs along the slices' M6 pins to the M7 straps, along M7 to the nearest M8 strap and along M8 to the
# nearest M9 strap, whose pins are the feed. The floorplan's grid has one M8 and one M9 strap of each net
# every 24 um. Here each M8 gets a second strap of each net 6 um from its first (one every 12 um), and M9
# two more (one every 8 um): each pair's first strap is VSS at the offset, the second VDD at offset plus
# width plus spacing, as in the floorplan's grid. The M9 straps become supply pins like the first ones.
#
# Offsets keep every new strap at least 2.4 um from any other: the grid generator drops a strap that
# stands 2.0 um or less from another supply shape (seen in a trial on the routed engine of this session).
set upper_mesh_m8 {width 2.0 spacing 4.0 pitch 24.0 offsets {17.5}}
set upper_mesh_m9 {width 1.6 spacing 10.4 pitch 24.0 offsets {12.0 20.0}}

# Adds the straps, joins them to M7 and to each other, and stops if a net has a loose shape, if a strap
# is missing, or if a via lands in an M7 band.
proc add_upper_mesh {} {
  global upper_mesh_m8 upper_mesh_m9 cut_pitch_m7_m8 cut_pitch_m8_m9 band_layers
  set block [ord::get_db_block]
  set before [upper_mesh_counts]

  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name upper -voltage_domains CORE -pins M9
  foreach {layer settings} [list M8 $upper_mesh_m8 M9 $upper_mesh_m9] {
    dict with settings {
      foreach offset $offsets {
        add_pdn_stripe -grid upper -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
      }
    }
  }
  add_pdn_connect -grid upper -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
  add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
  pdngen

  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  set after [upper_mesh_counts]
  # Each offset gives every net one strap a pitch; a strap that would start at the core's edge may
  # be left out, so at least pitches - 1 are asked for.
  set core [$block getCoreArea]
  foreach {layer settings} [list M8 $upper_mesh_m8 M9 $upper_mesh_m9] {
    set span [expr {$layer eq "M8" ? [$core dy] : [$core dx]}]
    set pitches [expr {int(floor(double($span) / [$block getDbUnitsPerMicron] / [dict get $settings pitch]))}]
    set wanted [expr {[llength [dict get $settings offsets]] * ($pitches - 1)}]
    foreach net {VDD VSS} {
      set added [expr {[dict get $after "$net $layer"] - [dict get $before "$net $layer"]}]
      puts "upper mesh: $net $layer $added straps added, at least $wanted wanted"
      if {$added < $wanted} {
        error "upper mesh: $net got $added new $layer straps, at least $wanted wanted"
      }
    }
  }
  set intruders [supply_band_intruders]
  puts "upper mesh: $intruders supply shapes on [join $band_layers /] inside the reserved bands"
  if {$intruders} {
    error "upper mesh: $intruders supply shapes on [join $band_layers /] inside the reserved bands"
  }
}

# Straps of each supply net on each layer, as "NET LAYER" -> count
proc upper_mesh_counts {} {
  set counts {}
  foreach net {VDD VSS} {
    foreach layer {M8 M9} {
      dict set counts "$net $layer" 0
    }
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          dict incr counts "$net [[$sbox getTechLayer] getName]"
        }
      }
    }
  }
  return $counts
}

# Supply shapes, via cuts included, on the band layers and inside a band
proc supply_band_intruders {} {
  global band_layers
  set block [ord::get_db_block]
  set bands [m7_bands [microns [[$block getDieArea] xMax]]]
  set count 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set shapes [lmap box [$sbox getViaBoxes] {list [[$box getTechLayer] getName] $box}]
        } else {
          set shapes [list [list [[$sbox getTechLayer] getName] $sbox]]
        }
        foreach shape $shapes {
          lassign $shape layer box
          if {$layer ni $band_layers} {
            continue
          }
          foreach band $bands {
            lassign $band x1 x2
            if {[microns [$box xMax]] > $x1 && [microns [$box xMin]] < $x2} {
              incr count
            }
          }
        }
      }
    }
  }
  return $count
}
