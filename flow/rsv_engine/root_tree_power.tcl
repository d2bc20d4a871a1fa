# Power of the always-running part of the core clock tree: the buffers from the clk port down to the first clock
# gate or register, and the clock gates that they drive, at the placement corner with estimated wires. Run on a
# saved stage: ROOT_TREE_ODB names it (for example build/rsv_engine/4_1_cts.odb).
source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source [file join [file dirname [info script]] load_engine.tcl]
set_thread_count $thread_count

load_engine_views $corners_placement
load_stage $::env(ROOT_TREE_ODB)
set_wire_rc -clock -layer $clock_wire_layer
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# WALK FROM THE PORT
set block [ord::get_db_block]
set front [list [[$block findBTerm clk] getNet]]
set buffers {}
set gates {}
set registers 0
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } elseif {[string match ICG* $master]} {
        lappend gates $inst
      } else {
        incr registers
      }
    }
  }
  set front $next
}

# SUMS
proc total_power {insts} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [lindex [sta::instance_power [sta::db_to_sta_inst $inst] [sta::cmd_scene]] 3]}]
  }
  return [expr {$total * 1e3}]
}
puts [format "root tree: %d buffers %.2f mW, %d clock gates %.2f mW, %d other sinks" \
  [llength $buffers] [total_power $buffers] [llength $gates] [total_power $gates] $registers]
