# Figures that the back-end stages print, and their report files

# Insertion delay of the link clock, from the PHY's LINK_CLK pin to its
# latest sink, at the slowest corner loaded.
proc link_insertion {{hold_test_mode 1}} {
  # TCK reaches the same sinks through the clock mux unless the test mode is
  # held off, and arrivals do not tell the clocks apart.
  if {$hold_test_mode} { set_case_analysis 0 [get_pins u_core.u_test_mode_root/X] }
  set start [get_property [get_pins u_phy/LINK_CLK] arrival_max_rise]
  set latest 0.0
  set latest_pin ""
  foreach pin [get_pins -of_objects [all_registers -clock link_clk] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  if {$hold_test_mode} { unset_case_analysis [get_pins u_core.u_test_mode_root/X] }
  return [list [expr {$latest - $start}] $latest_pin]
}

proc worst_slacks {} {
  set lines {}
  foreach clock [all_clocks] {
    set path [find_timing_paths -path_group [get_name $clock] -path_delay max]
    if {[llength $path] > 0} {
      lappend lines [format "setup slack %-8s %.3f ns" [get_name $clock] [get_property [lindex $path 0] slack]]
    }
    set path [find_timing_paths -path_group [get_name $clock] -path_delay min]
    if {[llength $path] > 0} {
      lappend lines [format "hold slack  %-8s %.3f ns" [get_name $clock] [get_property [lindex $path 0] slack]]
    }
  }
  return $lines
}

# Slack, cell count and area: printed, and written to the stage's report.
proc write_stage_report {name {extra {}}} {
  global build
  lassign [cell_area] cell_count cell_area
  set lines [list \
    [format "cells                %d" $cell_count] \
    [format "cell area            %.0f um2" $cell_area] \
    "setup WNS / TNS      [sta::format_time [sta::worst_slack_cmd max] 3] / [sta::format_time [sta::total_negative_slack_cmd max] 3] ns" \
    "hold WNS / TNS       [sta::format_time [sta::worst_slack_cmd min] 3] / [sta::format_time [sta::total_negative_slack_cmd min] 3] ns"]
  set lines [concat $lines [worst_slacks] $extra]
  set report [open $build/$name.rpt w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}
