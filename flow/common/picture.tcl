# Picture of a level from its DEF: macros, cells, pins and signal wires, without the supply grid.
# LEVEL_CONFIG names the level's settings, PICTURE_DEF the layout and PICTURE_IMAGE the picture, drawn
# at PICTURE_RESOLUTION microns a pixel.
source $::env(LEVEL_CONFIG)
source $common_dir/load.tcl

load_lefs
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_IMAGE)
