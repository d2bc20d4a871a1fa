proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc falling_edge {inst} {
  string match SDFL* [[$inst getMaster] getName]
}

proc output_net {inst name} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $output connect $net
  }
  return $net
}

proc new_cell {master_name name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Takes a net from its driver. A driver left with nothing to drive goes too, and so on back through the
# logic that fed only it: the ties behind a scan_out that the RTL holds low.
proc free_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      remove_if_unused [$iterm getInst]
    }
  }
}

proc remove_if_unused {inst} {
  set inputs {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$pin isOutputSignal]} {
      return
    }
    if {[$pin isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set pins [$net getITerms]
    if {![llength [$net getBTerms]] && [llength $pins] == 1 && [[lindex $pins 0] isOutputSignal]} {
      set driver [[lindex $pins 0] getInst]
      odb::dbNet_destroy $net
      remove_if_unused $driver
    }
  }
}

# Buffer tree from a net to a list of input pins. Pins are taken in the order given, which follows the
# chains, so that each buffer serves a compact group; a buffer sits at the middle of its group.
proc buffer_tree {source pins fanout master_name prefix} {
  set block [ord::get_db_block]
  set level 0
  while {[llength $pins] > $fanout} {
    set drivers {}
    for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
      set group [lrange $pins $first [expr {$first + $fanout - 1}]]
      set x 0
      set y 0
      foreach pin $group {
        lassign [inst_centre [$pin getInst]] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set name "${prefix}_${level}_[llength $drivers]"
      set buffer [new_cell $master_name $name [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $net
      foreach pin $group {
        $pin disconnect
        $pin connect $net
      }
      lappend drivers [$buffer findITerm A]
    }
    set pins $drivers
    incr level
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $source
  }
}

# Swaps the flop at one end of a chain with the nearest one inward that is no synchroniser stage
proc clear_chain_end {order end step sync_pattern} {
  set position $end
  while {[string match $sync_pattern [[lindex $order $position] getName]]} {
    incr position $step
    if {$position < 0 || $position >= [llength $order]} {
      error "scan stitch: a chain holds only synchroniser stages"
    }
  }
  set moved [lindex $order $position]
  lset order $position [lindex $order $end]
  lset order $end $moved
  return $order
}

# Port that clocks a flop, traced back through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} {
      break
    }
    set net [[$driver findITerm $input] getNet]
  }
  error "scan stitch: no clock port found for [$inst getName]"
}

# Scan flops by clock domain as {flops chain_count ...}. A level with several clocks names them with
# their chain counts in scan_domains, in the order of their chains; else all flops share
# scan_chain_count chains.
proc scan_domain_flops {} {
  global scan_chain_count
  if {![info exists ::scan_domains]} {
    return [list [scan_flops] $scan_chain_count]
  }
  set by_port {}
  foreach flop [scan_flops] {
    dict lappend by_port [clock_port $flop] $flop
  }
  set domains {}
  foreach {port count} $::scan_domains {
    if {![dict exists $by_port $port]} {
      error "scan stitch: no scan flop on $port"
    }
    lappend domains [dict get $by_port $port] $count
    dict unset by_port $port
  }
  if {[dict size $by_port]} {
    error "scan stitch: flops on [dict keys $by_port], which scan_domains does not name"
  }
  return $domains
}

