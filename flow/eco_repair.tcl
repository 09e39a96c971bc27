# Panel timing ECO: slew, capacitance, fanout, setup and hold of the new cones
# on placement estimates, before they are routed
source flow/common.tcl
source flow/backend.tcl
source flow/reports.tcl
set_thread_count $backend_thread_count

load_stage_corners eco_1_cones.odb {slow fast}
read_constraints_built
source $platform/setRC.tcl
set_fitted_rc {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The repair may change only the nets that have lost their wires, the ECO's
# own cells and the cells on those nets: the rest is routed and stays as
# released.
set free_cells [dict create]
set new_cells [dict create]
set file [open $build/eco_1_added.txt]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    dict set free_cells [lindex $line 0] 1
    dict set new_cells [lindex $line 0] 1
  }
}
close $file
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set released_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} { continue }
  if {[$net getWire] eq "NULL"} {
    foreach iterm [$net getITerms] { dict set free_cells [[$iterm getInst] getName] 1 }
  } else {
    $net setDoNotTouch 1
    lappend released_nets $net
  }
}
set released_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend released_insts $inst
  }
}
puts "held: [llength $released_insts] cells, [llength $released_nets] nets"

# tdo misses by its pads alone, as in the release's repair stage.
set_false_path -to [get_ports tdo]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set start [clock seconds]
repair_design -verbose
puts "repair_design: [expr {[clock seconds] - $start}] s"

# The new cones read 0.25 ns worse on the extraction of their routed wires
# than on these estimates (+0.156 before routing, -0.090 after), so setup is
# repaired with the tree stage's margin rather than the global route's.
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
puts "repair_timing -setup: [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin -verbose
puts "repair_timing -hold: [expr {[clock seconds] - $start}] s"

foreach inst $released_insts { $inst setDoNotTouch 0 }
foreach net $released_nets { $net setDoNotTouch 0 }

# Only new and resized cells move: the rest is locked for the legalizer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $new_cells $name] || ![dict exists $masters $name]} { continue }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

save_stage eco_2_repair.odb

# figures
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_stage_report eco_2_repair
report_design_area
