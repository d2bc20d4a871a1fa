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

# Cells that a port's net meets first, past the buffers and inverters that placement put on the way
proc port_registers {net direction} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set wanted [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$wanted} {
        continue
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set next [expr {$direction eq "INPUT" ? "Y" : "A"}]
        lappend nets [[$inst findITerm $next] getNet]
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

# Fabric ports by name, clock and reset left out
proc fabric_ports {} {
  global fabric_pin_groups
  set ports {}
  foreach {group specs} $fabric_pin_groups {
    foreach spec $specs {
      regexp {^\w+} $spec port
      foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name ni {clk rst_n} && [regexp "^$port\(\\\[\\d+\\\]\)?\$" $name]} {
          dict set ports $name $bterm
        }
      }
    }
  }
  return $ports
}

# The one flop that a port meets, or nothing
proc port_flop {bterm} {
  set ends [port_registers [$bterm getNet] [$bterm getIoType]]
  if {[llength $ends] == 1 && [[lindex $ends 0] findITerm CLK] ne "NULL"} {
    return [lindex $ends 0]
  }
  return {}
}
