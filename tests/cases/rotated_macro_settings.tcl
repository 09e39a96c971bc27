# Flow settings with the CRC macro turned by 90 degrees, for the floorplan
# check's own test: the check must reject the result.
source flow/settings.tcl

set macro_slots {
  u_line_ram[0] north_west   R0
  u_line_ram[1] north_middle R0
  u_line_ram[2] east_north   R0
  u_line_ram[3] south_2      MX
  u_line_ram[4] south_1      MX
  u_line_ram[5] south_0      MX
  u_crc_ram     phy_north    R90
}
