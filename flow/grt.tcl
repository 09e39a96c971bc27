# Global route, with antenna and timing repair on its parasitics
source flow/common.tcl
source flow/backend.tcl
source flow/reports.tcl
set_thread_count $backend_thread_count

load_stage_corners 5_cts.odb {slow fast}
read_constraints_built
source $platform/setRC.tcl
set_fitted_rc {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# PHY antenna diodes
# The PHY's abstract has no antenna values, so a net across its edge can break
# the rule in the GDS while check_antennas passes. A diode goes beside each of
# its core-side inputs and beside each gate that one of its outputs drives.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set diode_master [[ord::get_db] findMaster $diode_cell]
set phy [lindex [instances_of edpb_phy] 0]
set diodes 0
foreach iterm [$phy getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} { continue }
  set targets {}
  if {[$iterm isInputSignal]} {
    lappend targets $iterm
  } else {
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $phy} { lappend targets $load }
    }
  }
  foreach target $targets {
    lassign [pin_location $target] x y
    set diode [odb::dbInst_create $block $diode_master phy_antenna_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
puts "PHY antenna diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# global route
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/6_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end

# Slew and capacitance again, on the global routes. Nets that cross the
# macro rows go round the SRAMs, up to three times their placement length,
# which the repair at placement can't see: the BIST compare of the south
# macros and their BIST pins missed by up to 2.2 ns of slew after routing.
# The PHY's pad nets, from a port straight to the PHY, are left alone: the
# repair can't build their trees from the global routes (RSZ-0074).
set pad_nets {}
foreach iterm [$phy getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} { lappend pad_nets [get_nets [$net getName]] }
}
set_dont_touch $pad_nets
set start [clock seconds]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -verbose
puts "repair_design: [expr {[clock seconds] - $start}] s"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_grt_congestion_design.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
unset_dont_touch $pad_nets

# timing repair on the global routes, with a setup margin for what the
# detailed router adds round the SRAMs
repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $hold_margin \
  -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_grt_congestion_timing.rpt

# antennas
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $build/6_grt_antennas.rpt

# figures
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
lassign [link_insertion] insertion sink
write_stage_report 6_grt [list \
  "PHY antenna diodes   $diodes" \
  [format "link clock insertion %.3f ns from LINK_CLK at the worst corner (%s)" $insertion $sink]]
report_design_area

save_stage 6_grt.odb
