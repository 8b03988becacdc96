# Layout picture

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set platform $::env(PLATFORM_DIR)

# Read the stage's DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::flow::setup(vts) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::flow::setup(macros) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros, pins and blockages, then the grid over them
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
save_image -resolution 0.15 -display_option {Nets/Power true} -display_option {Nets/Ground true} \
  [file rootname $::env(IMAGE_PNG)]_grid.png

# Draw a small picture for the README, about 800 pixels over the block's width
save_image -resolution 0.36 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} [file rootname $::env(IMAGE_PNG)]_small.png
