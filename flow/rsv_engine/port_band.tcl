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

# SCAN CHAIN HEADS
# A chain's first flop takes its scan input from a port, so sign-off counts it among the port registers
# and holds its clock within 5% of the period of the mean. Ordered by leaf, latest first, a chain starts
# on its latest leaf, which since the clock gates of release 1.2 often stands behind a gate: two heads
# read 37.6 ps from the mean in sign-off (run eco-whole-5). Each chain therefore starts on the rising-edge
# flop, other than its last and any synchroniser stage, whose clock lies nearest its clock's mean arrival
# at every corner in CORNER_NAMES; the others keep their order behind it. The chain keeps its flops, its
# ends' nets and its count of inversions. Rewrites CHAIN_FILE and returns the worst head's distance from
# the mean.
proc centre_scan_heads {chain_file corner_names} {
  global scan_sync_pattern
  set by_name {}
  foreach flop [scan_flops] {
    dict set by_name [string map {\\ {}} [$flop getName]] $flop
  }
  set chains {}
  set source [open $chain_file]
  gets $source
  while {[gets $source line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend chains $chain [dict get $by_name $name]
  }
  close $source

  set table [open $chain_file w]
  puts $table "chain\tposition\tinstance\tinverted_from_scan_in"
  set moved 0
  set worst 0.0
  set means {}
  dict for {chain flops} $chains {
    set clock [clock_port [lindex $flops 0]]
    if {![dict exists $means $clock]} {
      foreach corner $corner_names {
        dict set means $clock $corner [mean_clock_arrival $clock $corner]
      }
    }
    set best -1
    set best_distance 0.0
    for {set position 0} {$position < [llength $flops] - 1} {incr position} {
      set flop [lindex $flops $position]
      if {[falling_edge $flop] || [string match $scan_sync_pattern [$flop getName]]} {
        continue
      }
      set distance 0.0
      dict for {corner mean} [dict get $means $clock] {
        set distance [expr {max($distance, abs([clock_offset [$flop findITerm CLK] $corner $mean]))}]
      }
      if {$best < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "scan heads: chain $chain has no rising-edge flop to start on"
    }
    if {[falling_edge [lindex $flops 0]]} {
      error "scan heads: chain $chain starts on falling-edge flops, which must stay first"
    }
    set worst [expr {max($worst, $best_distance)}]
    if {$best > 0} {
      set head [[[lindex $flops 0] findITerm SI] getNet]
      set order [concat [list [lindex $flops $best]] [lreplace $flops $best $best]]
      foreach flop $order {
        [$flop findITerm SI] disconnect
      }
      set previous $head
      foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
      }
      set flops $order
      incr moved
    }
    set position 0
    foreach flop $flops {
      puts $table "$chain\t$position\t[string map {\\ {}} [$flop getName]]\t[expr {$position % 2}]"
      incr position
    }
  }
  close $table
  puts [format "scan heads: %d of %d chains start on a new flop; the worst head lies %.1f ps from the mean" \
    $moved [dict size $chains] $worst]
  return $worst
}
