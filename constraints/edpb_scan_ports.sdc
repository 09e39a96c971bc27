# Tester timing against TCK at the pins, shared by shift and capture

# JTAG
set_input_delay -clock tck -max 18.0 [get_ports {tdi tms}]
set_input_delay -clock tck -min 0.0 [get_ports {tdi tms}]
set_output_delay -clock tck -max 16.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# scan inputs, reset and the other pins the tester drives
set_input_delay -clock tck -max 18.0 [get_ports {spi_sclk spi_cs_n spi_mosi edp_hpd hdmi_5v sr_inhibit rst_n}]
set_input_delay -clock tck -min 0.0 [get_ports {spi_sclk spi_cs_n spi_mosi edp_hpd hdmi_5v sr_inhibit rst_n}]

# scan outputs and the interrupt, strobed by the tester
set_output_delay -clock tck -max 16.0 [get_ports {spi_miso hdmi_hpd panel_vdd_en panel_bl_en sr_active link_ready irq_n}]
set_output_delay -clock tck -min 0.0 [get_ports {spi_miso hdmi_hpd panel_vdd_en panel_bl_en sr_active link_ready irq_n}]

# TAP reset: held high by the tester through a scan test
set_max_delay 8.0 -from [get_ports trst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports trst_n]
