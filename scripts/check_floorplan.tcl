# Checks the floorplan of edpb_chip against its settings, run by openroad
# CHECK_FLOORPLAN_DB gives the utilization at the floorplan, CHECK_DB the rest.

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}
proc note {message} {
  puts "     $message"
}

if {[catch {
  source flow/common.tcl
  read_libraries
  read_db $::env(CHECK_DB)
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)
} error]} {
  puts "ERROR: cannot load the databases: $error"
  exit 2
}

# utilization of the L at the floorplan, before scan flops and repair
set l [l_geometry]
set floorplan_block [[$floorplan_db getChip] getBlock]
lassign [cell_area $floorplan_block] cell_count cell_area
set macro_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {($cell_area + $macro_area) / [dict get $l area]}]
note [format "L utilization %.2f%% (%d cells, %.0f um2, SRAMs %.0f um2, L %.0f um2)" \
  [expr {100 * $utilization}] $cell_count $cell_area $macro_area [dict get $l area]]
if {abs($utilization - $target_utilization) > $utilization_tolerance + 1e-9} {
  fail [format "L utilization %.2f%%, target %.0f%% +-%.0f" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

set block [ord::get_db_block]

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}
proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 - 1e-6 && $ay0 >= $by0 - 1e-6 && $ax1 <= $bx1 + 1e-6 && $ay1 <= $by1 + 1e-6}]
}

# die and core
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
note [format "die %.2f x %.2f um, core (%.2f %.2f) (%.2f %.2f)" [lindex $die 2] [lindex $die 3] {*}$core]
if {abs([lindex $die 2] - $die_side) > 1e-6 || abs([lindex $die 3] - $die_side) > 1e-6} {
  fail "die [lindex $die 2] x [lindex $die 3] um, the settings give a square of $die_side"
}
set l_core [list [dict get $l core_x0] [dict get $l core_y0] [dict get $l core_x1] [dict get $l core_y1]]
foreach have $core want $l_core {
  if {abs($have - $want) > 1e-6} { fail "core $core, expected $l_core" ; break }
}
set corner [dict get $l corner]
set keepout [list 0 0 $corner $corner]

# PHY
set phys [instances_of edpb_phy]
if {[llength $phys] != 1} {
  fail "[llength $phys] instances of edpb_phy"
  set phy_box {0 0 0 0}
} else {
  set phy [lindex $phys 0]
  set phy_box [box_um [$phy getBBox]]
  set half [expr {$die_side / 2.0}]
  set expected [list $phy_origin $phy_origin $half $half]
  foreach have $phy_box want $expected {
    if {abs($have - $want) > 1e-6} { set phy_box_wrong 1 }
  }
  if {[$phy getOrient] ne "R0" || [info exists phy_box_wrong]} {
    fail "PHY at $phy_box [$phy getOrient], expected $expected in R0, inside the seal ring"
  }
}

# macros
set srams [instances_of $sram_master]
note "[llength $srams] SRAMs"
if {[llength $srams] != 7} { fail "[llength $srams] SRAMs, expected 7" }
set channel_depth 40.0
set macro_boxes {}
foreach inst $srams { lappend macro_boxes [box_um [$inst getBBox]] }

# Clear space in front of the PHY's pin rows, 100 um deep and 50 um beyond
# the rows' ends.
set north_pins {}
set east_pins {}
if {[llength $phys] == 1} {
  foreach iterm [$phy getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^(TMDS_|RX_LOCK)} $name]} { lappend north_pins [box_um [$iterm getBBox]] }
    if {[regexp {^(LANE_|LINK_CLK|TX_LOCK)} $name]} { lappend east_pins [box_um [$iterm getBBox]] }
  }
}
set faces {}
if {[llength $north_pins] > 0} {
  set xs {}
  foreach pin $north_pins { lappend xs [lindex $pin 0] [lindex $pin 2] }
  lappend faces north [list [expr {[tcl::mathfunc::min {*}$xs] - 50}] [lindex $phy_box 3] \
    [expr {[tcl::mathfunc::max {*}$xs] + 50}] [expr {[lindex $phy_box 3] + 100}]]
}
if {[llength $east_pins] > 0} {
  set ys {}
  foreach pin $east_pins { lappend ys [lindex $pin 1] [lindex $pin 3] }
  lappend faces east [list [lindex $phy_box 2] [expr {[tcl::mathfunc::min {*}$ys] - 50}] \
    [expr {[lindex $phy_box 2] + 100}] [expr {[tcl::mathfunc::max {*}$ys] + 50}]]
}

