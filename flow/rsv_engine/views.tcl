source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source $common_dir/parasitics.tcl
source [file join [file dirname [info script]] load_engine.tcl]
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : $thread_count}]

# One corner a session (VIEW_CORNER), so that every view takes its own corner's clock-to-output.
set corner $::env(VIEW_CORNER)
load_engine_views [list $corner]
# The released layout of the level: final, or the name of the ECO that replaced it
set layout_name [expr {[info exists ::env(VIEW_LAYOUT)] ? $::env(VIEW_LAYOUT) : "final"}]
read_db $build_dir/$layout_name.odb

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model would count the ports' BUFx2 into every arc, so the views are timed from copies of
# the engine's SDC files without their set_driving_cell lines. The shared file is sourced by its mode
# files from their own folder, so every file is copied.
set view_sdc_dir $build_dir/views_sdc
file mkdir $view_sdc_dir
foreach sdc [glob [file dirname $func_sdc]/$design_name.*.sdc] {
  set source [open $sdc]
  set lines [split [read $source] \n]
  close $source
  set kept {}
  set dropping 0
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\y} $line]} {
      set dropping 1
    }
    if {!$dropping} {
      lappend kept $line
    }
    if {$dropping && ![string match {*\\} $line]} {
      set dropping 0
    }
  }
  set copy [open $view_sdc_dir/[file tail $sdc] w]
  puts -nonewline $copy [join $kept \n]
  close $copy
}

source $platform_dir/setRC.tcl
read_extracted_parasitics $extraction_rules $build_dir/${design_name}_$corner.spef [list $corner]
set ::clock_tree_built 1
read_sdc $view_sdc_dir/[file tail $func_sdc]
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $build_dir/${design_name}_$corner.lib

# ABSTRACT AND NETLIST
# Written once, from the slow session. The abstract blocks every occupied layer over the outline, and
# M7 is then opened again over the reserved bands, which hold no shape of the engine.
if {$corner eq "slow"} {
  write_verilog -include_pwr_gnd -remove_cells $physical_masters $build_dir/${design_name}_pg.v

  set full_lef $build_dir/${design_name}_full.lef
  write_abstract_lef -bloat_occupied_layers $full_lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_left [microns [$die xMin]]
  set die_right [microns [$die xMax]]
  set die_bottom [microns [$die yMin]]
  set die_top [microns [$die yMax]]

  # M7 between the bands, west to east
  set gaps {}
  set left $die_left
  foreach band [m7_bands $die_right] {
    lassign $band low high
    if {$low > $left} {
      lappend gaps [list $left $low]
    }
    set left $high
  }
  if {$left < $die_right} {
    lappend gaps [list $left $die_right]
  }

  # The M7 blockage of the abstract's OBS section becomes the gaps alone
  set source [open $full_lef]
  set lines [split [read $source] \n]
  close $source
  set kept {}
  set section ""
  set layer ""
  set replaced 0
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set section OBS
    } elseif {$section eq "OBS" && [lindex $words 0] eq "END"} {
      set section ""
    }
    if {$section eq "OBS" && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
      lappend kept $line
      if {$layer eq "M7"} {
        foreach gap $gaps {
          lappend kept [format "      RECT %.3f %.3f %.3f %.3f ;" [lindex $gap 0] $die_bottom [lindex $gap 1] $die_top]
        }
        incr replaced
      }
      continue
    }
    if {$section eq "OBS" && $layer eq "M7" && [lindex $words 0] in {RECT POLYGON}} {
      continue
    }
    lappend kept $line
  }
  if {$replaced != 1} {
    error "views: the abstract has $replaced M7 blockages, where one was expected"
  }
  set copy [open $build_dir/$design_name.lef w]
  puts -nonewline $copy [join $kept \n]
  close $copy
  file delete $full_lef
}
