# Pictures of the placed die, with and without the power grid
source flow/common.tcl

load_stage 4_place.odb
save_image -width 2000 $build/place_grid.png
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/place.png
