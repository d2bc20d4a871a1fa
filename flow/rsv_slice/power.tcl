source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
set_thread_count $thread_count

load_libraries slow
read_db $build_dir/2_2_macros.odb

# TAPS
# The halo cuts the rows round each macro; what is left beside a macro stays wide enough for taps.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps down to them, and M6 straps that are the slice's supply pins. M6 is
# spaced wider than M5 to leave room for the east-west buses between the bank columns and the array.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict with core_strap_m5 {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with core_strap_m6 {
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' supply pins are M4 stripes across their width: M5 straps over each SRAM cross them all.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 $sram_grid_halo]
dict with sram_strap_m5 {
  add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# SRAM VIA PADS
# The SRAMs' M4 supply pins are 0.096 um tall, four times M4's width, and the grid builder gives each
# via onto them an M4 pad of that height, which breaks the rule that no M4 shape be an even multiple of
# its width tall (M4.W.3, 1,395 markers in the engine's sign-off run engine-whole-1). Each such via is
# replaced by one with the same cuts and M5 pad, and an M4 pad of M4's width round the cuts.
proc narrow_m4_pads {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m4 [$tech findLayer M4]
  set width [$m4 getWidth]
  set replaced 0
  foreach via [$block getVias] {
    set m4_boxes [lmap box [$via getBoxes] {expr {[[$box getTechLayer] getName] eq "M4" ? $box : [continue]}}]
    if {[llength $m4_boxes] != 1} {
      continue
    }
    set pad [lindex $m4_boxes 0]
    set height [expr {[$pad yMax] - [$pad yMin]}]
    if {$height <= $width || ($height / $width) % 2 || $height % $width} {
      continue
    }
    set narrow [odb::dbVia_create $block "[$via getName]_m4w"]
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq $m4} {
        odb::dbBox_create $narrow $layer [$box xMin] [expr {-$width / 2}] [$box xMax] [expr {$width / 2}]
      } else {
        odb::dbBox_create $narrow $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia] || [$sbox getBlockVia] ne $via} {
            continue
          }
          lassign [$sbox getViaXY] x y
          set shape [$sbox getWireShapeType]
          odb::dbSBox_destroy $sbox
          odb::dbSBox_create $swire $narrow $x $y $shape
          incr replaced
        }
      }
    }
  }
  puts "sram via pads: $replaced vias given an M4 pad of M4's width"
  return $replaced
}
narrow_m4_pads

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_floorplan
