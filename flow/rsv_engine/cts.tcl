source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source $common_dir/clock_tree.tcl
source $common_dir/scan_stitch.tcl
source $common_dir/parasitics.tcl
source $common_dir/timing_report.tcl
source [file join [file dirname [info script]] load_engine.tcl]
source [file join [file dirname [info script]] port_band.tcl]
set_thread_count $thread_count

load_engine_views $corners_placement
load_stage $build_dir/3_place.odb

# The router's own settings for repair, which live with the tools
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# NET NAMES
# The scan enable tree names each buffer and its output net alike.
separate_net_names net

# PORT BUFFERS
# A port that meets logic, a slice or an inverter gets a buffer of its own by the pin, as sign-off asks.
# Registers and buffers already stand between the other ports and the logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc needs_port_buffer {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  set cell [sta::db_to_sta_inst $inst]
  expr {![get_property $cell is_sequential] && ![get_property $cell is_buffer]}
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_names} {
    continue
  }
  set direction [$bterm getIoType]
  set bare 0
  foreach iterm [$net getITerms] {
    set facing [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$facing && [needs_port_buffer $iterm]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
  set y [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]
  set suffix [expr {$direction eq "INPUT" ? "input" : "output"}]
  set buffer_name [regsub -all {[][]} "${name}_${suffix}_buffer" _]
  insert_buffer -buffer_cell $port_buffer_master -net [$net getName] \
    -buffer_name $buffer_name -net_name [regsub -all {[][]} "${name}_$suffix" _] -location [list $x $y]
  puts "port buffer: $name"
}

# TREE
# Left on the clock, the slices get a branch of their own that reaches them 330 ps after the pin, and the
# tree builder then holds every spine register back to meet their registers, another 250 ps further on:
# 620 ps of latency at the slow corner, and ten thousand hold misses from the derates on it. So the slices
# leave the clock while the register tree is built, and then hang on it as far ahead of the registers
# round them as their own trees take, at the slow corner by their Liberty view. The tree builder's limits
# and cells come from CTS_ARGS.
set slice_clocks [detach_macro_clocks]
clock_tree_synthesis {*}[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]

# The slices climb the tree no higher than its first buffer. The port's own net is driven by the weak
# outside cell of the SDC, and the slices' stubs on it held every register back by 300 ps.
set port_loads [[[$block findBTerm clk] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "clock tree: the clk port drives [llength $port_loads] pins, not the tree's first buffer alone"
}
foreach iterm [[[lindex $port_loads 0] getInst] getITerms] {
  if {[$iterm isOutputSignal]} {
    set trunk [$iterm getNet]
  }
}
set slice_clocks [lmap {iterm net} $slice_clocks {list $iterm $trunk}]
set slice_clocks [concat {*}$slice_clocks]
set slice_lead [expr {[tcl::mathop::+ {*}[slice_tree_delay slow $slice_clock_slew]] / 2}]
puts [format "slice clock: hung %.1f ps ahead of the registers round each slice" $slice_lead]
set twins [hang_macro_clocks $slice_clocks $slice_clock_prefix $slice_lead]

# SPINE DELAY
# The slices climb no higher than the trunk, and from there still reached their registers up to 50 ps
# after the spine's at the slow corner (engine-route-3); at the fast corner that took 6,345 hold buffers
# at their inputs, which overflowed global routing round the middle column stage. Buffers on the trunk,
# past the slices' taps and in front of the register tree, hold the spine back until the latest slice is
# level with it (about 16 ps a buffer).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slice_insts [lmap {iterm net} $slice_clocks {$iterm getInst}]
set spine_net $trunk
for {set step 0} {$step < $spine_delay_steps} {incr step} {
  set mean [spine_clock_mean slow]
  set latest [tcl::mathfunc::max {*}[lmap inst $slice_insts {lindex [slice_clock_offset $inst slow $mean] end}]]
  if {$latest <= 0} {
    break
  }
  set load_iterms {}
  foreach iterm [$spine_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $twins} {
      lappend load_iterms $iterm
    }
  }
  set loads [lmap iterm $load_iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  lassign [[[driver_iterm $spine_net] getInst] getLocation] x y
  insert_buffer -buffer_cell $spine_delay_buffer -load_pins $loads -buffer_name spine_delay_$step \
    -net_name spine_delay_$step -location [list [microns $x] [microns $y]]
  set spine_net [[lindex $load_iterms 0] getNet]
  estimate_parasitics -placement
  puts [format "spine delay: buffer %d, the latest slice stood %+.1f ps from the spine's mean" $step $latest]
}

# The climb goes a whole buffer at a time, so a slice may stand up to a buffer's delay early; delay
# buffers in front of its twin take up the rest.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [spine_clock_mean slow]
foreach twin $twins inst [lmap {iterm net} $slice_clocks {$iterm getInst}] {
  for {set step 0} {$step < $slice_trim_steps} {incr step} {
    set offset [lindex [slice_clock_offset $inst slow $mean] end]
    if {$offset > -$slice_trim_tolerance} {
      break
    }
    set input [input_iterm $twin]
    lassign [$twin getLocation] x y
    insert_buffer -buffer_cell $slice_trim_buffer -load_pins [get_pins [$twin getName]/[[$input getMTerm] getName]] \
      -buffer_name "[$twin getName]_trim" -net_name "[$twin getName]_trim" \
      -location [list [microns $x] [microns $y]]
    estimate_parasitics -placement
  }
  puts [format "slice clock: %s %+.1f ps from the spine's mean after %d delay buffers" [$inst getName] \
    [lindex [slice_clock_offset $inst slow $mean] end] $step]
}
set_propagated_clock [all_clocks]

# INPUT PORT REGISTERS
# A fabric input's hold counts from the mean clock arrival, and at the fast corner the 5% derate on some
# 300 ps of tree takes another 30 ps off it: the return router's beat register stood 24 ps after the mean
# and missed hold by up to 36 ps (engine-route-4), and its 521 inputs took some 1,500 hold buffers in the
# spine's lowest rows, where global routing overflowed. The input registers of a leaf that stand later
# than the target ahead of the mean at the fast corner move to a leaf buffer of their own, fed from one
# level up the tree, and its feed climbs further while they are still short of the target. A step that
# takes one of them beyond the tree limit at a loaded corner is taken back.
# Their clock pins once hung on the upper nets themselves, which overloaded those nets (66 ps of slew,
# engine-whole-3); the ECO stage then split the nets and moved the registers up to 36 ps ahead of the mean
# at the slow corner, outside sign-off's band.
# The SDC helper gives the mean arrival only once the tree is marked as built.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set fast_mean [mean_clock_arrival clk fast]
set groups {}
dict for {name bterm} [fabric_ports] {
  set flop [port_flop $bterm]
  if {[$bterm getIoType] ne "INPUT" || $flop eq ""} {
    continue
  }
  set clock_pin [$flop findITerm CLK]
  set driver [driver_iterm [$clock_pin getNet]]
  if {$driver eq "" || [repeater_kind [$driver getInst]] ne "buffer"} {
    continue
  }
  if {[clock_offset $clock_pin fast $fast_mean] > -$port_register_target} {
    dict lappend groups [[$clock_pin getNet] getName] $clock_pin
  }
}

set db [ord::get_db]
set port_leaves {}
dict for {leaf_name members} $groups {
  set leaf_net [$block findNet $leaf_name]
  set feed [[input_iterm [[driver_iterm $leaf_net] getInst]] getNet]
  set x 0
  set y 0
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] member_x member_y
    incr x $member_x
    incr y $member_y
  }
  set name port_clock_leaf_[dict size $port_leaves]
  set leaf [odb::dbInst_create $block [$db findMaster [port_leaf_master [llength $members]]] $name]
  $leaf setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $feed
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$leaf findITerm Y] connect $net
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  dict set port_leaves $name [list $leaf $leaf_net [list $feed] $members open $leaf_name {}]
}

