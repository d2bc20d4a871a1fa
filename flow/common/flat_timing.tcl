source [file join [file dirname [info script]] .. rsv_engine config.tcl]
source $common_dir/load.tcl
set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 1}]

# EXTRACTION
# With FLAT_EXTRACT_DEF set, the session extracts that one layout and ends. It is run in openroad, whose
# extraction gives the wires that sign-off times. The router's own extraction put up to 1.7 fF more on a
# net of the engine and read one path 15 ps slower (engine-route-7). The tech LEF gives the cut layers no
# resistance, so the vias take the platform's values from setRC.tcl.
if {[info exists ::env(FLAT_EXTRACT_DEF)]} {
  set macro_masters $::env(FLAT_MACROS)
  load_lefs
  foreach lef $::env(FLAT_EXTRACT_LEFS) {
    read_lef $lef
  }
  read_def $::env(FLAT_EXTRACT_DEF)
  set channel [open $platform_dir/setRC.tcl]
  set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]]
  close $channel
  if {![llength $vias]} {
    error "flat timing: no via resistance in $platform_dir/setRC.tcl"
  }
  foreach {line layer resistance} $vias {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $::env(FLAT_EXTRACT_SPEF)
  exit
}

# One mode and one corner a session: the SDC of the other mode and the views of another corner leave
# nothing behind that could colour this one.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set engine_spef $::env(FLAT_ENGINE_SPEF)
set engine_parasitics $::env(FLAT_ENGINE_PARASITICS)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set sdc $::env(FLAT_SDC_DIR)/$design_name.$mode.sdc
set slice_sdc $::env(FLAT_SDC_DIR)/$slice_master.shared.sdc
set macro_masters $::env(FLAT_MACROS)
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 5}]
set report [open $::env(FLAT_REPORT) w]

foreach file [list $engine_netlist $engine_spef $slice_netlist $slice_spef $sdc $slice_sdc] {
  if {![file readable $file]} {
    error "flat timing: can't read $file"
  }
}
if {$engine_parasitics ni {extracted estimated}} {
  error "flat timing: engine parasitics must be extracted or estimated, not '$engine_parasitics'"
}
if {![dict exists $corners $corner]} {
  error "flat timing: no corner $corner among [dict keys $corners]"
}

proc record {args} {
  puts $::report [join $args \t]
}

record session $mode $corner
record input engine_netlist [file normalize $engine_netlist]
record input engine_spef [file normalize $engine_spef]
record input slice_netlist [file normalize $slice_netlist]
record input slice_spef [file normalize $slice_spef]
record input sdc [file normalize $sdc]
record engine_parasitics $engine_parasitics

# TIMER SETTINGS
# Settings of the timer's own that the make include passes in, such as the switching model of a gate's
# inputs. Sign-off reads each arc by its Liberty table alone.
set timer_settings [expr {[info exists ::env(FLAT_TIMER_SETTINGS)] ? [string trim $::env(FLAT_TIMER_SETTINGS)] : ""}]
if {$timer_settings ne ""} {
  uplevel #0 $timer_settings
}
record timer_settings [expr {$timer_settings eq "" ? "none" : [string map {\t " " \n "; "} $timer_settings]}]

# VIEWS
# Cell views of the Vt flavours of both netlists, and the SRAMs' typical view, which the SDC derates.
load_lefs
set kit_flavour {R RVT L LVT SL SLVT SRAM SRAM}
set flavours [lsort -unique [concat [netlist_vt_flavours $engine_netlist] [netlist_vt_flavours $slice_netlist]]]
set process [dict get $corners $corner]
foreach flavour $flavours {
  foreach {family date} $liberty_families {
    foreach liberty [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_[dict get $kit_flavour $flavour]_${process}_nldm_${date}.lib*] {
      read_liberty $liberty
    }
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
record libraries $corner $process [join $flavours ,]

# NETLISTS
# The slice's routed netlist stands for every copy; the hierarchy is kept, so that each copy's SPEF
# lands under its instance.
read_verilog $engine_netlist
read_verilog $slice_netlist
link_design -hier $design_name

# The hierarchical link makes a module of its own for every copy but the first (rsv_slice_u_slice_1 and so on).
set slices {}
foreach cell [get_cells -quiet -filter "ref_name =~ ${slice_master}*" *] {
  set name [get_full_name $cell]
  set module [get_property $cell ref_name]
  if {[string first / $name] < 0 && ($module eq $slice_master || [string match ${slice_master}_$name $module])} {
    lappend slices $name
  }
}
set slices [lsort -dictionary $slices]
if {![llength $slices]} {
  error "flat timing: no instance of $slice_master in $design_name"
}
record slices [llength $slices] {*}$slices

# The slice copy that holds a pin or cell, or the engine
proc partition {object} {
  set top [lindex [split [get_full_name $object] /] 0]
  expr {$top in $::slices ? $top : "engine"}
}

# PARASITICS
read_spef $engine_spef
foreach instance $slices {
  read_spef -path $instance $slice_spef
}

# Drivers left without parasitics: an output that drives no net is fine, and so is a tie cell, whose
# constant the placement estimate leaves out; any other one fails.
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set missing {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_nets -quiet -of_objects $pin] eq ""
      || [string match TIE* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net]]} {
    lappend missing $name
  }
}
record unannotated [llength $missing] {*}[lrange $missing 0 4]

