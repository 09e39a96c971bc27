# Panel timing ECO: global and detailed route of the nets that have no wires,
# antennas and fill
source flow/common.tcl
source flow/backend.tcl
source flow/reports.tcl
set_thread_count $backend_thread_count

load_stage eco_2_repair.odb
set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The incremental router of a new session knows only the nets made after
# its start: a net that an earlier stage left without wires is made again
# under its own name, with its pins, so that the router takes it.
global_route -start_incremental
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  lappend unrouted $net
}
foreach net $unrouted {
  set name [$net getName]
  set type [$net getSigType]
  $net rename "${name}_unrouted"
  set fresh [odb::dbNet_create $block $name]
  $fresh setSigType $type
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
}
puts "nets to route: [llength $unrouted]"
global_route -end_incremental -congestion_report_file $build/eco_3_congestion.rpt

set route_args [list -output_drc $build/eco_3_route_drc.rpt -output_maze $build/eco_3_route_maze.log \
  -drc_report_iter_step 5 -verbose 1]
set start [clock seconds]
detailed_route {*}$route_args
puts "detailed_route: [expr {[clock seconds] - $start}] s"

# antennas, as in the route stage
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas $diode_cell -iterations 1
  detailed_placement
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $build/eco_3_antennas.rpt

filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 7_route.odb

# figures
set violations 0
if {[file exists $build/eco_3_route_drc.rpt]} {
  set drc [open $build/eco_3_route_drc.rpt]
  set violations [llength [regexp -all -inline {violation type} [read $drc]]]
  close $drc
}
set report [open $build/eco_3_route.rpt w]
# every signal net with two pins or more must now have wires
set left 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr left }
}
foreach line [list "nets routed          [llength $unrouted]" "nets without wires   $left" \
  "router violations    $violations" "antenna rounds       $rounds"] {
  puts $line
  puts $report $line
}
close $report
report_design_area
