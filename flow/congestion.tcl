# Congestion of the placed die: legalize a copy and route it globally
source flow/common.tcl

load_stage 4_place.odb
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment

detailed_placement
check_placement
global_route -allow_congestion -verbose -congestion_report_file $build/5_congestion_markers.rpt

estimate_parasitics -global_routing
report_tns
report_wns
foreach clock [all_clocks] {
  set path [find_timing_paths -path_group [get_name $clock] -path_delay max]
  if {[llength $path] > 0} {
    puts [format "worst slack %-8s %.3f ns" [get_name $clock] [get_property [lindex $path 0] slack]]
  }
}
report_checks -path_delay max -group_path_count 5 -format end
