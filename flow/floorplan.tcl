# Die, core, rows, tracks and the PHY quadrant
source flow/common.tcl

read_libraries
read_verilog $build/1_synth.v
link_design edpb_chip
set block [ord::get_db_block]

# utilization of the L
set l [l_geometry]
lassign [cell_area] cell_count cell_area
set macro_area 0.0
foreach inst [instances_of $sram_master] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {($cell_area + $macro_area) / [dict get $l area]}]

# die side, in steps of 10 um, that brings the L closest to the target
set die_needed 0
set best 1.0
for {set die 2000.0} {$die <= 4000.0} {set die [expr {$die + 10.0}]} {
  set miss [expr {abs(($cell_area + $macro_area) / [dict get [l_geometry $die] area] \
    - $target_utilization)}]
  if {$miss < $best} {
    set best $miss
    set die_needed $die
  }
}

set kinds [dict create buffers 0 inverters 0 ties 0 flops 0]
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_buf_* { dict incr kinds buffers }
    sg13g2_inv_* { dict incr kinds inverters }
    sg13g2_tie* { dict incr kinds ties }
    sg13g2_*df* { dict incr kinds flops }
  }
}
set report [open $build/2_1_floorplan.rpt w]
foreach line [list \
  [format "standard cells       %d" $cell_count] \
  [format "  of which            %d buffers, %d inverters, %d tie cells, %d flops" \
    {*}[dict values $kinds]] \
  [format "standard-cell area   %.0f um2" $cell_area] \
  [format "SRAM area            %.0f um2" $macro_area] \
  [format "die side             %.0f um (for %.0f%%: %.0f um)" $die_side \
    [expr {100 * $target_utilization}] $die_needed] \
  [format "L area               %.0f um2" [dict get $l area]] \
  [format "L utilization        %.2f%%" [expr {100 * $utilization}]]] {
  puts $line
  puts $report $line
}
close $report

# die and core
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] \
  -core_area [list [dict get $l core_x0] [dict get $l core_y0] \
    [dict get $l core_x1] [dict get $l core_y1]]

# tracks
# Metal1 to Metal5 get the cells' own grid, 0.48 um across and 0.42 um up,
# in place of the kit's alternating pitches.
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PHY in the south-west quadrant
set phy [lindex [instances_of edpb_phy] 0]
$phy setOrient R0
$phy setOrigin [dbu $phy_origin] [dbu $phy_origin]
$phy setPlacementStatus FIRM

# keep-out over the PHY quadrant: no rows and no cells
set corner [dict get $l corner]
odb::dbBlockage_create $block [dbu [dict get $l core_x0]] [dbu [dict get $l core_y0]] \
  [dbu $corner] [dbu $corner]
cut_rows -halo_width_x $phy_keepout -halo_width_y $phy_keepout

save_stage 2_1_floorplan.odb
