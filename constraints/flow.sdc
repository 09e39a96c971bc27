# Implementation constraints: functional and scan timing at once. The test mode
# is left free, so TCK reaches every scan flop through the clock muxes beside the
# functional clocks, and repair sees the shift paths' hold as well. Sign-off
# times each mode apart with its own case analysis.
source constraints/edpb_clocks.sdc
source constraints/edpb_crossings.sdc
source constraints/edpb_scan_ports.sdc

# scan enable within the tester's window, as in shift
set_input_delay -clock tck -max 18.0 [get_ports scan_en]
set_input_delay -clock tck -min 0.0 [get_ports scan_en]
