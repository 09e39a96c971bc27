# Link clock insertion delay of a stage's database at one corner
source flow/common.tcl
source flow/backend.tcl
source flow/reports.tcl
set_thread_count $backend_thread_count

set corner $::env(CORNER)
load_stage_corners $::env(REPORT_DB) [list $corner]
read_constraints_built
source $platform/setRC.tcl
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set_case_analysis 0 [get_pins u_core.u_test_mode_root/X]
report_clock_latency -clocks {link_clk tmds_clk}
unset_case_analysis [get_pins u_core.u_test_mode_root/X]
lassign [link_insertion] insertion sink
set verdict [expr {$insertion <= $link_insertion_limit ? "within" : "over"}]
puts [format "link clock insertion %.3f ns at %s, %s the %.1f ns limit (%s)" \
  $insertion $corner $verdict $link_insertion_limit $sink]
