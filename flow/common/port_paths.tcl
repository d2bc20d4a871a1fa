source $::env(LEVEL_CONFIG)
source $common_dir/load.tcl
set engine_loader [file join [file dirname $::env(LEVEL_CONFIG)] load_engine.tcl]
if {[file exists $engine_loader]} {
  source $engine_loader
}
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : $thread_count}]

# The routed level at one corner, with the SPEF and the driverless SDC copy of its timing view
set corner $::env(VIEW_CORNER)
if {[info procs load_engine_views] ne ""} {
  load_engine_views [list $corner]
} else {
  load_libraries [list $corner]
}
# The released layout of the level: final, or the name of the ECO that replaced it
set layout_name [expr {[info exists ::env(VIEW_LAYOUT)] ? $::env(VIEW_LAYOUT) : "final"}]
read_db $build_dir/$layout_name.odb
source $platform_dir/setRC.tcl
read_spef $build_dir/${design_name}_$corner.spef
set ::clock_tree_built 1
read_sdc $build_dir/views_sdc/[file tail $func_sdc]
set_propagated_clock [all_clocks]

# PORT PATHS
source $common_dir/port_report.tcl
report_port_paths $::env(VIEW_PORTS) $::env(PORT_REPORT) $::env(PORT_PATH_COUNT)
