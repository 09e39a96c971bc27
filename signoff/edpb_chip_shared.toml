# Settings shared by the chip's sign-off, its BIST-mode power run and the
# panel timing ECO's sign-off

# the PHY's abstract and timing views, written by flow/phy_views.tcl
[[rebuilt]]
committed = "views/edpb_phy*"
built = "build/views/edpb_phy*"

# the I/O cells' views at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

[[macro]]
name = "edpb_phy"
lef = "views/edpb_phy.lef"
lib = { slow = "views/edpb_phy_slow.lib", typical = "views/edpb_phy_typ.lib", fast = "views/edpb_phy_fast.lib" }
model = ["tb/edpb_phy_model.sv"]

# In shift and capture the scan port registers sit behind the muxed link and
# TMDS trees, about 1.2 ns later than the registers on TCK's own short tree:
# the TAP's, the scan-mode and BIST start registers and the TDO flop. These
# are listed apart, as the design review's finding 11 allows, since
# balancing the trees in test mode would add the muxed trees' delay to every
# TAP path in every mode.
[[timing.offset]]
name = ["u_core.u_jtag_tap.*", "u_core.test_mode_register*", "u_core.bist_start_toggle*", "tdo_core*"]
reason = "the TAP's port registers, its scan-mode and BIST start registers and the TDO flop have their own TCK tree, 1.2 ns shorter than the muxed scan trees in shift and capture"

# one SDC set for each mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/jtag.sdc"]

# The board's 10 pF on each output lies beyond the output pads' own Liberty
# limits (2.1 to 2.6 pF, 1.2 ns of slew), while their tables reach 10 to 30 pF.
[[timing.macro_pin]]
name = ["u_pad_tdo/pad", "u_pad_irq_n/pad", "u_pad_spi_miso/pad", "u_pad_hdmi_hpd/pad", "u_pad_panel_vdd_en/pad", "u_pad_panel_bl_en/pad", "u_pad_sr_active/pad", "u_pad_link_ready/pad"]
reason = "output pads driving the board's 10 pF load, which their tables cover"

# the PHY's pads, which the PHY drives and receives itself
[[timing.analog_port]]
name = ["hdmi_clk_n", "hdmi_d0_p", "hdmi_d0_n", "hdmi_d1_p", "hdmi_d1_n", "hdmi_d2_p", "hdmi_d2_n", "edp_l0_p", "edp_l0_n", "edp_l1_p", "edp_l1_n", "edp_l2_p", "edp_l2_n", "edp_l3_p", "edp_l3_n", "phy_rext"]
reason = "differential and bias pads of the PHY macro, wired straight to its pins"

# asynchronous pins, each entering through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi", "edp_hpd", "hdmi_5v", "sr_inhibit"]
reason = "board pins with no clock relation; the SPI pins are oversampled by the link clock"
modes = ["func", "mbist", "jtag"]

# tester timing of the pins that the locked budgets leave out in the scan modes
[[timing.port]]
name = ["rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["spi_sclk", "spi_cs_n", "spi_mosi", "edp_hpd", "hdmi_5v", "sr_inhibit"]
modes = ["capture"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["irq_n"]
modes = ["shift", "capture"]
output_ns = [0.0, 16.0]
load_ff = 10000

[[timing.port]]
name = ["spi_miso", "hdmi_hpd", "panel_vdd_en", "panel_bl_en", "sr_active", "link_ready"]
modes = ["capture"]
output_ns = [0.0, 16.0]
load_ff = 10000

# the board's clock buffers into the PHY's clock pads
[[timing.port]]
name = ["phy_refclk", "hdmi_clk_p"]
driver = "sg13g2_buf_8"

# two-flop synchronizers between the clock domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_fifo.g_read_gray[*].u_sync.data_in", "u_core.u_pixel_fifo.g_write_gray[*].u_sync.data_in", "u_core.u_sr_ctrl.u_rate.g_sync[*].u_sync.data_in", "u_core.u_tmds_reset_sync.stage[1]", "u_core.u_link_reset_sync.stage[1]"]
reason = "Gray pointers of the pixel FIFO, the Gray count of TMDS cycles, and each side's reset clearing the other side's pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.bist_done", "u_core.bist_start_toggle", "u_phy.TX_LOCK"]
reason = "BIST start pulse into the link domain and done flag back to the TAP; TX_LOCK is asynchronous at the PHY"

# words read under a synchronized flag
[[crossing]]
scheme = "qualified"
from = ["u_core.u_pixel_fifo.memory"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.crc_bist_fail", "u_core.crc_bist_fail_address", "u_core.line_bist_fail_address", "u_core.u_line_buffer.u_line_ram[*].bist_fail"]
reason = "BIST results, held steady once done is set and captured by the TAP only after its synchronized done flag"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "jtag"]
reason = "chip reset, released in each domain by its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TRST resets the TAP asynchronously; the TAP leaves Test-Logic-Reset only on TMS low, which the tester holds high across the release"

# scan added after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["spi_miso", "hdmi_hpd", "panel_vdd_en", "panel_bl_en", "sr_active", "link_ready"]
stage = "layout"
reason = "scan chains are stitched after placement, and their ends drive the scan-out muxes that the RTL ties low"

[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "scan lockup latches where a chain changes clock tree, open while the launching clock is low, reset tied inactive"
