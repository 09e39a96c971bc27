# Hand-off views: one session for each corner, and one for each mode's SDC
source flow/common.tcl
source flow/backend.tcl
source flow/reports.tcl
set_thread_count $backend_thread_count
set handoff $::env(HANDOFF)

# A mode's constraints, as read on the final netlist
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  load_stage final.odb
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $handoff/edpb_chip_$mode.sdc
  exit
}

# A corner's timing view, from its own parasitics and the functional mode
set corner $::env(HANDOFF_CORNER)
load_stage_corners final.odb [list $corner]
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef

report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_clock_latency -clocks link_clk
lassign [link_insertion 0] insertion sink
set verdict [expr {$insertion <= $link_insertion_limit ? "within" : "over"}]
puts [format "link clock insertion %.3f ns at %s, %s the %.1f ns limit (%s)" \
  $insertion $corner $verdict $link_insertion_limit $sink]

write_timing_model -library_name edpb_chip_$corner -cell_name edpb_chip $handoff/edpb_chip_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/edpb_chip.lef
}
