# Global placement, routability driven
source flow/common.tcl

load_stage 3_pdn.odb
read_constraints
source $platform/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# routing resources as the router will see them
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment

global_placement -routability_driven -timing_driven -density $place_density

# supply pins of the buffers that timing-driven placement added
global_connect

# SRAM input drivers
# A cell that drives one SRAM input pin alone (an input register, or the gate
# behind one) is moved beside that pin, just outside the halo, and legalized
# later, kept inside the core. Up to two other cells that read it go along,
# such as the gate that holds a register's value while it is not enabled, but
# no buffer tree.
# The placer sees no reason to, since the cell's nets are about as long
# wherever it sits between the logic and the macro, but the macro's pin edge
# is slow to reach round the other macros. The capture flops on A_DOUT stay
# where the placer put them: moved to the pins, they spread the BIST compare
# along the macro and its paths missed by 3.7 ns at global route.
set block [ord::get_db_block]
set moved 0
foreach sram [instances_of $sram_master] {
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set driver NULL
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $sram} { continue }
      if {[$other isOutputSignal]} { set driver [$other getInst] } else { lappend others [$other getInst] }
    }
    if {$driver eq "NULL" || ![[$driver getMaster] isCore]} { continue }
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { continue }
    set group [list $driver]
    foreach cell [lsort -unique $others] {
      if {$cell eq $driver} { continue }
      if {![[$cell getMaster] isCore] || [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        set group {}
        break
      }
      lappend group $cell
    }
    if {[llength $group] == 0 || [llength $group] > 3} { continue }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { continue }
    set gap [dbu [expr {$macro_halo + 1.0}]]
    set core [$block getCoreArea]
    foreach cell $group {
      set height [[$cell getMaster] getHeight]
      set cell_x [expr {min($x, [$core xMax] - [[$cell getMaster] getWidth])}]
      if {$y - [$box yMin] > [$box yMax] - $y} {
        set cell_y [expr {[$box yMax] + $gap}]
      } else {
        set cell_y [expr {[$box yMin] - $gap - $height}]
      }
      $cell setLocation $cell_x $cell_y
      incr moved
    }
  }
}
puts "SRAM input drivers moved: $moved"

# figures
estimate_parasitics -placement
set report [open $build/4_place.rpt w]
set hpwl 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set box [$net getTermBBox]
  set hpwl [expr {$hpwl + [$box dx] + [$box dy]}]
}
lassign [cell_area] cell_count cell_area
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { incr buffers }
}
set lines [list \
  [format "placed cells         %d (%d buffers)" $cell_count $buffers] \
  [format "cell area            %.0f um2" $cell_area] \
  [format "HPWL                 %.3f m" [expr {[microns $hpwl] * 1e-6}]]]
foreach clock [all_clocks] {
  set path [find_timing_paths -path_group [get_name $clock] -path_delay max]
  if {[llength $path] > 0} {
    lappend lines [format "worst slack %-8s %.3f ns" [get_name $clock] \
      [get_property [lindex $path 0] slack]]
  }
}
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
report_tns
report_wns
report_design_area

save_stage 4_place.odb
