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

# Clock tree delay inside the slice, {earliest latest}, from the clock tree paths of its Liberty view at
# CORNER for a clock slew of SLEW at its pin
proc slice_tree_delay {corner slew} {
  global slice_build_dir slice_master
  set channel [open $slice_build_dir/${slice_master}_$corner.lib]
  set text [read $channel]
  close $channel
  set delays {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}]
    if {![regexp $pattern $text -> template values]} {
      error "$slice_master $corner: no ${kind}_clock_tree_path"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"}]
    regexp $pattern $text -> index
    set slews [split $index ,]
    set values [split $values ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      set high [lindex $slews $i]
      if {$slew <= $high} {
        set low [lindex $slews [expr {$i - 1}]]
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set delay [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
        break
      }
    }
    lappend delays $delay
  }
  return $delays
}

# Early and late clock arrival at a pin in one scene, or nothing
proc clock_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Mean clock arrival at the spine's registers of clk in one scene
proc spine_clock_mean {corner} {
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set arrival [clock_arrival $pin $corner]
    if {[llength $arrival]} {
      lappend arrivals [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Where a slice's registers stand in one scene: {pin_arrival inside_early inside_late registers offset},
# the offset counted from the spine's MEAN
proc slice_clock_offset {inst corner mean} {
  set pin [get_pins [$inst getName]/clk]
  lassign [clock_arrival $pin $corner] early late
  lassign [slice_tree_delay $corner [get_property $pin slew_max]] inside_early inside_late
  set registers [expr {($early + $late + $inside_early + $inside_late) / 2}]
  list [expr {($early + $late) / 2}] $inside_early $inside_late $registers [expr {$registers - $mean}]
}

# The slices' registers against the spine's: for each corner and slice, the clock at its pin, the tree
# delay inside it from its view, and where its registers then stand against the mean arrival at the
# spine's registers of clk. Writes PREFIX_slice_clock.txt.
proc report_slice_clocks {prefix corner_names} {
  set report [open ${prefix}_slice_clock.txt w]
  foreach corner $corner_names {
    set mean [spine_clock_mean $corner]
    puts $report [format "%s: spine registers of clk, mean arrival %.1f" $corner $mean]
    foreach inst [slice_instances] {
      lassign [slice_clock_offset $inst $corner $mean] pin inside_early inside_late registers offset
      set line [format "%s %s: pin %.1f, inside %.1f to %.1f, registers at %.1f, %+.1f from the spine's mean" \
        $corner [$inst getName] $pin $inside_early $inside_late $registers $offset]
      puts $report $line
      puts "slice clock: $line"
    }
  }
  close $report
}

# Setup at the slow corner and hold at the fast one in each mode, under that mode's own constraints as
# sign-off reads them. Writes PREFIX_modes.txt. The session keeps the last mode's constraints, so this
# comes after the stage's database is saved.
proc report_mode_timing {prefix} {
  global flow_root design_name
  set time_unit [sta::unit_scale_abbreviation time]
  set report [open ${prefix}_modes.txt w]
  foreach mode {func shift} {
    set ::clock_tree_built 1
    read_sdc $flow_root/constraints/$design_name.$mode.sdc
    set_propagated_clock [all_clocks]
    foreach {corner check kind} {slow max setup fast min hold} {
      set line [format "%-5s %-4s %-5s worst %8.1f  total %10.1f  (%ss)" $mode $corner $kind \
        [worst_slack -$check -corner $corner] [total_negative_slack -$check -corner $corner] $time_unit]
      puts $report $line
      puts "timing: $line"
    }
  }
  close $report
}

# Signal guides or wires (KIND guides or wires) on the band layers inside the M7 bands. A guide counts
# only when it lies wholly inside a band, since gcells straddle the bands' edges; a wire or via counts
# when it reaches into one at all.
proc band_intruders {kind} {
  global band_layers
  set block [ord::get_db_block]
  set bands [m7_bands [microns [[$block getDieArea] xMax]]]
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set shapes {}
    if {$kind eq "guides"} {
      foreach guide [$net getGuides] {
        lappend shapes [list [[$guide getLayer] getName] [$guide getBox]]
      }
    } else {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [[$shape getVia] getTechVia]
          }
          set layer [expr {"M7" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] ? "V6" : ""}]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ne ""} {
          lappend shapes [list $layer [$shape getBox]]
        }
      }
    }
    foreach entry $shapes {
      lassign $entry layer box
      if {$layer ni $band_layers} {
        continue
      }
      set x1 [microns [$box xMin]]
      set x2 [microns [$box xMax]]
      foreach band $bands {
        lassign $band low high
        if {$kind eq "guides" ? ($x1 >= $low && $x2 <= $high) : ($x2 > $low && $x1 < $high)} {
          incr count
        }
      }
    }
  }
  return $count
}