# A leaf that stands beyond the tree limit gets delay buffers in front of it, one a round; one that
# still does after the last of them goes back to its old leaf. A leaf climbs no further once trimmed.
set rounds [expr {$port_register_levels + $port_trim_steps + 2}]
for {set round 0} {$round < $rounds} {incr round} {
  estimate_parasitics -placement
  set means {}
  foreach corner $corners_placement {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  set changed 0
  dict for {name entry} $port_leaves {
    lassign $entry leaf leaf_net feeds members state leaf_name trims
    if {$state eq "back"} {
      continue
    }
    set earliest 0.0
    set latest_fast -1e9
    foreach corner $corners_placement {
      foreach iterm $members {
        set offset [clock_offset $iterm $corner [dict get $means $corner]]
        set earliest [expr {min($earliest, $offset)}]
        if {$corner eq "fast"} {
          set latest_fast [expr {max($latest_fast, $offset)}]
        }
      }
    }
    set input [$leaf findITerm A]
    if {-$earliest > $port_band_tree_limit} {
      if {[llength $trims] < $port_trim_steps} {
        set trim_name ${name}_trim_[llength $trims]
        set trim [odb::dbInst_create $block [$db findMaster $port_trim_master] $trim_name]
        lassign [$leaf getLocation] leaf_x leaf_y
        $trim setLocation $leaf_x $leaf_y
        $trim setPlacementStatus PLACED
        [$trim findITerm A] connect [$input getNet]
        set trim_net [odb::dbNet_create $block ${trim_name}_net]
        $trim_net setSigType CLOCK
        [$trim findITerm Y] connect $trim_net
        $input disconnect
        $input connect $trim_net
        lappend trims $trim
        set state trimmed
      } else {
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $leaf_net
        }
        foreach cell [concat [list $leaf] $trims] {
          set net [[$cell findITerm Y] getNet]
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $net
        }
        set trims {}
        set state back
      }
      incr changed
    } elseif {$latest_fast <= -$port_register_target} {
      set state met
    } elseif {$state eq "trimmed" || $round >= $port_register_levels} {
      set state [expr {$state eq "trimmed" ? "trimmed" : "short"}]
    } else {
      set driver [driver_iterm [lindex $feeds end]]
      if {$driver eq "" || [repeater_kind [$driver getInst]] ne "buffer"} {
        set state top
      } else {
        lappend feeds [[input_iterm [$driver getInst]] getNet]
        $input disconnect
        $input connect [lindex $feeds end]
        incr changed
      }
    }
    dict set port_leaves $name [list $leaf $leaf_net $feeds $members $state $leaf_name $trims]
  }
  if {!$changed} {
    break
  }
}

