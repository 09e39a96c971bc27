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

# SRAM pin cells
# A cell whose signal pins, other than its inputs, serve one SRAM pin alone
# (an input register, the gate behind it, a capture flop) is moved beside
# that pin, just outside the halo, and legalized later. The placer sees no
# reason to, since its two nets are equally long wherever it sits between
# the logic and the macro, but the macro's pin edge is slow to reach round
# the other macros.
set block [ord::get_db_block]
set moved 0
foreach sram [instances_of $sram_master] {
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} { continue }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $sram || ![[$cell getMaster] isCore]} { continue }
      if {[string match sg13g2_tie* [[$cell getMaster] getName]]} { continue }
      lassign [$iterm getAvgXY] found x y
      if {!$found} { continue }
      set height [[$cell getMaster] getHeight]
      set gap [dbu [expr {$macro_halo + 1.0}]]
      if {$y - [$box yMin] > [$box yMax] - $y} {
        set y [expr {[$box yMax] + $gap}]
      } else {
        set y [expr {[$box yMin] - $gap - $height}]
      }
      $cell setLocation $x $y
      incr moved
    }
  }
}
puts "SRAM pin cells moved: $moved"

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