set index 0
foreach inst $srams {
  set name [string map {\\ {}} [$inst getName]]
  set box [lindex $macro_boxes $index]
  set orient [$inst getOrient]
  note [format "%-44s %-3s (%.2f %.2f) (%.2f %.2f)" $name $orient {*}$box]
  if {$orient ni {R0 MX}} {
    fail "$name is $orient, allowed R0 MX"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], expected FIRM"
  }
  if {![inside $box $core] || [overlap $box $keepout]} {
    fail "$name at $box is not inside the L"
  }
  foreach {face clear} $faces {
    if {[overlap $box $clear]} { fail "$name blocks the PHY's $face pin face" }
  }

  # pins on the bottom edge in R0, on the top edge in MX
  lassign $box x0 y0 x1 y1
  if {$orient eq "R0"} {
    set front [list $x0 [expr {$y0 - $channel_depth}] $x1 $y0]
  } else {
    set front [list $x0 $y1 $x1 [expr {$y1 + $channel_depth}]]
  }
  if {![inside $front $core] || [overlap $front $keepout]} {
    fail "$name faces its pins away from the logic ($orient at $box)"
  }
  set other 0
  foreach box_other $macro_boxes {
    if {$other != $index} {
      lassign $box_other ox0 oy0 ox1 oy1
      set grown [list [expr {$ox0 - $channel_depth}] [expr {$oy0 - $channel_depth}] \
        [expr {$ox1 + $channel_depth}] [expr {$oy1 + $channel_depth}]]
      if {[overlap $box $grown]} {
        fail "$name is closer than $channel_depth um to another SRAM"
      }
      if {[overlap $front $box_other]} {
        fail "$name faces its pins into another SRAM"
      }
    }
    incr other
  }

  set halo [$inst getHalo]
  if {$halo eq "NULL" || [microns [$halo xMin]] < $macro_halo - 1e-6} {
    fail "$name has no halo of $macro_halo um"
  }
  incr index
}

# keep-outs
set blocked 0
foreach blockage [$block getBlockages] {
  if {[inside [list [dict get $l core_x0] [dict get $l core_y0] $corner $corner] \
      [box_um [$blockage getBBox]]]} { set blocked 1 }
}
if {!$blocked} { fail "no placement blockage covers the PHY quadrant and its keep-out" }
set bad_rows 0
foreach row [$block getRows] {
  set box [box_um [$row getBBox]]
  if {[overlap $box $keepout]} { incr bad_rows }
  foreach macro $macro_boxes {
    if {[overlap $box $macro]} { incr bad_rows }
  }
}
if {$bad_rows > 0} { fail "$bad_rows rows run into the PHY keep-out or under an SRAM" }
note "keep-out over the PHY to ($corner, $corner), SRAM halos of $macro_halo um"

# pads
set counts [dict create vdd 0 vss 0 io_supply 0 signal 0]
set pad_boxes [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} { continue }
  switch -glob $master {
    sg13g2_IOPadVdd { dict incr counts vdd }
    sg13g2_IOPadVss { dict incr counts vss }
    sg13g2_IOPadIOV* { dict incr counts io_supply }
    default { dict incr counts signal }
  }
  dict set pad_boxes [$inst getName] [box_um [$inst getBBox]]
  if {![$inst isPlaced]} { fail "pad [$inst getName] is not placed" }
}
set phy_pad_count [expr {[llength $phy_pads_west] + [llength $phy_pads_south]}]
set pad_count [expr {[dict size $pad_boxes] + $phy_pad_count}]
note "pad sites $pad_count: PHY $phy_pad_count, VDD [dict get $counts vdd], VSS [dict get $counts vss],\
I/O supply [dict get $counts io_supply], signal [dict get $counts signal]"
foreach {what have want} [list "pad sites" $pad_count 64 "PHY pads" $phy_pad_count 24 \
    "VDD pads" [dict get $counts vdd] 6 "VSS pads" [dict get $counts vss] 6 \
    "I/O supply pads" [dict get $counts io_supply] 8 "signal pads" [dict get $counts signal] 20] {
  if {$have != $want} { fail "$have $what, expected $want" }
}

# pads shared with scan: six inputs that also reach logic, and the six
# outputs that the scan-out muxes drive
set scan_in_pads {u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_edp_hpd u_pad_hdmi_5v u_pad_sr_inhibit}
set scan_out_mux {u_core.g_scan_out\[%d\].u_scan_out_mux}

proc output_pad_of {net {depth 0}} {
  if {$net eq "NULL" || $depth > 8} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPadOut* $master] && [[$iterm getMTerm] getName] eq "c2p"} {
      return [$inst getName]
    }
    if {[regexp {^sg13g2_buf_} $master]} {
      set pad [output_pad_of [[$inst findITerm X] getNet] [expr {$depth + 1}]]
      if {$pad ne ""} { return $pad }
    }
  }
  return ""
}

