# Clock trees, then setup and hold repair against the built trees
source flow/common.tcl
source flow/backend.tcl
source flow/reports.tcl
set_thread_count $backend_thread_count

load_stage_corners 4_2_detail.odb {slow fast}
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Trees for the link clock from its mux, the lane datapath below its gate, the
# TMDS clock from its mux and TCK from its pad. The root net needs a buffer
# distance, since the fanout limit of 8 holds on clock nets too.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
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
