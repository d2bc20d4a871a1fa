source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source $common_dir/clock_tree.tcl
source $common_dir/parasitics.tcl
source $common_dir/timing_report.tcl
source [file join [file dirname [info script]] load_engine.tcl]
source [file join [file dirname [info script]] port_band.tcl]
set_thread_count $thread_count

load_engine_views $corners_placement
load_stage $build_dir/5_2_route.odb

# The router's own settings for repair, which live with the tools
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_extracted_parasitics $extraction_rules $build_dir/5_3_eco_before.spef $corners_placement
read_constraints_behind_tree $mode_ports
report_stage_timing $build_dir/reports/5_3_eco_before $route_setup_target

# Master and place of every instance, to find what the repair touched
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Names of the nets on each instance's pins, so that the nets of a cell the repair takes out are found
proc cell_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
    dict set nets [$inst getName] $names
  }
  return $nets
}

# RESET INPUTS
# rst_n enters on the south edge and crosses about 120 um of M7 over a slice to the first stages of its
# synchronisers on the spine. Repair left a second buffer behind the port buffer there; in the sign-off
# timing of engine-route-1 that path missed its 690 ps bound by 0.3 ps, 19 ps of it in the second buffer.
# Where a port's buffer feeds one more buffer alone, that buffer goes and the port buffer drives its
# loads. Returns the name of the buffer taken out, or nothing.
proc drop_second_port_buffer {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "eco: no port $port_name"
  }
  set sinks [[$bterm getNet] getITerms]
  if {[llength $sinks] != 1 || [repeater_kind [[lindex $sinks 0] getInst]] ne "buffer"} {
    puts "eco: $port_name has no port buffer of its own, left as it is"
    return ""
  }
  set port_buffer [[lindex $sinks 0] getInst]
  set loads {}
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
  }
  if {[llength $loads] != 1 || [repeater_kind [[lindex $loads 0] getInst]] ne "buffer"} {
    puts "eco: $port_name's port buffer [$port_buffer getName] feeds no lone buffer, left as it is"
    return ""
  }
  set second [[[lindex $loads 0] getInst] getName]
  # An empty or unmatched argument would take out every buffer: the name is checked first.
  if {$second eq "" || [$block findInst $second] eq "NULL"} {
    error "eco: no buffer to take out behind $port_name"
  }
  remove_buffers $second
  if {[$block findInst $second] ne "NULL"} {
    error "eco: $second behind $port_name is still there"
  }
  puts "eco: $second taken out behind $port_name's port buffer [$port_buffer getName]"
  return $second
}

# REROUTE
# Only new and resized cells move; the rest, the port flops among them, is locked while they are
# legalized. The wires of every net on a new, resized or moved cell then go, so that the router lays
# them afresh.
proc eco_reroute {before before_nets} {
  global build_dir min_routing_layer max_routing_layer
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set after [cell_states]
  set touched {}
  dict for {name nets} $before_nets {
    if {![dict exists $after $name]} {
      foreach net_name $nets {
        set net [[ord::get_db_block] findNet $net_name]
        if {$net ne "NULL"} {
          dict set touched $net_name $net
        }
      }
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [expr {[dict size $after] - [dict size $before]}] cells more, [dict size $touched] nets rerouted"
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1 \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  puts "detailed route: [detailed_route_num_drvs] violations left"
  set wire_intruders [band_intruders wires]
  if {$wire_intruders} {
    error "eco: $wire_intruders wires and vias inside the M7 bands"
  }
}

# CLOCK LEAVES
# The driver of each leaf net with a register over the target at the slow corner becomes the largest tree
# buffer, and where the net has more pins than the split count, a twin of the driver on the same input
# takes the half of them farthest from it. This once mended the upper nets on which the fabric input
# registers hung their clock pins (up to 90 pins, 66 ps at the typical corner against sign-off's 60 in
# engine-whole-3), and moved those registers out of the port band. They now have leaves of their own
# (cts.tcl), so the stage should find no such net; it stays as a guard and says what it finds.
set clock_slew_target 65.0
set clock_split_pins 40
set clock_leaf_buffer BUFx16f_ASAP7_75t_L
proc repair_clock_leaves {} {
  global clock_slew_target clock_split_pins clock_leaf_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_leaf_buffer]
  set nets {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_target} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set nets [$net getName] $net
    }
  }
  set twins 0
  dict for {name net} $nets {
    set driver [driver_iterm $net]
    if {$driver eq "" || [repeater_kind [$driver getInst]] ne "buffer"} {
      continue
    }
    set inst [$driver getInst]
    $inst swapMaster $master
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $clock_split_pins} {
      continue
    }
    lassign [$inst getLocation] x y
    set ranked [lsort -integer -index 0 [lmap iterm $loads {
      lassign [[$iterm getInst] getLocation] lx ly
      list [expr {abs($lx - $x) + abs($ly - $y)}] $iterm
    }]]
    set far [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 1}]
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] lx ly
      incr sum_x $lx
      incr sum_y $ly
    }
    set twin [odb::dbInst_create $block $master "[$inst getName]_twin"]
    $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    set twin_net [odb::dbNet_create $block "${name}_twin"]
    $twin_net setSigType CLOCK
    [$twin findITerm Y] connect $twin_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $twin_net
    }
    incr twins
  }
  puts "eco: [dict size $nets] clock leaf nets over $clock_slew_target ps, $twins split"
}

