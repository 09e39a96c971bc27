# One round of repair on the routed database: slew, capacitance, setup and
# hold on its extracted parasitics, then incremental placement and routing and
# a new extraction. The stage rule repeats rounds until one reports clean.
source flow/common.tcl
source flow/backend.tcl
source flow/reports.tcl
set_thread_count $backend_thread_count

set round $::env(ECO_ROUND)
set input $::env(ECO_INPUT)
set output 8_eco_$round
set corners {slow fast}
load_stage_corners $input.odb $corners
read_constraints_built
source $platform/setRC.tcl
set_fitted_rc $corners
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Corner parasitics from a nominal SPEF, scaled as sign-off scales them
proc read_corner_parasitics {nominal stem} {
  global capacitance_scale corners
  foreach corner $corners {
    set scale [dict get $capacitance_scale $corner]
    set in [open $nominal]
    set text [read $in]
    close $in
    regsub -line {^\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text
    set scaled ${stem}_$corner.spef
    set out [open $scaled w]
    puts -nonewline $out $text
    close $out
    read_spef -corner $corner $scaled
  }
}

# Setup and hold by clock and corner, with the electrical misses
proc endpoint_slacks {clock corner delay} {
  set paths [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths { set total [expr {$total + [get_property $path slack]}] }
  set worst [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner]
  if {[llength $worst] == 0} { return [list 0.0 0.0 0] }
  return [list [get_property [lindex $worst 0] slack] $total [llength $paths]]
}

# The output pads face the board's 10 pF and are judged against it, not
# against their Liberty limits, so they are left out of the count.
proc check_violators {corner check} {
  sta::redirect_string_begin
  report_check_types $check -violators -scenes $corner -max_count 100000
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {[string match *(VIOLATED)* $line] && ![string match u_pad_*/pad* [string trim $line]]} { incr count }
  }
  return $count
}

proc timing_summary {label} {
  global corners build output
  set lines {}
  set clean 1
  foreach corner $corners {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      lassign [endpoint_slacks $name $corner max] setup_wns setup_tns setup_count
      lassign [endpoint_slacks $name $corner min] hold_wns hold_tns hold_count
      if {$setup_count > 0 || $hold_count > 0} { set clean 0 }
      lappend lines [format "%-6s %-5s %-9s setup %8.3f %9.3f %5d   hold %8.3f %9.3f %5d" \
        $label $corner $name $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]
    }
  }
  foreach corner $corners {
    set slews [check_violators $corner -max_slew]
    set caps [check_violators $corner -max_capacitance]
    if {$slews > 0 || $caps > 0} { set clean 0 }
    lappend lines [format "%-6s %-5s slew violations %d, capacitance violations %d" $label $corner $slews $caps]
  }
  set report [open $build/${output}_timing.rpt a]
  puts $report [join $lines "\n"]
  close $report
  puts [join $lines "\n"]
  return $clean
}

file delete -force $build/${output}_timing.rpt

# routed parasitics, extracted in a session of their own
read_corner_parasitics $build/$input.spef $build/${output}_before
foreach corner $corners {
  report_check_types -max_slew -max_capacitance -violators -scenes $corner
}

# tdo misses by the pad's own delay and needs a change of launch edge, pad or
# budget, so it is left out of this round's repair and figures.
report_checks -to [get_ports tdo] -scenes slow -format end
set_false_path -to [get_ports tdo]
set clean_before [timing_summary before]

# The fill goes back after the router, as in the route stage.
remove_fillers