# Chains are numbered from scan_first_chain (default 0), which is also the first scan port bit.
proc stitch_scan_chains {chain_file} {
  global scan_chain_max_flops scan_in_port scan_out_port scan_enable_port
  global scan_sync_pattern scan_enable_fanout scan_tree_buffer scan_end_buffer scan_end_inverter
  set block [ord::get_db_block]
  set first_chain [expr {[info exists ::scan_first_chain] ? $::scan_first_chain : 0}]

  # CHAIN ORDER
  # Strips of equal count, one a chain, cut across the edge that holds the scan ports (scan_port_edge,
  # south by default, or west). A chain runs away from that edge along one half of its strip and back
  # along the other, so both its ends lie near the ports. Falling-edge flops go first, so that each
  # flop holds one bit a shift cycle and no chain needs a lockup latch.
  set port_edge [expr {[info exists ::scan_port_edge] ? $::scan_port_edge : "south"}]
  if {[info exists ::scan_strip_edge]} {
    set port_edge $::scan_strip_edge
  }
  set along [expr {$port_edge eq "west" ? 2 : 1}]
  set across [expr {3 - $along}]
  set enable_pins {}
  set chains {}
  foreach {flops chain_count} [scan_domain_flops] {
    set total [llength $flops]
    set per_chain [expr {($total + $chain_count - 1) / $chain_count}]
    if {$per_chain > $scan_chain_max_flops} {
      error "scan stitch: $total flops need more than $scan_chain_max_flops a chain in $chain_count chains"
    }
    set ordered [lsort -integer -index $along [lmap flop $flops {list $flop {*}[inst_centre $flop]}]]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set strip [lrange $ordered [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
      set half [expr {[llength $strip] / 2}]
      set outward [lsort -integer -index $across [lrange $strip 0 [expr {$half - 1}]]]
      set back [lsort -integer -decreasing -index $across [lrange $strip $half end]]
      set rising {}
      set falling {}
      foreach entry [concat $outward $back] {
        set flop [lindex $entry 0]
        if {[falling_edge $flop]} {
          lappend falling $flop
        } else {
          lappend rising $flop
        }
      }
      set order [concat $falling $rising]
      set order [clear_chain_end $order 0 1 $scan_sync_pattern]
      set order [clear_chain_end $order [expr {[llength $order] - 1}] -1 $scan_sync_pattern]
      lappend chains $order
    }
  }

  # STITCH
  # ASAP7's scan flops have QN alone, so each stage inverts: flop k holds the bit that entered at scan_in
  # inverted k times, as the table says. The end drives scan_out through an inverter when the chain's
  # length is odd, so that no chain inverts as a whole.
  set table [open $chain_file w]
  puts $table "chain\tposition\tinstance\tinverted_from_scan_in"
  set chain $first_chain
  foreach order $chains {
    set previous [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set position 0
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      lappend enable_pins [$flop findITerm SE]
      set name [string map {\\ {}} [$flop getName]]
      puts $table "$chain\t$position\t$name\t[expr {$position % 2}]"
      set previous [output_net $flop "scan_chain_${chain}_$position"]
      incr position
    }

    set scan_out [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
    free_net $scan_out
    set end_master [expr {[llength $order] % 2 ? $scan_end_inverter : $scan_end_buffer}]
    set end_driver [new_cell $end_master "scan_out_driver_$chain" [inst_centre [lindex $order end]]]
    [$end_driver findITerm A] connect $previous
    [$end_driver findITerm Y] connect $scan_out
    puts "scan stitch: chain $chain, [llength $order] flops, from [[lindex $order 0] getName]\
      to [[lindex $order end] getName]"
    incr chain
  }
  close $table

  # SCAN ENABLE TREE
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  buffer_tree $scan_enable $enable_pins $scan_enable_fanout $scan_tree_buffer scan_enable_buffer
  return $chains
}

# Net that a buffer or nothing else now drives: the net goes, and the buffer with it
proc drop_dead_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_iterm $net]
  odb::dbNet_destroy $net
  if {$driver ne "" && [repeater_kind [$driver getInst]] eq "buffer"} {
    set input [[input_iterm [$driver getInst]] getNet]
    odb::dbInst_destroy [$driver getInst]
    drop_dead_net $input
  }
}

# REORDER BY CLOCK LEAF
# Once the tree stands, each chain is put in order of its flops' clock leaves, latest leaf first, and by
# location within a leaf. Neighbours then share a leaf, where the common path covers all but the last
# wire, or the next flop is clocked earlier than the one before it, so shift hold needs no buffers.
# Chains keep their flops, both ends and count of inversions. Needs propagated clocks and parasitics.
proc reorder_scan_chains_by_clock {chain_file new_chain_file} {
  global scan_sync_pattern scan_out_port
  set block [ord::get_db_block]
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

  set table [open $new_chain_file w]
  puts $table "chain\tposition\tinstance\tinverted_from_scan_in"
  dict for {chain flops} $chains {
    # The last flop stays last: repair may have shared the buffers between its output and the scan-out
    # port with its functional loads, so the path to the port is left as it is.
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set tail [lindex $flops end]
    set flops [lrange $flops 0 end-1]

    # leaves, latest first
    set leaves {}
    set arrival {}
    set falling {}
    foreach flop $flops {
      if {[falling_edge $flop]} {
        lappend falling $flop
        continue
      }
      set clock_pin [$flop findITerm CLK]
      set leaf [[$clock_pin getNet] getName]
      dict lappend leaves $leaf $flop
      set time [late_arrival $clock_pin]
      if {![dict exists $arrival $leaf] || $time > [dict get $arrival $leaf]} {
        dict set arrival $leaf $time
      }
    }
    set order [lsort -real -decreasing -index 1 [lmap leaf [dict keys $leaves] {list $leaf [dict get $arrival $leaf]}]]
    set rising {}
    foreach entry $order {
      set members [lmap flop [dict get $leaves [lindex $entry 0]] {list $flop {*}[inst_centre $flop]}]
      foreach member [lsort -integer -index 2 [lsort -integer -index 1 $members]] {
        lappend rising [lindex $member 0]
      }
    }
    set order [concat $falling $rising]
    set order [clear_chain_end $order 0 1 $scan_sync_pattern]
    lappend order $tail

    # rewire
    set old_nets {}
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      set old [$scan_input getNet]
      $scan_input disconnect
      if {$old ne $head} {
        dict set old_nets [$old getName] $old
      }
    }
    set previous $head
    set position 0
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set name [string map {\\ {}} [$flop getName]]
      puts $table "$chain\t$position\t$name\t[expr {$position % 2}]"
      set previous [output_net $flop "scan_chain_${chain}_$position"]
      incr position
    }
    dict for {name net} $old_nets {
      if {[$block findNet $name] ne "NULL"} {
        drop_dead_net $net
      }
    }
  }
  close $table
}
