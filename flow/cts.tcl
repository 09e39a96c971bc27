# Clock trees, then setup and hold repair against the built trees
source flow/common.tcl
source flow/backend.tcl
source flow/reports.tcl
set_thread_count $backend_thread_count

load_stage_corners 4_2_detail.odb {slow fast}
read_constraints
source $platform/setRC.tcl
set_fitted_rc {slow fast}
set_dont_use $dont_use_cells

# Trees for the link clock from its mux, the lane datapath below its gate, the
# TMDS clock from its mux and TCK from its pad. The root net needs a buffer
# distance, since the fanout limit of 8 holds on clock nets too.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_macro_cluster_size -macro_clustering_max_diameter $cts_macro_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -apply_ndr none
report_cts

# Leaf buffers far from their sinks
# The tree builder can leave a leaf buffer on the far side of an SRAM from the
# registers that it drives, since it keeps buffers off the macro. The wire
# then goes round the macro, where placement estimates see a straight line
# (206 ps of clock slew at the TAP's shift register after routing). A leaf
# buffer more than cts_leaf_reach outside its sinks' box goes to their
# centroid, and the legalizer finds its site.
set block [ord::get_db_block]

# TDO launch flop on the TCK pad's own net
# TDO launches on TCK's falling edge through the 30 mA pad into 10 pF and
# misses its 16 ns output delay by the pads alone. The flop and the inverter
# on its clock leave the tree for the pad's net and go next to the TDO pad,
# beside the SRAM below it, which saves the tree's insertion. Paths into the
# flop start at TCK's rising edge, half a cycle earlier.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "net [$net getName] has no driver"
}
set tdo_flop [$block findInst {tdo_core$_DFF_NN0_}]
if {$tdo_flop eq "NULL"} { error "no TDO launch flop" }
set tdo_clock_inverter [[driver_of [[$tdo_flop findITerm CLK] getNet]] getInst]
if {![string match sg13g2_inv* [[$tdo_clock_inverter getMaster] getName]]} {
  error "the TDO flop's clock comes from [[$tdo_clock_inverter getMaster] getName], not an inverter"
}
set tck_pad [$block findInst u_pad_tck]
set tdo_pad [$block findInst u_pad_tdo]
set inverter_input [$tdo_clock_inverter findITerm A]
set old_clock_net [$inverter_input getNet]
$inverter_input disconnect
$inverter_input connect [[$tck_pad findITerm p2c] getNet]
lassign [[$tdo_pad findITerm c2p] getAvgXY] found tdo_x tdo_y
set flop_x $tdo_x
set flop_y [expr {[[$block getCoreArea] yMax] - [dbu 10.0]}]
set step [dbu 5.0]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || $flop_x < [$box xMin] || $flop_x > [$box xMax] ||
      $flop_y < [$box yMin] || $flop_y > [$box yMax]} { continue }
  if {[$box xMax] - $flop_x < $flop_x - [$box xMin]} {
    set flop_x [expr {[$box xMax] + [dbu $macro_halo] + $step}]
  } else {
    set flop_x [expr {[$box xMin] - [dbu $macro_halo] - 4 * $step}]
    set step [expr {-$step}]
  }
}
$tdo_flop setLocation $flop_x $flop_y
$tdo_clock_inverter setLocation [expr {$flop_x + $step}] $flop_y
puts "TDO flop moved to ([microns $flop_x], [microns $flop_y]), its clock from [$old_clock_net getName] to the TCK pad's net"

set relocated 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} { continue }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
  set points {}
  set leaf 1
  foreach load [[$output getNet] getITerms] {
    if {$load eq $output} { continue }
    if {[string match clkbuf_* [[$load getInst] getName]]} { set leaf 0 }
    lassign [$load getAvgXY] found x y
    if {$found} { lappend points [list $x $y] }
  }
  if {!$leaf || [llength $points] == 0} { continue }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lassign [$output getAvgXY] found x y
  set reach [dbu $cts_leaf_reach]
  if {$x >= [tcl::mathfunc::min {*}$xs] - $reach && $x <= [tcl::mathfunc::max {*}$xs] + $reach &&
      $y >= [tcl::mathfunc::min {*}$ys] - $reach && $y <= [tcl::mathfunc::max {*}$ys] + $reach} {
    continue
  }
  set centre_x [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$xs] / double([llength $xs])}]]}]
  set centre_y [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys])}]]}]
  puts "leaf buffer [$inst getName] moved from ([microns $x], [microns $y]) to ([microns $centre_x], [microns $centre_y])"
  $inst setLocation $centre_x $centre_y
  incr relocated
}
puts "leaf buffers moved: $relocated"