# Leaf buffers left without a load go.
set removed 0
foreach entry [dict values $port_leaves] {
  set leaf_net [lindex $entry 1]
  if {[$leaf_net isSpecial] || [llength [$leaf_net getITerms]] != 1} {
    continue
  }
  set buffer [[driver_iterm $leaf_net] getInst]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $leaf_net
  incr removed
}
estimate_parasitics -placement
set means {}
foreach corner $corners_placement {
  dict set means $corner [mean_clock_arrival clk $corner]
}
set states {}
set levels {}
dict for {name entry} $port_leaves {
  lassign $entry leaf leaf_net feeds members state leaf_name trims
  dict incr states $state
  set figures {}
  foreach corner $corners_placement {
    set offsets [lmap iterm $members {clock_offset $iterm $corner [dict get $means $corner]}]
    lappend figures [format "%s %+.1f to %+.1f" $corner [tcl::mathfunc::min {*}$offsets] \
      [tcl::mathfunc::max {*}$offsets]]
  }
  if {$state ne "back"} {
    dict incr levels [llength $feeds]
  }
  puts [format "input port registers: %s, %d registers from %s, %s, %d levels up, %d delay buffers, %s" $name \
    [llength $members] $leaf_name $state [llength $feeds] [llength $trims] [join $figures ", "]]
}
puts "input port registers: [dict size $port_leaves] own leaves ($states), levels climbed ($levels),\
  $removed old leaf buffers removed"
report_port_band $build_dir/reports/4_1_cts $corners_placement

# SCAN ORDER
# Chains stitched by location cross clock leaves at random, and 4,411 of the 4,763 hold misses before
# repair were scan inputs. Ordered by leaf, the shift paths need next to no hold buffers. Each chain then
# starts on its flop nearest the mean arrival, since sign-off counts its head among the port registers.
estimate_parasitics -placement
reorder_scan_chains_by_clock $build_dir/scan_chains.txt $build_dir/scan_chains_cts.txt
centre_scan_heads $build_dir/scan_chains_cts.txt $corners_placement
detailed_placement
global_connect
save_stage 4_1_cts

# CONSTRAINTS BEHIND THE TREE
estimate_parasitics -placement
read_constraints_behind_tree $mode_ports
report_slice_clocks $build_dir/reports/4_1_cts $corners_placement
report_stage_timing $build_dir/reports/4_1_cts $cts_setup_target

# REPAIR
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_connect
save_stage 4_2_cts_repaired

# DETAILED PLACEMENT
# The port flops are FIRM and stay where the floorplan put them.
detailed_placement
check_placement -verbose
save_stage 4_cts

# REPORTS
estimate_parasitics -placement
report_stage_timing $build_dir/reports/4_cts $cts_setup_target
foreach clock $clock_names {
  report_clock_tree $build_dir/reports/4_cts_$clock $clock $corners_placement
}
report_slice_clocks $build_dir/reports/4_cts $corners_placement
report_port_band $build_dir/reports/4_cts $corners_placement
report_design_area
report_mode_timing $build_dir/reports/4_cts