set shared_in {}
foreach name $scan_in_pads {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_IOPadIn"} {
    fail "scan input $name is not an input pad"
    continue
  }
  set net [[$inst findITerm p2c] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    fail "scan input $name drives no logic"
    continue
  }
  lappend shared_in $name
}
set shared_out {}
for {set chain 0} {$chain < 6} {incr chain} {
  set mux [$block findInst [format $scan_out_mux $chain]]
  if {$mux eq "NULL"} {
    fail "no scan-out mux for chain $chain"
    continue
  }
  set pad [output_pad_of [[$mux findITerm X] getNet]]
  if {$pad eq ""} {
    fail "the scan-out mux of chain $chain reaches no output pad"
    continue
  }
  lappend shared_out $pad
}
set shared [lsort -unique [concat $shared_in $shared_out]]
note "signal pads shared with scan [llength $shared]: in $shared_in, out $shared_out"
if {[llength $shared] != 12} { fail "[llength $shared] signal pads shared with scan, expected 12" }

set ring [expr {$seal_ring + $bond_pad + $pad_depth}]
set middle [expr {$die_side / 2.0}]
set listed {}
foreach {side pads} $pad_sides {
  foreach pad $pads {
    lappend listed $pad
    if {![dict exists $pad_boxes $pad]} {
      fail "pad $pad of the $side half-side is not in the design"
      continue
    }
    lassign [dict get $pad_boxes $pad] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    lassign [split $side _] edge half
    switch $edge {
      north { set on_edge [expr {$y0 >= $die_side - $ring - 1e-6}]; set along $x }
      south { set on_edge [expr {$y1 <= $ring + 1e-6}]; set along $x }
      east  { set on_edge [expr {$x0 >= $die_side - $ring - 1e-6}]; set along $y }
      west  { set on_edge [expr {$x1 <= $ring + 1e-6}]; set along $y }
    }
    set in_half [expr {$half in {west south} ? $along < $middle : $along > $middle}]
    if {!$on_edge || !$in_half} {
      fail [format "pad %s at (%.0f, %.0f) is not on the %s half-side" $pad $x $y $side]
    }
    if {[overlap [dict get $pad_boxes $pad] $phy_box]} { fail "pad $pad overlaps the PHY" }
  }
}
foreach pad [dict keys $pad_boxes] {
  if {$pad ni $listed} { fail "pad $pad is not in the settings" }
}

# I/O fill between every two pads of a half-side: some supply pads break the
# kit's rules where they abut another pad.
foreach {side pads} $pad_sides {
  set spans {}
  foreach pad $pads {
    if {![dict exists $pad_boxes $pad]} { continue }
    lassign [dict get $pad_boxes $pad] x0 y0 x1 y1
    lappend spans [expr {[string match north* $side] || [string match south* $side] \
      ? [list $x0 $x1 $pad] : [list $y0 $y1 $pad]}]
  }
  set spans [lsort -real -index 0 $spans]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    lassign [lindex $spans [expr {$index - 1}]] - previous_end previous
    lassign [lindex $spans $index] start - pad
    if {$start - $previous_end < 1.0 - 1e-6} { fail "pads $previous and $pad abut, with no fill between" }
  }
}
set corners 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_Corner"} { continue }
  incr corners
  if {[overlap [box_um [$inst getBBox]] $phy_box]} { fail "corner cell [$inst getName] in the PHY" }
}
if {$corners != 3} { fail "$corners corner cells, expected 3" }

# signal layers
set allowed [list Metal1 Metal2 Metal3 Metal4 Metal5]
if {$signal_layers ne $allowed || $max_signal_layer ne "Metal5"} {
  fail "signal layers $signal_layers up to $max_signal_layer, expected Metal1 to Metal5"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[lsearch $allowed [[$box getTechLayer] getName]] < 0} { incr high_pins }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [lsearch $allowed [[$box getTechLayer] getName]] < 0} { incr high_pins }
      }
    }
  }
}
if {$high_pins > 0} { fail "$high_pins signal port shapes or wires above Metal5" }
note "signal ports and wires on $allowed"

# Placed cells have their centres in the core and off the PHY. Global
# placement leaves some cells overlapping the SRAMs or reaching into the
# keep-out margin, which legalization moves off: those are counted, not failed.
set stray 0
set in_margin 0
set on_macros 0
set unplaced 0
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} { continue }
  if {![$inst isPlaced]} { incr unplaced; continue }
  incr placed
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set dot [list {*}$centre {*}$centre]
  if {![inside $dot $core] || [inside $dot $phy_box]} {
    incr stray
    if {$stray <= 5} { note [format "%s at (%.2f, %.2f)" [$inst getName] {*}$centre] }
  } elseif {[inside $dot $keepout]} {
    incr in_margin
  } else {
    foreach macro $macro_boxes {
      if {[inside $dot $macro]} { incr on_macros; break }
    }
  }
}
if {$placed > 0} {
  note "$placed cells placed: $on_macros centred on an SRAM, $in_margin in the PHY's keep-out margin"
  if {$unplaced > 0} { fail "$unplaced cells are not placed" }
  if {$stray > 0} { fail "$stray cells have their centre on the PHY or outside the core" }
}

puts "floorplan check: [expr {[llength $failures] ? "FAIL" : "PASS"}] ([llength $failures] findings)"
exit [expr {[llength $failures] ? 1 : 0}]
