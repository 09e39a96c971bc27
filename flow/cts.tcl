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