# CONSTRAINTS
# The engine's SDC with the tree built, so that the port budgets count from the registers' mean
# arrival. Sign-off sees the slices as blocks and takes that mean over the engine's own registers; in
# the flat design the slices' registers would pull it later by some 30 ps at the slow corner. So the
# slices' registers are hidden from all_registers while the SDC is read, and the budgets stay where
# sign-off puts them.
proc engine_registers {args} {
  set found {}
  foreach object [flat_all_registers {*}$args] {
    if {[partition $object] eq "engine"} {
      lappend found $object
    }
  }
  return $found
}
rename ::all_registers ::flat_all_registers
rename ::engine_registers ::all_registers
set ::clock_tree_built 1
set sdc_status [catch {read_sdc $sdc} sdc_error sdc_options]
rename ::all_registers {}
rename ::flat_all_registers ::all_registers
if {$sdc_status} {
  return -options $sdc_options $sdc_error
}
set_propagated_clock [all_clocks]
record budget_reference engine_registers
record exceptions synchroniser_first_stages [llength $::rsv_first_d] fifo_words [llength $::rsv_words]

# The slice's SDC derates its SRAMs beyond the common 5%, and the engine's SDC does not reach inside the
# slices, so the same derate is set here from the slice's file.
set channel [open $slice_sdc]
set slice_text [read $channel]
close $channel
if {![regexp {set rsv_srams \[get_lib_cells \{([^\}]+)\}\]} $slice_text -> sram_cells]} {
  error "flat timing: no SRAM cells named in $slice_sdc"
}
set derates [regexp -all -inline {set_timing_derate -(early|late) -cell_delay ([0-9.]+) \$rsv_srams} $slice_text]
if {[llength $derates] != 6} {
  error "flat timing: no early and late SRAM derate in $slice_sdc"
}
foreach {match side value} $derates {
  set_timing_derate -$side -cell_delay $value [get_lib_cells $sram_cells]
  record sram_derate $side $value
}

# SLACK
# Partitions along the data path, from the startpoint on
proc path_partitions {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set first [lsearch -exact $pins [$path_end startpoint]]
  set visited {}
  foreach pin [lrange $pins [expr {max($first, 0)}] end] {
    set part [partition $pin]
    if {[lindex $visited end] ne $part} {
      lappend visited $part
    }
  }
  return $visited
}

proc record_path {kind label path_end} {
  set parts [path_partitions $path_end]
  record $kind $label [format %.1f [sta::time_sta_ui [$path_end slack]]] [join $parts >] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]
}

set time_unit [sta::unit_scale_abbreviation time]
record unit $time_unit
set boundary [get_pins -quiet [lmap instance $slices {string cat $instance /*}]]
foreach {check label} {max setup min hold} {
  set worst [worst_slack -$check]
  set total [total_negative_slack -$check]
  set failing [llength [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint]]
  record slack $label [format %.2f $worst] [format %.2f $total] $failing
  foreach path_end [lrange [find_timing_paths -path_delay $check -group_path_count $path_count -endpoint_path_count 1 \
                              -unique_paths_to_endpoint -sort_by_slack] 0 [expr {$path_count - 1}]] {
    record_path path $label $path_end
  }
  foreach path_end [lrange [find_timing_paths -path_delay $check -through $boundary -group_path_count $path_count \
                              -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] 0 [expr {$path_count - 1}]] {
    record_path crossing $label $path_end
  }
}

# CLOCK ARRIVALS
# Every edge-triggered register but the SRAMs, midway between the early and the late arrival of the rising
# clock edge, grouped into the engine's own and each slice's. The port registers are measured from the
# mean of the engine's own, as the budgets are.
set port_cells {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_cells [get_full_name [[$path_end pin] instance]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1] {
  set start [$path_end startpoint]
  if {![get_property $start is_port]} {
    dict set port_cells [get_full_name [$start instance]] 1
  }
}

foreach clock [lmap clock [all_clocks] {get_full_name $clock}] {
  set arrivals {}
  set port_arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "flat timing: no clock arrival at [get_full_name $pin]"
    }
    set arrival [expr {($early + $late) / 2}]
    dict lappend arrivals [partition $pin] $arrival
    if {[dict exists $port_cells [get_full_name $cell]]} {
      dict lappend port_arrivals [expr {[partition $pin] eq "engine" ? "engine" : "slices"}] $arrival
    }
  }
  if {![dict size $arrivals]} {
    error "flat timing: clock $clock reaches no register"
  }
  set all [concat {*}[dict values $arrivals]]
  set reference $all
  if {[dict exists $arrivals engine]} {
    set reference [dict get $arrivals engine]
  }
  set mean [expr {[tcl::mathop::+ {*}$reference] / [llength $reference]}]
  foreach {group values} [concat [list all $all] $arrivals] {
    record clock $clock $group [llength $values] [format %.1f [tcl::mathfunc::min {*}$values]] \
      [format %.1f [tcl::mathfunc::max {*}$values]] \
      [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  foreach group {engine slices} {
    if {![dict exists $port_arrivals $group]} {
      record port_registers $clock $group 0 - - -
      continue
    }
    set values [dict get $port_arrivals $group]
    set furthest [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $mean)}}]]
    record port_registers $clock $group [llength $values] [format %.1f [tcl::mathfunc::min {*}$values]] \
      [format %.1f [tcl::mathfunc::max {*}$values]] [format %.1f $furthest]
  }
}
record end
close $report