# A register whose clock driver lies across a macro from it gets a wire that
# runs round the macro: u_line_ram[1].pin_data[63], left on a branch net
# below u_line_ram[2], got 1,280 um of clock wire and 164.59 ps of slew. Such
# a register moves to the nearest leaf buffer of its own tree that is on its
# side and has room under the fanout limit. A leaf is one buffer later than
# the branch, the same latency as the registers round it.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc across_macro {x1 y1 x2 y2} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    set xs_overlap [expr {min($x1, $x2) < $bx1 && max($x1, $x2) > $bx0}]
    set ys_overlap [expr {min($y1, $y2) < $by1 && max($y1, $y2) > $by0}]
    if {$xs_overlap && min($y1, $y2) < $by0 && max($y1, $y2) > $by1} { return 1 }
    if {$ys_overlap && min($x1, $x2) < $bx0 && max($x1, $x2) > $bx1} { return 1 }
  }
  return 0
}
proc tree_root {net_name} {
  if {[regexp {^clknet_(?:leaf_[0-9]+|[0-9]+_[0-9]+_(?:_leaf|[0-9]+))_(.+)$} $net_name -> root]} {
    return $root
  }
  return ""
}
# leaf nets of each tree: driven by a clock buffer, no clock buffer among the loads
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    set root [tree_root [$net getName]]
    if {$root eq ""} { continue }
    set leaf 1
    foreach load [$net getITerms] {
      if {$load ne $iterm && [string match clkbuf_* [[$load getInst] getName]]} { set leaf 0 }
    }
    if {$leaf} { dict lappend leaves $root [list $iterm $net] }
  }
}
set rehomed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} { continue }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
    set net [$output getNet]
    set root [tree_root [$net getName]]
    if {$root eq "" || ![dict exists $leaves $root]} { continue }
    lassign [$output getAvgXY] found dx dy
    foreach load [$net getITerms] {
      if {$load eq $output || [string match clkbuf_* [[$load getInst] getName]]} { continue }
      if {[[[$load getInst] getMaster] isBlock]} { continue }
      lassign [$load getAvgXY] found lx ly
      if {!$found || ![across_macro $dx $dy $lx $ly]} { continue }
      set best ""
      set best_distance 0
      foreach candidate [dict get $leaves $root] {
        lassign $candidate leaf_output leaf_net
        if {$leaf_net eq $net} { continue }
        if {[llength [$leaf_net getITerms]] - 1 >= $cts_cluster_size} { continue }
        lassign [$leaf_output getAvgXY] found cx cy
        if {[across_macro $cx $cy $lx $ly]} { continue }
        set distance [expr {abs($cx - $lx) + abs($cy - $ly)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf_net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        puts "register [[$load getInst] getName] lies across a macro from its clock driver, and no leaf on its side has room"
        continue
      }
      puts "register [[$load getInst] getName] moved from [$net getName] to [$best getName] ([microns $best_distance] um away)"
      $load disconnect
      $load connect $best
      incr rehomed
    }
  }
}
puts "registers moved to a leaf on their side of a macro: $rehomed"

# SRAM clock pins far from their driver
# The tree builder can hang a macro on a branch net: the CRC SRAM's clock
# pins were driven from 630 um away and read 0.42 ns of slew against their
# 0.38 ns limit at slow. Such a macro gets a buffer of its own beside its pins.
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $sram_master} { continue }
  set clock_pin [$inst findITerm A_CLK]
  set net [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  lassign [[driver_of $net] getAvgXY] found driver_x driver_y
  if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= [dbu $cts_macro_reach]} { continue }
  set pins {}
  foreach load [$net getITerms] {
    if {[$load getInst] eq $inst} { lappend pins [get_pins [$load getName]] }
  }
  insert_buffer -buffer_cell $cts_macro_buffer -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [microns $pin_x] [microns $pin_y]] \
    -buffer_name clkbuf_macro_$macro_buffers -net_name clknet_macro_$macro_buffers
  puts "[$inst getName]: clock buffer beside its pins, [microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]] um from [[[driver_of $net] getInst] getName]"
  incr macro_buffers
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# before repair
estimate_parasitics -placement
read_constraints_built
estimate_parasitics -placement
report_tns
report_wns
report_tns -min
report_worst_slack -min
foreach corner {slow fast} {
  report_clock_latency -clocks link_clk -scenes $corner
}

# repair, setup first
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect

# figures
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
lassign [link_insertion] insertion sink
write_stage_report 5_cts [list \
  [format "link clock insertion %.3f ns from LINK_CLK at the worst corner (%s)" $insertion $sink]]
report_design_area

save_stage 5_cts.odb
