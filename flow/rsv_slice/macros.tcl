source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
set_thread_count $thread_count

load_libraries slow
read_db $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Macro rows sit on multiples of 2.16 um, the common step of the 0.27 um rows and the 0.048 um M4
# tracks, so that every SRAM pin lies on an M4 track.
set macro_step 2.16

# BANKS
# Slot A's banks 0..3 stand in a column on the west edge and slot B's 4..7 on the east edge, both flush
# with the north edge, bank 0 and bank 4 lowest. Their pins face the multiply-accumulate array between
# the columns: MY in the west, R0 in the east. Banks stand one macro step apart: abutted, a bank's lowest
# pin (rd_out[0], 0.048 um above its edge) breaks the M4 spacing to the obstruction of the bank below,
# which no route can mend.
set banks [instances_of $bank_master]
if {[llength $banks] != 8} {
  error "expected 8 instances of $bank_master, found [llength $banks]"
}
lassign [master_size $bank_master] bank_width bank_height
set bank_pitch [expr {$bank_height + $macro_step}]
set column_y [expr {floor(($core_uy - 4 * $bank_pitch + $macro_step) / $macro_step) * $macro_step}]
foreach bank [lrange $banks 0 3] row {0 1 2 3} {
  place_macro -macro_name $bank -orientation MY -exact \
    -location [list $core_lx [expr {$column_y + $row * $bank_pitch}]]
}
foreach bank [lrange $banks 4 7] row {0 1 2 3} {
  place_macro -macro_name $bank -orientation R0 -exact \
    -location [list [expr {$core_ux - $bank_width}] [expr {$column_y + $row * $bank_pitch}]]
}

# QUEUES
# The two queue RAMs stand on the south edge either side of the middle, apart by queue_channel, with
# their pins toward the fill logic in the west and the drain logic in the east.
set queues [instances_of $queue_master]
if {[llength $queues] != 2} {
  error "expected 2 instances of $queue_master, found [llength $queues]"
}
lassign [master_size $queue_master] queue_width queue_height
set middle [expr {($core_lx + $core_ux) / 2}]
set queue_y [expr {ceil($core_ly / $macro_step) * $macro_step}]
set site_width [expr {double([[[[ord::get_db] findMaster $tap_master] getSite] getWidth]) / $dbu}]
set queue_west_x [expr {$core_lx + round(($middle - $queue_channel / 2 - $queue_width - $core_lx) / $site_width) * $site_width}]
set queue_east_x [expr {$core_lx + round(($middle + $queue_channel / 2 - $core_lx) / $site_width) * $site_width}]
place_macro -macro_name [lindex $queues 0] -orientation R0 -exact -location [list $queue_west_x $queue_y]
place_macro -macro_name [lindex $queues 1] -orientation MY -exact -location [list $queue_east_x $queue_y]

# PINS
# Every signal pin is on the south edge: the tile stream west of the queue RAMs, the pixel stream east of
# them, and configuration, clock and reset, test and the load report in the channel between them, with
# clk near the middle. Pins alternate between the two vertical layers; an M5 place under a power strap
# takes M3 instead.
proc port_bits {port} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string first "$port\[" $name] == 0} {
      lappend bits $name
    }
  }
  lsort -dictionary $bits
}

proc group_pins {groups} {
  global pin_group_ports
  set pins {}
  foreach group $groups {
    foreach port [dict get $pin_group_ports $group] {
      set bits [port_bits $port]
      if {![llength $bits]} {
        error "no port $port for pin group $group"
      }
      lappend pins {*}$bits
    }
  }
  return $pins
}

proc on_track {layer x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$grid getGridPatternX 0] origin count step
  set tracks [expr {round(($x * $dbu - $origin) / double($step))}]
  expr {($origin + $tracks * $step) / double($dbu)}
}

# M5 strap pairs of the core grid, one M5 track wider on each side
set tech [ord::get_db_tech]
set m5_track [expr {double([[$tech findLayer M5] getPitch]) / $dbu}]
set strap_spans {}
dict with core_strap_m5 {
  for {set x [expr {$core_lx + $offset - $width / 2}]} {$x < $core_ux} {set x [expr {$x + $pitch}]} {
    lappend strap_spans [expr {$x - $m5_track}] [expr {$x + 2 * $width + $spacing + $m5_track}]
  }
}

set pin_log [open $build_dir/reports/2_2_pins.txt w]
proc place_pin_row {pins start_x} {
  global pin_layers pin_pitch pin_depth pin_log strap_spans
  set tech [ord::get_db_tech]
  set x $start_x
  set slot 0
  foreach pin $pins {
    set layer [lindex $pin_layers [expr {$slot % 2}]]
    if {$layer eq "M5"} {
      set strap_x [on_track M5 $x]
      foreach {left right} $strap_spans {
        if {$strap_x >= $left && $strap_x <= $right} {
          set layer M3
        }
      }
    }
    set pin_x [on_track $layer $x]
    set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
    place_pin -pin_name $pin -layer $layer -location [list $pin_x [expr {$pin_depth / 2}]] \
      -pin_size [list $width $pin_depth]
    puts $pin_log [format "%-16s %s %9.3f" $pin $layer $pin_x]
    set x [expr {$x + $pin_pitch}]
    incr slot
  }
}

set west_pins [group_pins $pin_groups_west]
set middle_pins [group_pins $pin_groups_middle]
set east_pins [group_pins $pin_groups_east]
set west_end [expr {$queue_west_x - $macro_halo_x}]
set east_start [expr {$queue_east_x + $queue_width + $macro_halo_x}]
place_pin_row $west_pins [expr {$west_end - [llength $west_pins] * $pin_pitch}]
place_pin_row $middle_pins [expr {$middle - ([llength $middle_pins] - 1) * $pin_pitch / 2}]
place_pin_row $east_pins [expr {$east_start + $pin_pitch}]
close $pin_log

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

save_stage 2_2_macros
