# Pictures of a back-end stage: the die without the power grid, and its clock nets alone
source flow/common.tcl

load_stage $::env(IMAGE_DB)
set name $::env(IMAGE_NAME)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2000}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/$name.png

# clock nets over the cells, signals hidden
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock true} $build/${name}_clock.png
