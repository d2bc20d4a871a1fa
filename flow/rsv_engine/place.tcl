source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source $common_dir/timing_report.tcl
source [file join [file dirname [info script]] load_engine.tcl]
set_thread_count $thread_count

load_engine_views $corners_placement
load_stage $build_dir/3_1_global_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
# From the stitched placement, so that the chains keep their order by location.
global_placement -incremental -timing_driven -routability_driven -density $place_density
global_connect
save_stage 3_2_place_gp

# REPAIR
estimate_parasitics -placement
repair_design
global_connect
save_stage 3_3_place_resized

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose
save_stage 3_place
write_def $build_dir/placed.def

# REPORTS
estimate_parasitics -placement
report_stage_timing $build_dir/reports/3_place $setup_target
report_design_area
