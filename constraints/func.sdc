# Functional mode: video, link, SPI and the TAP all running
source constraints/edpb_clocks.sdc

# test mode off: the clock muxes pass the PHY clocks, resets come through their synchronizers
set_case_analysis 0 [get_pins u_core.u_test_mode_root/X]

source constraints/edpb_crossings.sdc

# JTAG against TCK at the pins
set_input_delay -clock tck -max 18.0 [get_ports {tdi tms}]
set_input_delay -clock tck -min 0.0 [get_ports {tdi tms}]
set_output_delay -clock tck -max 16.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# Pins with no clock at the board: the resets, the SPI pins, which the link clock
# oversamples, and the status inputs all enter through synchronizers.
set_max_delay 8.0 -from [get_ports {rst_n trst_n spi_sclk spi_cs_n spi_mosi edp_hpd hdmi_5v sr_inhibit}] -ignore_clock_latency
set_false_path -hold -from [get_ports {rst_n trst_n spi_sclk spi_cs_n spi_mosi edp_hpd hdmi_5v sr_inhibit}]

# Status outputs and SPI data out have no clock at the board; each leaves a flop
# and must reach its pad within a link period.
set_max_delay 8.0 -to [get_ports {irq_n spi_miso hdmi_hpd panel_vdd_en panel_bl_en sr_active link_ready}] -ignore_clock_latency
set_false_path -hold -to [get_ports {irq_n spi_miso hdmi_hpd panel_vdd_en panel_bl_en sr_active link_ready}]
