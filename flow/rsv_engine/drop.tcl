source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source [file join [file dirname [info script]] load_engine.tcl]
set_thread_count $thread_count

# LAYOUT
# A routed engine from its DEF, with the typical corner's views for the cells' power.
set layout_def $::env(DROP_DEF)
set report_file $::env(DROP_REPORT)
load_engine_views typical
read_def $layout_def
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# RESISTANCE
# The technology LEF gives no layer a resistance. Sheet resistance is the platform's wire figure (kilohms
# a micron) at the layer's minimum width, and a cut takes the platform's via figure. The platform stops
# at M7, and sign-off's drop figures of engine-whole-4 (1.99% and 1.87%) were met to 0.01 points only
# with M7's sheet resistance on M8 and M9 too.
set tech [ord::get_db_tech]
set wire_kilohms_per_micron {M1 7.04175e-2 M2 4.62311e-2 M3 3.63251e-2 M4 2.03083e-2 M5 1.93005e-2
  M6 1.18619e-2 M7 1.25311e-2 M8 1.25311e-2 M9 1.25311e-2}
dict for {name kilohms} $wire_kilohms_per_micron {
  set layer [$tech findLayer $name]
  set width_microns [expr {double([[$tech findLayer M7] getWidth]) / [$tech getDbUnitsPerMicron]}]
  if {$name ni {M8 M9}} {
    set width_microns [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
  }
  $layer setResistance [expr {$kilohms * 1000.0 * $width_microns}]
}
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {name ohms} $cut_ohms {
  [$tech findLayer $name] setResistance $ohms
}

# SUPPLY
# The drop is a share of the typical supply, as sign-off gives it.
set supply_volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# POWER
# Each slice draws the power of its own sign-off run at the workload, slice-whole-4's 73.7 mW; the
# spine's cells take the timer's figure at its default activity.
set slice_watts 0.0737
foreach inst [slice_instances] {
  set_pdnsim_inst_power -inst [$inst getName] -power $slice_watts
}

# FEED
# Each net is fed over the whole length of its M9 straps, as sign-off feeds it: the net's pins give way
# to one pin made of all its M9 shapes.
set block [ord::get_db_block]
set channel [open $report_file w]
puts $channel "Static drop of $layout_def"
puts $channel "Slices at [expr {$slice_watts * 1000.0}] mW each; spine cells at the timer's default activity."
puts $channel "Drop as a share of $supply_volts V, the worst instance pin of the layout and of each part."
puts $channel ""
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set port [lindex [$net getBTerms] 0]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set pin [odb::dbBPin_create $port]
  set straps 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
        continue
      }
      odb::dbBox_create $pin [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      incr straps
    }
  }
  $pin setPlacementStatus FIRM
  if {$straps == 0} {
    error "drop: $net_name has no M9 strap to feed"
  }

  set voltages [file rootname $report_file]_$net_name.csv
  file delete $voltages
  analyze_power_grid -net $net_name -voltage_file $voltages

  # Worst drop in the layout and in each slice, from the voltage of every instance pin
  set supply [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  set worst {}
  set text [open $voltages]
  gets $text
  while {[gets $text line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {abs($supply - $volts)}]
    set part [expr {[string match u_slice_* $instance] ? $instance : "spine"}]
    if {![dict exists $worst $part] || $drop > [lindex [dict get $worst $part] 0]} {
      dict set worst $part [list $drop $instance $x $y]
    }
  }
  close $text
  if {[dict size $worst] == 0} {
    error "drop: $voltages holds no voltage"
  }
  set top [lindex [lsort -real -decreasing -index 0 [dict values $worst]] 0]
  puts $channel [format "%s  %.2f %%  %.1f mV at %s (%s, %s), fed over %d M9 straps" $net_name \
    [expr {100.0 * [lindex $top 0] / $supply_volts}] [expr {1000.0 * [lindex $top 0]}] {*}[lrange $top 1 3] $straps]
  foreach part [lsort [dict keys $worst]] {
    lassign [dict get $worst $part] drop instance x y
    puts $channel [format "  %-10s %.2f %%  at %s (%s, %s)" $part [expr {100.0 * $drop / $supply_volts}] $instance $x $y]
  }
  puts [format "drop: %s %.2f %%" $net_name [expr {100.0 * [lindex $top 0] / $supply_volts}]]
}
close $channel
