# Filler cells, then detailed route
source flow/common.tcl
source flow/backend.tcl
source flow/reports.tcl
set_thread_count $backend_thread_count

load_stage 6_grt.odb
set block [ord::get_db_block]

# Fill goes in before the router, so it routes around the fill's own
# shapes. Decap cells are left out, since they can break Metal1 spacing.
filler_placement $fill_cells
check_placement -verbose
global_connect

set route_args [list -output_drc $build/7_route_drc.rpt -output_maze $build/7_route_maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Antennas left after routing: diodes need room, so the fill is taken out
# for the repair and put back before the router runs again.
set rounds 0
while {[check_antennas] > 0 && $rounds < 2} {
  remove_fillers
  repair_antennas $diode_cell -iterations 1
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $build/7_route_antennas.rpt

save_stage 7_route.odb

# figures
set violations 0
if {[file exists $build/7_route_drc.rpt]} {
  set drc [open $build/7_route_drc.rpt]
  set violations [llength [regexp -all -inline {violation type} [read $drc]]]
  close $drc
}
set report [open $build/7_route.rpt w]
foreach line [list "router violations    $violations" "antenna rounds       $rounds"] {
  puts $line
  puts $report $line
}
close $report
report_design_area
