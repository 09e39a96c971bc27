# Pad ring on the six half-sides that the PHY leaves us
source flow/common.tcl

load_stage 2_1_floorplan.odb
set block [ord::get_db_block]
set phy [lindex [instances_of edpb_phy] 0]

# pad supply rails
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# I/O rows as in the platform's pad frame
set ring_offset [expr {$seal_ring + $bond_pad}]
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $ring_offset

# Pads are spread evenly over their half-side, each centred in an equal share
# of it. A half-side runs from the corner cell to the middle of the die side.
set ring_depth [expr {$ring_offset + $pad_depth}]
set middle [expr {$die_side / 2.0}]
set far [expr {$die_side - $ring_depth}]
set half_sides {
  north_west {IO_NORTH low}  north_east {IO_NORTH high}
  east_south {IO_EAST low}   east_north {IO_EAST high}
  south_east {IO_SOUTH high} west_north {IO_WEST high}
}
foreach {side pads} $pad_sides {
  lassign [dict get $half_sides $side] row half
  if {$half eq "low"} {
    set start $ring_depth
    set end $middle
  } else {
    set start $middle
    set end $far
  }
  set share [expr {($end - $start) / [llength $pads]}]
  set index 0
  foreach pad $pads {
    set centre [expr {$start + ($index + 0.5) * $share}]
    place_pad -row $row -location [expr {round($centre - $pad_width / 2)}] $pad
    incr index
  }
}

# corners and fill
# The south-west corner and the fill along the PHY's half-sides fall inside
# the PHY, which has its own ring: remove them, and also any filler that
# touches the PHY, so that our ring rails stop short of its edge.
place_corners sg13g2_Corner
set iofill {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$iofill
}
set phy_box [$phy getBBox]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {PAD_SPACER}} { continue }
  set box [$inst getBBox]
  if {[$box xMin] <= [$phy_box xMax] && [$box yMin] <= [$phy_box yMax]} {
    odb::dbInst_destroy $inst
  }
}
connect_by_abutment

# bond pads outside each pad, as the platform does
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bond_pad}]]
remove_io_rows

# Ports
# place_bondpad puts every port on TopMetal2. Signal ports move down to
# Metal5, the top signal layer, on the same bond pad. The core and I/O
# supplies keep a TopMetal2 pin on each of their bond pads, since a pin moved
# here would replace the pins of the other pads of its net.
proc add_port_pin {name layer x0 y0 x1 y1} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bondpad_70x70"} { continue }
  set net [[$inst findITerm pad] getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
  set box [$inst getBBox]
  foreach bterm [$net getBTerms] {
    add_port_pin [$bterm getName] $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# PHY ports
# Each port is a 1 um strip 1 um inside its pad-side pin, so that the router
# draws a short Metal5 stub between them. A port on the pin itself leaves the
# net without a wire, and extraction then gives it nothing. The stub runs
# across the edge rather than along it: the global router blocks the whole
# PHY, and only with both pins in one routing cell does it need no track.
set gap [dbu 1.0]
set depth [dbu 1.0]
foreach {pin port} $phy_port_of_pin {
  set box [[$phy findITerm $pin] getBBox]
  if {[$box xMin] == [$phy_box xMin]} {
    set x0 [expr {[$box xMax] + $gap}]
    add_port_pin $port $metal5 $x0 [$box yMin] [expr {$x0 + $depth}] [$box yMax]
  } else {
    set y0 [expr {[$box yMax] + $gap}]
    add_port_pin $port $metal5 [$box xMin] $y0 [$box xMax] [expr {$y0 + $depth}]
  }
}

save_stage 2_2_pads.odb
