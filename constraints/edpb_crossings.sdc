# Bounds on the crossings between the asynchronous clocks. Every crossing goes
# through a two-flop synchronizer, a Gray pointer or a value held steady while a
# synchronized flag qualifies it, so hold is not checked across them and the
# setup bound keeps each path within one link period.

# pixel FIFO pointers, its cross resets and the TMDS cycle count
set_max_delay 8.0 -from [get_clocks tmds_clk] -to [get_clocks link_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks tmds_clk] -to [get_clocks link_clk]
set_max_delay 8.0 -from [get_clocks link_clk] -to [get_clocks tmds_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks tmds_clk]

# BIST start toggle into the link domain, done flag and held results back to the TAP
set_max_delay 8.0 -from [get_clocks tck] -to [get_clocks link_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks tck] -to [get_clocks link_clk]
set_max_delay 8.0 -from [get_clocks link_clk] -to [get_clocks tck] -ignore_clock_latency
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks tck]

# TX_LOCK is asynchronous at the PHY and enters through a synchronizer. Hold
# is not timed, since the first stage may take a change a cycle early or
# late; the bench runs resets and reset_sweep show that either capture works.
set_max_delay 8.0 -from [get_pins u_phy/TX_LOCK] -ignore_clock_latency
set_false_path -hold -from [get_pins u_phy/TX_LOCK]

# In the scan modes the core runs on TCK while the PHY keeps its own clocks, so
# the PHY pins are crossings there.
set_max_delay 8.0 -from [get_clocks tmds_clk] -to [get_clocks tck] -ignore_clock_latency
set_false_path -hold -from [get_clocks tmds_clk] -to [get_clocks tck]