# Placement and connections before repair, to find what the repair touched
proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_snapshot {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

set cells_before [cell_snapshot $block]
set nets_before [net_snapshot $block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Repair on the extracted parasitics. A net that the repair creates has no
# parasitics until it is routed (EST-0027), so a buffer that it adds sees only
# a placement estimate: a buffer on a net that goes round an SRAM reads short
# until the next round extracts it. Setup is therefore repaired only by
# sizing and pin swaps, which keep the nets, and hold buffers sit beside their
# load with next to no wire. A round that starts clean changes nothing.
# Slew and capacitance are not
# repaired here: repair_design also buffers every net over the fanout limit,
# which sign-off does not judge, and has no switch to leave them. Its
# buffers twice took routed setup from about +0.2 to -0.6 and -0.9 ns.
if {!$clean_before} {
  set start [clock seconds]
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -verbose
  puts "repair_timing -setup: [expr {[clock seconds] - $start}] s"
  set start [clock seconds]
  repair_timing -hold -hold_margin $hold_margin -verbose
  puts "repair_timing -hold: [expr {[clock seconds] - $start}] s"
}

# Capacitance by upsizing
# A driver over its capacitance limit on the extraction gets the next drive
# strength of its own cell, since the stronger cells of a family carry twice
# the limit. The net and its wire stay, so the extracted load still holds.
proc capacitance_drivers {corner} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -scenes $corner -max_count 100000
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5 || [lindex $fields 4] ne "(VIOLATED)"} { continue }
    set pin [lindex $fields 0]
    if {[string match u_pad_*/pad $pin]} { continue }
    lappend drivers [string range $pin 0 [expr {[string last / $pin] - 1}]]
  }
  return $drivers
}

set upsized [dict create]
foreach corner $corners {
  foreach name [capacitance_drivers $corner] {
    if {[dict exists $upsized $name]} { continue }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      # the database keeps the netlist's escapes before bus brackets
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      puts "ERROR: capacitance driver $name is not in the database"
      exit 1
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> family drive]} {
      puts "capacitance driver $name ($master) has no drive strength in its name"
      continue
    }
    set stronger ""
    foreach candidate [lsort -dictionary [get_lib_cells ${family}*]] {
      set candidate [get_name $candidate]
      if {![regexp "^${family}(\\d+)\$" $candidate -> size] || $size <= $drive} { continue }
      set barred 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $candidate]} { set barred 1 }
      }
      if {$barred} { continue }
      set stronger $candidate
      break
    }
    if {$stronger eq ""} {
      puts "capacitance driver $name ($master) has no stronger cell"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    dict set upsized $name $stronger
    puts "capacitance driver $name: $master to $stronger"
  }
}

# Only new and resized cells move: the rest is locked for the legalizer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} { continue }
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of every net whose pins changed or moved are rerouted from scratch.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name pins} [net_snapshot $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO nets: [dict size $touched], wires destroyed: $destroyed"
global_route -end_incremental -congestion_report_file $build/${output}_congestion.rpt

# Detailed route, with antenna rounds as in the route stage, unless the
# repair changed nothing.
set violations 0
set rounds 0
if {[dict size $touched] > 0} {
  set route_args [list -output_drc $build/${output}_drc.rpt -output_maze $build/${output}_maze.log \
    -drc_report_iter_step 5 -verbose 1]
  set start [clock seconds]
  detailed_route {*}$route_args
  puts "detailed_route: [expr {[clock seconds] - $start}] s"
  while {[check_antennas] > 0 && $rounds < 2} {
    repair_antennas $diode_cell -iterations 1
    detailed_placement
    global_connect
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $build/${output}_antennas.rpt
  if {[file exists $build/${output}_drc.rpt]} {
    set drc [open $build/${output}_drc.rpt]
    set violations [llength [regexp -all -inline {violation type} [read $drc]]]
    close $drc
  }
}

filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage $output.odb

# figures on a new extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/$output.spef
read_corner_parasitics $build/$output.spef $build/${output}_after
set clean [timing_summary after]
foreach corner $corners {
  report_check_types -max_slew -max_capacitance -violators -scenes $corner
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

lassign [cell_area] cell_count cell_area
set report [open $build/$output.rpt w]
foreach line [list \
  "round                $round" \
  [format "cells                %d" $cell_count] \
  [format "cell area            %.0f um2" $cell_area] \
  "ECO nets             [dict size $touched]" \
  "router violations    $violations" \
  "antenna rounds       $rounds" \
  "clean                [expr {$clean ? "yes" : "no"}]"] {
  puts $line
  puts $report $line
}
close $report
