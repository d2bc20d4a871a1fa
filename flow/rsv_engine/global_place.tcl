source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
source $common_dir/scan_stitch.tcl
source [file join [file dirname [info script]] load_engine.tcl]
set_thread_count $thread_count

load_engine_views slow
read_db $build_dir/2_floorplan.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# PLACEMENT FOR THE STITCH
# Wire length alone places the flops well enough to order the chains by location.
global_placement -density $place_density

save_stage 3_1_global_place
