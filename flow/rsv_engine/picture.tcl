source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl

load_lefs
read_lef $slice_lef
read_def $::env(PICTURE_DEF)

# The supply grid would hide the cells; the M7 bands are drawn as M7 blockages.
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_IMAGE)
