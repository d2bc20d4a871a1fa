# Constraints once the clock tree stands. The port budgets then count from the registers' mean clock
# arrival, which the SDC finds with ::clock_tree_built set: read them after the tree's parasitics. The
# mode ports named in FREE lose their case analysis, so that repair sees every mode's paths at once: with
# scan enable and test mode free, the shift paths get hold repair too.
proc read_constraints_behind_tree {{free {}}} {
  global func_sdc
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  if {[llength $free]} {
    unset_case_analysis [get_ports $free]
  }
}

# Clock pins of the macros, taken off their nets before the tree is built: a flat list of iterm and net.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![get_property [sta::db_to_sta_pin $iterm] is_clock]} {
        continue
      }
      $iterm disconnect
      lappend detached $iterm $net
    }
  }
  return $detached
}

proc repeater_kind {inst} {
  set cell [sta::db_to_sta_inst $inst]
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  return ""
}

# Nets of a tree that drive its sinks in the polarity of its root, as a list of driving iterms. The walk
# follows buffers and inverters only, so that no leaf lies behind a clock gate.
proc tree_leaf_drivers {root} {
  set leaves {}
  set front [list $root 0]
  while {[llength $front]} {
    set next {}
    foreach {net inverted} $front {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        if {$kind eq ""} {
          incr sinks
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]
          }
        }
      }
      if {$sinks && !$inverted && $net ne $root} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend leaves $iterm
          }
        }
      }
    }
    set front $next
  }
  return $leaves
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "no connected input on [$inst getName]"
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc late_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# Hangs each detached macro clock pin on the register tree of its old net, at least LEAD time units ahead
# of the registers round it. A twin of the leaf driver nearest the pin stands at the pin, on that driver's
# input, and drives the pin alone; while the pin's clock comes later than LEAD before the leaf's, the twin
# takes its input one buffer further up the tree. The tree's nets so carry one stub more each, and the
# long wire to the pin hangs on the twin. Returns the new cells.
proc hang_macro_clocks {detached prefix lead} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hung {}
  foreach {iterm net} $detached {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best 0
    foreach leaf [tree_leaf_drivers $net] {
      lassign [$leaf getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {[$leaf getInst] ni [lmap entry $hung {lindex $entry 0}]
          && ($nearest eq "" || $distance < $best)} {
        set nearest $leaf
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "no tree under [$net getName] for [[$iterm getInst] getName]"
    }
    set leaf_inst [$nearest getInst]
    set leaf_input [input_iterm $leaf_inst]
    set name "${prefix}_[llength $hung]"
    set twin [odb::dbInst_create $block [$leaf_inst getMaster] $name]
    $twin setLocation $pin_x $pin_y
    $twin setPlacementStatus PLACED
    [$twin findITerm [[$leaf_input getMTerm] getName]] connect [$leaf_input getNet]
    set macro_net [odb::dbNet_create $block "${prefix}_net_[llength $hung]"]
    $macro_net setSigType CLOCK
    [$twin findITerm [[$nearest getMTerm] getName]] connect $macro_net
    $iterm connect $macro_net
    lappend hung [list $twin $iterm $nearest $net [expr {double($best) / $dbu}]]
  }

  set moved 1
  while {$moved} {
    estimate_parasitics -placement
    set moved 0
    foreach entry $hung {
      lassign $entry twin iterm leaf root
      set twin_input [input_iterm $twin]
      set feed [$twin_input getNet]
      set driver [driver_iterm $feed]
      if {[late_arrival $iterm] <= [late_arrival $leaf] - $lead || $feed eq $root
          || $driver eq "" || [repeater_kind [$driver getInst]] ne "buffer"} {
        continue
      }
      $twin_input disconnect
      $twin_input connect [[input_iterm [$driver getInst]] getNet]
      set moved 1
    }
  }

  foreach entry $hung {
    lassign $entry twin iterm leaf root distance
    puts [format "macro clock: %s from %s beside %s (%.1f um from the pin), %.1f before its registers" \
      [[$iterm getInst] getName] [[[input_iterm $twin] getNet] getName] [[$leaf getInst] getName] \
      $distance [expr {[late_arrival $leaf] - [late_arrival $iterm]}]]
  }
  return [lmap entry $hung {lindex $entry 0}]
}

# Clock figures of a stage for each named corner: latency and skew at the register clock pins, how far the
# registers on port paths lie from the mean arrival, the worst clock-pin slew and the cells of the clock
# network. Memories and hardened blocks count as no registers. Writes PREFIX_clock.txt.
proc report_clock_tree {prefix clock_name corner_names} {
  set time_unit [sta::unit_scale_abbreviation time]
  set report [open ${prefix}_clock.txt w]

  set clock_pins {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {![get_property $inst is_memory] && ![get_property $inst is_macro]} {
      lappend clock_pins $pin
    }
  }
  set port_pins {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_pins [$path_end pin]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_pins [$path_end startpoint]
  }
  set port_cells {}
  foreach pin $port_pins {
    if {![get_property $pin is_port]} {
      dict set port_cells [get_full_name [$pin instance]] 1
    }
  }

  foreach corner $corner_names {
    with_output_to_variable text {
      report_clock_latency -clock $clock_name -corner $corner
      report_clock_skew -clock $clock_name -corner $corner
      report_clock_skew -hold -clock $clock_name -corner $corner
    }
    puts $report "== $corner\n$text"

    set arrivals {}
    foreach pin $clock_pins {
      with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
      }
      if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        dict set arrivals [get_full_name [$pin instance]] [expr {($early + $late) / 2}]
      }
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_worst 0.0
    set port_count 0
    dict for {cell arrival} $arrivals {
      if {[dict exists $port_cells $cell]} {
        incr port_count
        set port_worst [expr {max($port_worst, abs($arrival - $mean))}]
      }
    }
    set first [tcl::mathfunc::min {*}$values]
    set last [tcl::mathfunc::max {*}$values]
    puts $report [format "%s: %d registers, clock arrival %.1f to %.1f, mean %.1f %ss" \
      $corner [llength $values] $first $last $mean $time_unit]
    puts $report [format "%s: %d registers on port paths, at most %.1f %ss from the mean" \
      $corner $port_count $port_worst $time_unit]
    puts [format "clock %s: arrival %.1f to %.1f, mean %.1f, port registers within %.1f %ss" \
      $corner $first $last $mean $port_worst $time_unit]
  }

  set worst_slew 0.0
  set worst_pin ""
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "worst register clock-pin slew, any corner: %.1f %ss at %s" $worst_slew $time_unit $worst_pin]
  puts [format "clock: worst register clock-pin slew %.1f %ss" $worst_slew $time_unit]

  set tree_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[repeater_kind $inst] eq ""} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
          && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
        dict incr tree_cells [[$inst getMaster] getName]
      }
    }
  }
  puts $report "clock network repeaters: [tcl::mathop::+ 0 {*}[dict values $tree_cells]]"
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $tree_cells] {
    puts $report [format "  %-28s %5d" $master $count]
  }
  close $report
}
