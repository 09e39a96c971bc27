# HEADWATER-EDPB sign-off limits for the panel timing ECO on the released chip, from the specification (the same limits as the chip)
kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling: twice the 32,000-cell estimate
cells = 64000

# setup at slow, hold at slow and fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# 2% static drop at 1.25 times the 1080p60 full-motion workload power
[limits]
ir_drop_pct = 1.6

# signals on Metal1 to Metal5, grid up to TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# filled chip
[decks]
density = true

# clocks: 3% of the period for setup, 50 ps for hold
[[timing.clock]]
name = ["link_clk"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
period_ns = 8.230
uncertainty_ns = [0.05, 0.247]

[[timing.clock]]
name = ["tmds_clk"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.364]

[[timing.clock]]
name = ["hdmi_clk"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
period_ns = 6.060
uncertainty_ns = [0.05, 0.182]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# JTAG and scan ports, against TCK at the pin
[[timing.port]]
name = ["tdi", "tms"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_ns = [0.0, 18.0]
against = "pin"

[[timing.port]]
name = ["spi_sclk", "spi_cs_n", "spi_mosi", "edp_hpd", "hdmi_5v", "sr_inhibit", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 18.0]
against = "pin"

[[timing.port]]
name = ["tdo"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
output_ns = [0.0, 16.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["spi_miso", "hdmi_hpd", "panel_vdd_en", "panel_bl_en", "sr_active", "link_ready"]
modes = ["shift"]
output_ns = [0.0, 16.0]
load_ff = 10000
against = "pin"

# board load on every output
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
load_ff = 10000

# sustained input rate at 1080p60, from the bench's 1080p60 runs
[[goal]]
figure = "bench_min_pixels_per_tmds_cycle"
min = 2.0

# outline from RTL freeze: the 2716 um square die on which the L starts at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 7376656
