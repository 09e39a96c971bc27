# Clocks, uncertainty and derates shared by every mode

# link clock: PHY reference, passed to LINK_CLK by the PHY's clock arc
create_clock -name link_clk -period 8.230 [get_ports phy_refclk]
set_clock_uncertainty -setup 0.247 [get_clocks link_clk]
set_clock_uncertainty -hold 0.050 [get_clocks link_clk]

# HDMI clock and the character-pair clock that the PHY divides from it
create_clock -name hdmi_clk -period 6.060 [get_ports hdmi_clk_p]
set_clock_uncertainty -setup 0.182 [get_clocks hdmi_clk]
set_clock_uncertainty -hold 0.050 [get_clocks hdmi_clk]
create_generated_clock -name tmds_clk -source [get_ports hdmi_clk_p] -divide_by 2 [get_pins u_phy/TMDS_CLK]
set_clock_uncertainty -setup 0.364 [get_clocks tmds_clk]
set_clock_uncertainty -hold 0.050 [get_clocks tmds_clk]

# TAP clock, also the scan clock
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 1.200 [get_clocks tck]
set_clock_uncertainty -hold 0.050 [get_clocks tck]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board: the PHY's clock pads are driven by the board's clock buffers. Each
# pad with its receiver is 1.5 pF, over the 1.2 pF that a buf_4 may drive, so
# a buf_8 stands for the board's buffer. The Liberty views are written without
# it, since the integrator's own model of that buffer drives the pins.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {phy_refclk hdmi_clk_p}]
}
set_load 10.0 [all_outputs]
set_input_transition 0.5 [all_inputs]
