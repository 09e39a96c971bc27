# Scan capture: functional paths clocked by TCK through the clock muxes
source constraints/edpb_clocks.sdc

# test mode on and scan enable off for the capture pulse
set_case_analysis 1 [get_pins u_core.u_test_mode_root/X]
set_case_analysis 0 [get_ports scan_en]

source constraints/edpb_crossings.sdc
source constraints/edpb_scan_ports.sdc
