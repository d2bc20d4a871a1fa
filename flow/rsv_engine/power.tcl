source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source [file join [file dirname [info script]] load_engine.tcl]
set_thread_count $thread_count

load_engine_views slow
read_db $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die_width [microns [[$block getDieArea] xMax]]

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x 0 -halo_width_y 0

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE
# The M6 straps are counted from the spine's lowest row, so that the same number falls in the spine
# whatever the slices' height.
set spine_bottom [microns [[$block getDieArea] yMax]]
foreach row [$block getRows] {
  set spine_bottom [expr {min($spine_bottom, [microns [[$row getBBox] yMin]])}]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict with spine_strap_m5 {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with spine_strap_m6 {
  set offset [expr {fmod($spine_bottom + $offset, $pitch)}]
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# MESH
dict with strap_m7 {
  foreach offset $offsets {
    add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
dict with strap_m8 {
  add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with strap_m9 {
  add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Default via arrays above M6 stand closer than V6 and V7 allow (0.032 um cuts, 0.046 um apart) and
# than the merged layout takes on V8, so the cut pitches are set by hand.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SLICES
# The halo reaches halfway across each channel, which keeps the spine's M5 and M6 straps out of it.
set channel_halo [expr {$channel_width / 2}]
define_pdn_grid -name slices -macro -cells [list $slice_master] -voltage_domains CORE \
  -halo [list $channel_halo $slice_halo_y $channel_halo $slice_halo_y]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# BANDS
set bands [m7_bands $die_width]
set intruders 0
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
            incr intruders
          }
        }
      }
    }
  }
}
if {$intruders} {
  error "power grid: $intruders shapes on [join $band_layers /] inside the reserved bands"
}

save_stage 2_2_power
