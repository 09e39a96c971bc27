# Physical design settings of edpb_chip, by stage

# die
# Derived from the synthesized area so that the L-shaped core starts at
# 52% utilization (see the floorplan document). The PHY views are written
# for this size: after a change, run make views.
set die_side 2716.0
set target_utilization 0.52
set utilization_tolerance 0.01

# pad ring, as the platform's pad frame
set seal_ring 70.0
set bond_pad 70.0
set pad_depth 180.0
set pad_width 80.0

# The PHY sits inside the seal ring and reaches the die's centre. Its origin
# is a point of both the 0.48 um site grid and the 0.42 um track grid, so
# that its core-side pins lie on tracks. It is also chosen so that each
# pad-side pin and the port 1 um inside it fall in one 7.2 um global-routing
# cell (72 to 79.2 um from the die edge): at 70.56 the pins straddled two
# cells, and the router overflowed on all 18 stubs.
set phy_origin 73.92

# core
# The core edge is 96 rows in, on the grid of both the site width and the
# row height, so that rows and tracks line up with it.
set core_margin 362.88
set phy_keepout 20.0
set macro_halo 5.0
set macro_channel 60.0

# PHY pad slots, 12 on each of its half-sides, from its corner outward
set phy_pads_west {
  - HDMI_D2_N HDMI_D2_P - HDMI_D1_N HDMI_D1_P - HDMI_D0_N HDMI_D0_P - HDMI_CLK_N HDMI_CLK_P
}
set phy_pads_south {
  - EDP_L3_N EDP_L3_P EDP_L2_N EDP_L2_P - EDP_L1_N EDP_L1_P EDP_L0_N EDP_L0_P REXT REFCLK
}
set phy_port_of_pin {
  REFCLK phy_refclk HDMI_CLK_P hdmi_clk_p HDMI_CLK_N hdmi_clk_n
  HDMI_D0_P hdmi_d0_p HDMI_D0_N hdmi_d0_n HDMI_D1_P hdmi_d1_p HDMI_D1_N hdmi_d1_n
  HDMI_D2_P hdmi_d2_p HDMI_D2_N hdmi_d2_n
  EDP_L0_P edp_l0_p EDP_L0_N edp_l0_n EDP_L1_P edp_l1_p EDP_L1_N edp_l1_n
  EDP_L2_P edp_l2_p EDP_L2_N edp_l2_n EDP_L3_P edp_l3_p EDP_L3_N edp_l3_n
  REXT phy_rext
}

# our pads by half-side, west to east on the north edge, south to north on
# the east and west edges, west to east on the south edge
set pad_sides {
  north_west {
    u_pad_iovss_0 u_pad_spi_sclk u_pad_spi_cs_n u_pad_vdd_0 u_pad_spi_mosi
    u_pad_spi_miso u_pad_vss_0 u_pad_irq_n u_pad_iovdd_0
  }
  north_east {
    u_pad_tck u_pad_tms u_pad_tdi u_pad_vdd_1 u_pad_tdo u_pad_trst_n
    u_pad_vss_1 u_pad_scan_en u_pad_iovdd_1 u_pad_iovss_1
  }
  east_south {
    u_pad_iovdd_2 u_pad_vss_3 u_pad_edp_hpd u_pad_panel_vdd_en u_pad_vdd_3
    u_pad_panel_bl_en
  }
  east_north {
    u_pad_sr_inhibit u_pad_vdd_2 u_pad_sr_active u_pad_link_ready u_pad_vss_2
    u_pad_iovss_2
  }
  south_east {
    u_pad_vdd_4 u_pad_iovss_3 u_pad_vss_4
  }
  west_north {
    u_pad_hdmi_5v u_pad_vdd_5 u_pad_hdmi_hpd u_pad_rst_n u_pad_vss_5
    u_pad_iovdd_3
  }
}

# macros
# Each SRAM goes to a slot of the macro stage, found by a part of its
# instance name. Pins are on the bottom edge in R0 and on the top in MX.
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_slots {
  u_line_ram[0] north_west   R0
  u_line_ram[1] north_middle R0
  u_line_ram[2] east_north   R0
  u_line_ram[3] south_2      MX
  u_line_ram[4] south_1      MX
  u_line_ram[5] south_0      MX
  u_crc_ram     phy_north    MX
}

# power grid
# TopMetal1 and TopMetal2 carry the current from the ring across the core.
# Metal5 stripes spread it under them, and each SRAM gets its own Metal5
# straps that cross its Metal4 supply columns.
set ring_width 10.0

# The ring's two nets lie 5 um apart on TopMetal2, which the kit's rules
# recommend beside a line over 5 um wide that runs more than 50 um (TM2.bR).
# TopMetal1 has no such rule and keeps 3 um.
set ring_spacing {3.0 5.0}
set ring_offset 4.0
set top_width 4.0
set top_pitch 75.6
set top_offset 13.6
set metal5_width 2.0
set metal5_pitch 75.6
set sram_strap_width 1.8
set sram_strap_pitch 15.0
set sram_strap_offset 3.0

# The SRAM grid's halo stays inside the rows' keep-out round each SRAM, so
# that the first row beside it keeps its rail vias. With the halo equal to
# the keep-out, that row's rail lay on the halo's edge and lost every via
# stack along the SRAM.
set sram_grid_halo 4.0

# scan
set scan_enable_gate u_core.u_scan_enable_gate

# The test mode buffer carries the modes' case analysis: placement and repair
# would otherwise remove it.
set constraint_cells {u_core.u_test_mode_root}

# routing
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_signal_layer Metal2
set max_signal_layer Metal5
set layer_adjustment 0.3

# placement
set place_density 0.60
set thread_count 4
