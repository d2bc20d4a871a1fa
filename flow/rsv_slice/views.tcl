source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source $common_dir/parasitics.tcl
set_thread_count $thread_count

# One corner a session (VIEW_CORNER): with several loaded, every view would take the slow corner's
# clock-to-output and hide hold at the engine.
set corner $::env(VIEW_CORNER)
load_libraries [list $corner]
read_db $build_dir/final.odb

# CONSTRAINTS WITHOUT DRIVERS
# The timing model would count the ports' driving cell into every arc, so the views are written from
# copies of the slice's SDC files without their set_driving_cell lines.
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

# ABSTRACT
# Written once, from the slow session. Every layer of the slice, M1 to M6, is closed over the whole
# outline, since the routed slice uses all of them: a cover on each layer is made in this session alone,
# and the abstract blocks each occupied layer.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef
}
