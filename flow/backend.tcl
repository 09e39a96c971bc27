# Settings of the stages from detailed placement to the GDS

# OpenROAD runs on 8 threads from here on.
set backend_thread_count 8
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# clock tree
# The kit's Liberty limits every net to a fanout of 8, clock nets too.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 250
set cts_leaf_reach 50
# An SRAM's two clock pins lie 1.5 um apart. One leaf for each macro keeps a
# leaf from reaching a macro in another row round the ones between: with
# clusters of four, u_line_ram[5]'s clock came from the channel above
# u_line_ram[4] over 1,819 um of wire.
set cts_macro_cluster_size 2
set cts_macro_cluster_diameter 20
set cts_macro_reach 100
set cts_macro_buffer sg13g2_buf_16
set link_insertion_limit 2.7

# timing repair
set setup_margin 0.4
set hold_margin 0.05

# Margins of the slew and capacitance repair on global-route parasitics, in
# percent. Global route read 3.43 ns of slew on a net where the extraction of
# the routed database read 4.70 ns; most of that gap was the platform's
# Metal5 capacitance (0.086 fF/um against 0.190 extracted), which the fitted
# values below now replace. What stays is the router's own detours.
set route_slew_margin 25
set route_cap_margin 25

# Setup margin of the timing repair on global-route parasitics, in ns: the
# detailed router lays the south stack's nets longer than global route.
set route_setup_margin 0.15

# global route
# Metal2 carries most pin access, so it is held back hardest.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 10

# detailed route and fill
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# extraction, with the rules that sign-off uses; corners scale the capacitance
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Wire capacitance of the estimates, fitted to the extraction of a routed
# build (flow/layer_rc.tcl, written by scripts/fit_layer_rc.py) and scaled by
# corner as the extraction is. The platform's values read long nets at 0.76
# of their extraction, and nets mostly on Metal5 at 0.65, before the slow
# corner's 1.12. Resistance stays the platform's. Call after setRC.tcl.
source flow/layer_rc.tcl
proc set_fitted_rc {corners} {
  global fitted_layer_capacitance fitted_signal_capacitance capacitance_scale platform
  set in [open $platform/setRC.tcl]
  set text [read $in]
  close $in
  foreach corner $corners {
    set scale [dict get $capacitance_scale $corner]
    dict for {layer capacitance} $fitted_layer_capacitance {
      if {![regexp "set_layer_rc -layer $layer -resistance (\\S+)" $text -> resistance]} {
        error "no resistance for $layer in the platform's setRC.tcl"
      }
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    if {![regexp {set_wire_rc -signal -resistance (\S+)} $text -> resistance]} {
      error "no signal wire resistance in the platform's setRC.tcl"
    }
    set_wire_rc -corner $corner -signal -resistance $resistance \
      -capacitance [expr {$fitted_signal_capacitance * $scale}]
  }
}
