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

# With the test mode free, TCK and the TMDS clock both reach the front end's
# flops through the TMDS clock mux, and the scan enable arrives there on TCK.
# On silicon only one of them clocks those flops at a time, so the pair is
# bounded like the other crossings and its hold is left out.
set_max_delay 8.0 -from [get_clocks tck] -to [get_clocks tmds_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks tck] -to [get_clocks tmds_clk]

# The scan enable reaches the flops through a gate that the test mode opens,
# and with the test mode on those flops run on TCK. Paths through the gate,
# from the pin or from the test mode register, to flops on the link or TMDS
# clock are never exercised.
set_false_path -through [get_pins u_core.u_scan_enable_gate/X] -to [get_clocks {link_clk tmds_clk}]

# The board pins that scan shares have no clock in functional mode, where each
# is bounded to 8 ns between its pad and a synchronizer or flop. Here they also
# carry the tester's delays against TCK, which count into these paths, so the
# same bound reads 18 + 8 ns in and 16 + 8 ns out.
set_max_delay 26.0 -from [get_ports {rst_n spi_sclk spi_cs_n spi_mosi edp_hpd hdmi_5v sr_inhibit}] \
  -to [get_clocks {link_clk tmds_clk}] -ignore_clock_latency
set_max_delay 24.0 -from [get_clocks {link_clk tmds_clk}] \
  -to [get_ports {irq_n spi_miso hdmi_hpd panel_vdd_en panel_bl_en sr_active link_ready}] -ignore_clock_latency

# The test mode is set over JTAG and then held for the whole test, and each
# mode's own constraints hold it constant. Its paths are not timed here
# either, so that repair leaves the test mode's fan-out alone.
set_false_path -through [get_pins u_core.u_test_mode_root/X]
