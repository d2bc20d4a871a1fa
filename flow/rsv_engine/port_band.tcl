# Registers on port paths against the mean clock arrival of clk

# Clock pins of clk's registers that a port's path ends or starts at, found by walking the netlist from
# the ports through logic to the first registers. Slices are no registers to the band. The clock inputs
# and the mode ports are left out, since scan enable and test mode are constant in each mode that
# sign-off times; the walk knows no case analysis, so the heads and tails of the scan chains count too.
proc port_register_clock_pins {} {
  global mode_ports clock_names
  set block [ord::get_db_block]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in [concat $mode_ports $clock_names]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }

  set registers {}
  set seen {}
  while {[llength $forward]} {
    set forward [lassign $forward net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set cell [sta::db_to_sta_inst $inst]
      if {[get_property $cell is_sequential]} {
        dict set registers [get_full_name $cell] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }

  set seen {}
  while {[llength $backward]} {
    set backward [lassign $backward net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [sta::db_to_sta_inst $inst]
    if {[get_property $cell is_sequential]} {
      dict set registers [get_full_name $cell] 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend backward [$input getNet]
      }
    }
  }

  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[dict exists $registers [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Offset of each pin's clock (midway between early and late) from the SDC helper's mean arrival at
# CORNER, as a dict of pin name and offset
proc port_band_offsets {pins corner} {
  set mean [mean_clock_arrival clk $corner]
  if {$mean <= 0} {
    error "port band: clk has no propagated arrival at $corner"
  }
  set offsets {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $corner]
    if {![llength $arrival]} {
      error "port band: no clock arrival at [get_full_name $pin] at $corner"
    }
    dict set offsets [get_full_name $pin] [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2 - $mean}]
  }
  return $offsets
}

# Earliest and latest port register at each corner, and the count beyond the flow's limit. Writes
# PREFIX_port_band.txt and returns the largest distance from the mean.
proc report_port_band {prefix corner_names} {
  global port_band_limit
  set pins [port_register_clock_pins]
  set report [open ${prefix}_port_band.txt w]
  set worst 0.0
  foreach corner $corner_names {
    set offsets [port_band_offsets $pins $corner]
    set sorted [lsort -real -stride 2 -index 1 $offsets]
    set over 0
    dict for {name offset} $offsets {
      if {abs($offset) > $port_band_limit} {
        incr over
      }
      set worst [expr {max($worst, abs($offset))}]
    }
    puts $report [format "%s: %d port registers, mean %.1f, earliest %+.1f (%s), latest %+.1f (%s), %d beyond %.1f" \
      $corner [dict size $offsets] [mean_clock_arrival clk $corner] [lindex $sorted 1] [lindex $sorted 0] \
      [lindex $sorted end] [lindex $sorted end-1] $over $port_band_limit]
    foreach {name offset} [lrange $sorted 0 19] {
      puts $report [format "  %+7.1f  %s" $offset $name]
    }
    puts [format "port band %s: earliest %+.1f, latest %+.1f, %d of %d beyond %.1f" $corner [lindex $sorted 1] \
      [lindex $sorted end] $over [dict size $offsets] $port_band_limit]
  }
  close $report
  return $worst
}

# Buffer for a leaf of N clock pins
proc port_leaf_master {count} {
  global port_leaf_masters
  foreach {most master} $port_leaf_masters {
    if {$count <= $most} {
      return $master
    }
  }
  return [lindex $port_leaf_masters end]
}

# Offset of an iterm's clock from MEAN at CORNER
proc clock_offset {iterm corner mean} {
  set arrival [clock_arrival [sta::db_to_sta_pin $iterm] $corner]
  if {![llength $arrival]} {
    error "port band: no clock arrival at [[$iterm getInst] getName] at $corner"
  }
  expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2 - $mean}
}
