# Scan twin of a flip-flop master as {twin output_inverted}, or nothing for a cell without one.
# ASAP7's scan flops have QN alone, so a flop with Q gets its twin and an inverter on the output.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
    return [list SDF${edge}x${drive}_ASAP7_75t_$flavour 0]
  }
  if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(\w+)$} $master_name -> edge flavour]} {
    return [list SDF${edge}x4_ASAP7_75t_$flavour 1]
  }
  return {}
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Tie cell that alone drives a net, or nothing
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Replaces every flip-flop that has a scan twin by the twin, under the same name and on the same nets,
# with SE on the scan enable port and SI left for the stitch. Clock gates whose test enable is tied low
# get the test mode port instead, so that shifting runs with every gate open. Flops without a twin are
# listed and left alone. Returns a dictionary of counts.
proc swap_scan_flops {} {
  global scan_enable_port scan_test_mode_port scan_output_inverter
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set test_mode [[$block findBTerm $scan_test_mode_port] getNet]
  set inverter [$db findMaster $scan_output_inverter]
  set counts {swapped 0 inverted 0 no_twin 0 gates 0}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|DHL|DLL)} [$master getName]]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      puts "scan swap: no scan twin for [$inst getName] ([$master getName])"
      dict incr counts no_twin
      continue
    }
    lassign $twin twin_name output_inverted
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output_pin [expr {$output_inverted ? "Q" : "QN"}]
    set output [[$inst findITerm $output_pin] getNet]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable
    if {$output_inverted} {
      set inverted_net [odb::dbNet_create $block "${name}_qn"]
      [$flop findITerm QN] connect $inverted_net
      set output_inverter [odb::dbInst_create $block $inverter "${name}_q_inverter"]
      [$output_inverter findITerm A] connect $inverted_net
      if {$output ne "NULL"} {
        [$output_inverter findITerm Y] connect $output
      }
      dict incr counts inverted
    } elseif {$output ne "NULL"} {
      [$flop findITerm QN] connect $output
    }
    dict incr counts swapped
  }

  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL" || [tie_driver $net] ne ""} {
      $test_enable disconnect
      $test_enable connect $test_mode
      dict incr counts gates
    }
  }

  # Ties left without a load
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }

  puts "scan swap: [dict get $counts swapped] flops on scan twins ([dict get $counts inverted] with an\
    output inverter), [dict get $counts no_twin] without a twin, [dict get $counts gates] clock gates\
    moved to $scan_test_mode_port"
  return $counts
}
