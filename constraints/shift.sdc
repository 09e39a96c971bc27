# Scan shift: every scan flop on TCK through the clock muxes
source constraints/edpb_clocks.sdc

# test mode on; scan enable stays free so that its switching is timed
set_case_analysis 1 [get_pins u_core.u_test_mode_root/X]

source constraints/edpb_crossings.sdc
source constraints/edpb_scan_ports.sdc

# scan enable changes between shift and capture within the tester's window
set_input_delay -clock tck -max 18.0 [get_ports scan_en]
set_input_delay -clock tck -min 0.0 [get_ports scan_en]
