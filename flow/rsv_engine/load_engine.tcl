# Cell views of the named corners, then the slice's abstract and its timing view of each corner
proc load_engine_views {corner_names} {
  global slice_lef slice_build_dir slice_master
  load_libraries $corner_names
  read_lef $slice_lef
  foreach corner $corner_names {
    set liberty $slice_build_dir/${slice_master}_$corner.lib
    set corner_option [expr {[llength $corner_names] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$corner_option $liberty
  }
}

proc slice_instances {} {
  global slice_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      dict set found [$inst getName] $inst
    }
  }
  lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}
}

proc microns {dbu_value} {
  expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Stretches of the x axis covered by the M7 bands, clipped to the die
proc m7_bands {die_width} {
  global band_width band_pitch
  set bands {}
  for {set x 0.0} {$x < $die_width} {set x [expr {$x + $band_pitch}]} {
    lappend bands [list $x [expr {min($x + $band_width, $die_width)}]]
  }
  return $bands
}
