# Link clock insertion delay of a stage's database at one corner, against its limit
#
# REPORT_DB names the database in the build folder and CORNER the corner.
# REPORT_SPEF, when set, gives the parasitics; otherwise they are estimated
# from the global route or the placement. Exit status 1 when the insertion is
# over the limit, 2 when it cannot be measured.
source flow/common.tcl
source flow/backend.tcl
source flow/reports.tcl

set corner $::env(CORNER)
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
if {[catch {
  load_stage_corners $::env(REPORT_DB) [list $corner]
  read_constraints_built
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source $platform/setRC.tcl
    if {[grt::have_routes]} {
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
  }
} message]} {
  puts "FAIL: cannot load $::env(REPORT_DB) at $corner: $message"
  exit 2
}

# Every link clock sink, the SRAMs' clock pins among them. TCK reaches the
# same sinks through the clock mux unless the test mode is held off, and
# arrivals do not tell the clocks apart.
if {[catch {
  set_case_analysis 0 [get_pins u_core.u_test_mode_root/X]
  report_clock_latency -clocks {link_clk tmds_clk}
  set start [get_property [get_pins u_phy/LINK_CLK] arrival_max_rise]
  set sinks [get_pins -of_objects [all_registers -clock link_clk] -filter "is_clock==1"]
  set latest ""
  set earliest ""
  set macro_sinks 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} { continue }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} { incr macro_sinks }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  unset_case_analysis [get_pins u_core.u_test_mode_root/X]
} message]} {
  puts "FAIL: cannot measure the insertion: $message"
  exit 2
}
if {$start eq "" || $latest eq ""} {
  puts "FAIL: no link clock arrival at u_phy/LINK_CLK or at any sink"
  exit 2
}
set macro_pins [expr {2 * [llength [instances_of $sram_master]]}]
if {$macro_sinks != $macro_pins} {
  puts "FAIL: $macro_sinks SRAM clock pins among the sinks, expected $macro_pins"
  exit 2
}

set insertion [expr {$latest - $start}]
puts [format "link clock sinks %d, %d of them SRAM clock pins, earliest %.3f ns (%s)" \
  [llength $sinks] $macro_sinks [expr {$earliest - $start}] $earliest_pin]
set verdict [expr {$insertion <= $link_insertion_limit ? "within" : "over"}]
puts [format "link clock insertion %.3f ns at %s, %s the %.1f ns limit (%s)" \
  $insertion $corner $verdict $link_insertion_limit $latest_pin]
exit [expr {$verdict eq "within" ? 0 : 1}]
