# Power grid: core ring to the pads, rails, stripes and a grid over each SRAM
source flow/common.tcl

load_stage 2_4_scan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Each Metal5 stripe runs midway between two Metal1 rails. Over a rail it
# would block that rail's via stacks up to TopMetal1.
set metal5_spacing [expr {9 * 3.78 - $metal5_width}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -spacing $metal5_spacing -offset [expr {3.78 / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch \
  -offset $top_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top_width -pitch $top_pitch \
  -offset $top_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 in columns across
# their full height. Horizontal Metal5 straps cross every column, and the
# core's TopMetal1 stripes pick the straps up.
define_pdn_grid -name sram -macro -cells $sram_master -halo $sram_grid_halo \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PHY grid
# The PHY's VDD and VSS bars lie along its north and east faces, TopMetal2
# on the north and TopMetal1 on the east. The core's TopMetal1 stripes come
# down across the north bars and its TopMetal2 stripes across the east ones.
define_pdn_grid -name phy -macro -cells edpb_phy -voltage_domains CORE
add_pdn_connect -grid phy -layers {TopMetal1 TopMetal2}

pdngen

# every supply shape, SRAM pins included, joined to the grid
foreach net {VDD VSS} {
  if {[check_power_grid -net $net] != 1} { error "$net has shapes that the grid does not reach" }
}

save_stage 3_pdn.odb
