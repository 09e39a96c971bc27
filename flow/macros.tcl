# SRAM placement in the arms of the L
source flow/common.tcl

load_stage 2_2_pads.odb
set block [ord::get_db_block]
set l [l_geometry]
set x0 [dict get $l core_x0]
set y0 [dict get $l core_y0]
set x1 [dict get $l core_x1]
set y1 [dict get $l core_y1]
set corner [dict get $l corner]

set master [[ord::get_db] findMaster $sram_master]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set step [expr {$height + $macro_channel}]

# Slots, by lower-left corner and the way each coordinate snaps to the site
# and row grid, away from the edge or keep-out that it is set against. Two
# macros in a row along the north edge and one along the east edge below them
# face the north arm's logic, the lower one two channels down, since the
# upper row's pins face that channel. One sits on the PHY's north face, west
# of its pins, facing north. Three are stacked in the south arm along the
# east edge, each facing the channel above it.
set slots [dict create \
  north_west   [list $x0 [expr {$y1 - $height}] up down] \
  north_middle [list [expr {$x0 + $width + $macro_channel}] [expr {$y1 - $height}] up down] \
  east_north   [list [expr {$x1 - $width}] [expr {$y1 - 2 * $step}] down down] \
  phy_north    [list $x0 $corner up up] \
  south_0      [list [expr {$x1 - $width}] $y0 down up] \
  south_1      [list [expr {$x1 - $width}] [expr {$y0 + $step}] down up] \
  south_2      [list [expr {$x1 - $width}] [expr {$y0 + 2 * $step}] down up]]

proc snap {value origin pitch way} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$way eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $pitch}]
}

set srams [instances_of $sram_master]
if {[llength $srams] != [expr {[llength $macro_slots] / 3}]} {
  error "found [llength $srams] instances of $sram_master, the settings place [expr {[llength $macro_slots] / 3}]"
}
foreach {key slot orient} $macro_slots {
  set found {}
  foreach inst $srams {
    if {[string first $key [string map {\\ {}} [$inst getName]]] >= 0} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "macro key $key matches [llength $found] SRAMs"
  }
  set inst [lindex $found 0]
  lassign [dict get $slots $slot] x y x_way y_way
  set x [snap $x $x0 0.48 $x_way]
  set y [snap $y $y0 3.78 $y_way]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "%-40s %-12s %-3s at (%.2f, %.2f)" [$inst getName] $slot $orient $x $y]
}

# No rows under the macros and their halos. Rows shorter than the TopMetal1
# pitch are dropped too: such a slot (between the two north macros) need not
# see a stripe of each net, and its rails would be left unconnected.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width [expr {$top_pitch + 2 * $top_width}]

save_stage 2_3_macros.odb