# FIRST ROUND: clock leaves, design rules, the reset inputs, setup and hold
set before [cell_states]
set before_nets [cell_nets]
global_route -start_incremental
repair_clock_leaves
repair_design
foreach port $reset_ports {
  drop_second_port_buffer $port
}
repair_timing -setup_margin $eco_setup_margin -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
eco_reroute $before $before_nets

# LATER ROUNDS: setup alone, on extracted wires
# A round's repair judges the nets that it changes by their global routes. In the engine of commit
# 31981d7 the first round ended its repair at -3.9 ps of setup and read -14.0 ps once its nets were
# routed and extracted, on a path through hold buffers that it had just put in. A further round repairs
# setup on the extracted layout and reroutes what it changed, until setup is met or the rounds run out;
# each round's hold is reported.
set eco_rounds 3
for {set round 2} {$round <= $eco_rounds} {incr round} {
  read_extracted_parasitics $extraction_rules $build_dir/5_3_eco_round.spef $corners_placement
  set setup_worst [worst_slack -max -corner slow]
  puts [format "eco: round %d starts at setup %.1f, hold %.1f" $round $setup_worst [worst_slack -min -corner fast]]
  if {$setup_worst >= 0} {
    break
  }
  set before [cell_states]
  set before_nets [cell_nets]
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  eco_reroute $before $before_nets
}
file delete $build_dir/5_3_eco_round.spef

# READ-RETURN HOLD CHAINS
# The read-return inputs get their hold buffers at the tree stage, before their registers take the lead that
# the port band gives them, and keep up to six: on the engine of commit f7eee90 they still had 58 to 68 ps of
# hold at the fast corner, while sign-off's extraction read two of them 5.3 and 3.0 ps short of setup, where this
# flow read +8.4 and +8.2 ps (the long M7 run from the pin comes out slower there). A hold buffer next to the
# register goes from every such input below the setup goal, as long as the hold left keeps its margin.
read_extracted_parasitics $extraction_rules $build_dir/5_3_eco_round.spef $corners_placement
set trimmed {}
foreach port [get_ports rdret_*] {
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {$setup eq "INF" || $setup >= $input_setup_goal || $hold - $hold_buffer_fast_delay < $input_hold_keep} {
    continue
  }
  set chain {}
  set net [get_nets -of_objects $port]
  while {1} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      break
    }
    set inst [get_cells -of_objects $loads]
    if {![get_property $inst is_buffer]} {
      break
    }
    lappend chain [get_full_name $inst]
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  }
  set last [lindex $chain end]
  if {[llength $chain] > 1 && [string match hold* $last]} {
    lappend trimmed $last
    puts [format "eco: %s at setup %.1f, hold %.1f, loses %s" [get_full_name $port] $setup $hold $last]
  }
}
if {[llength $trimmed]} {
  set before [cell_states]
  set before_nets [cell_nets]
  global_route -start_incremental
  remove_buffers {*}$trimmed
  foreach name $trimmed {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      error "eco: $name is still there"
    }
  }
  eco_reroute $before $before_nets
}
puts "eco: [llength $trimmed] hold buffers taken off the read-return inputs"
file delete $build_dir/5_3_eco_round.spef

# PORT BUFFERS OF REGISTER INPUTS
# Sign-off wants a buffer between every switching port and the cell it meets. The tree stage gives one to
# ports that meet logic, and leaves the registers of the read-return inputs to their hold buffers; a register
# that needed none meets its port directly (two read-return bits in engine-route-13). Such a port gets its
# buffer here, beside its register.
set bare {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} ||
      [$bterm getName] in $clock_names} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![get_property [sta::db_to_sta_inst [$iterm getInst]] is_buffer]} {
      lappend bare $bterm [$iterm getInst]
      break
    }
  }
}
if {[llength $bare]} {
  set before [cell_states]
  set before_nets [cell_nets]
  global_route -start_incremental
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {bterm inst} $bare {
    set name [$bterm getName]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $port_buffer_master -net [[$bterm getNet] getName] \
      -buffer_name [regsub -all {[][]} "${name}_input_buffer" _] -net_name [regsub -all {[][]} "${name}_input" _] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts "eco: port buffer for $name beside [$inst getName]"
  }
  eco_reroute $before $before_nets
}
puts "eco: [expr {[llength $bare] / 2}] port buffers added"
save_stage 5_3_eco

# REPORTS
read_extracted_parasitics $extraction_rules $build_dir/5_3_eco.spef $corners_placement
report_stage_timing $build_dir/reports/5_3_eco $route_setup_target
report_mode_timing $build_dir/reports/5_3_eco
report_port_band $build_dir/reports/5_3_eco $corners_placement
