# Panel timing ECO on the released database: old cones out, new cones in
source flow/common.tcl
source flow/backend.tcl
set_thread_count $backend_thread_count

read_libraries
read_db $::env(ECO_START)
source $build/cones/eco_cones.tcl
set block [ord::get_db_block]
set max_fanout 8
set scan_enable_gate u_core.u_scan_enable_gate
set link_root u_core.u_link_clock_mux.u_mux/X
set transparent_pattern {^sg13g2_(buf|inv|dlygate|dlyb)}

# The fill goes back after routing.
remove_fillers

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  return $inst
}

proc find_iterm {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} { return $iterm }
  }
  error "[$inst getName] has no pin $pin"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Every net whose pins change loses its wires at the end.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && $net ne ""} { dict set touched [$net getName] 1 }
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  if {$net ne ""} {
    $iterm connect $net
    touch $net
  }
}

# scan sinks that a net reaches through buffers, as check_scan traces them
proc scan_sinks {net} {
  global transparent_pattern
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match sg13g2_sdf* $master] && $pin eq "SCD") || ([string match sg13g2_dl* $master] && $pin eq "D") ||
        ([string match *u_scan_out_mux [$cell getName]] && $pin eq "A1")} {
      lappend sinks $iterm
    } elseif {[regexp $transparent_pattern $master]} {
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

# start placement, for the figures
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# removed registers
# Each leaves its chain: its scan successor takes its scan input.
set removed {}
foreach name $eco_removed_registers {
  set inst [find_inst $name]
  if {$inst eq "NULL"} { error "removed register $name is not in the database" }
  set sinks [scan_sinks [[$inst findITerm Q] getNet]]
  if {[llength $sinks] != 1} { error "removed register $name has [llength $sinks] scan successors" }
  move_pin [lindex $sinks 0] [[$inst findITerm SCD] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { move_pin $iterm "" }
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# old pins of the changed registers
foreach {name pins} $eco_endpoints {
  set inst [find_inst $name]
  if {$inst eq "NULL"} { continue }
  foreach {pin net} $pins { move_pin [$inst findITerm $pin] "" }
}

# Old cones: every cell that now drives nothing goes, and then what drove it.
proc sweepable {inst} {
  global constraint_cells scan_enable_gate
  set master [$inst getMaster]
  if {![$master isCore] || [$inst isDoNotTouch]} { return 0 }
  if {[regexp {^sg13g2_(sdf|dl|fill|antenna|decap)} [$master getName]]} { return 0 }
  if {[string match clkbuf_* [$inst getName]]} { return 0 }
  if {[$inst getName] in [concat $constraint_cells [list $scan_enable_gate]]} { return 0 }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [load_count $net] > 0} { return 0 }
  }
  return [expr {$outputs > 0}]
}

set work {}
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set driver [driver_of $net]
  if {$driver ne ""} { lappend work [[$driver getInst] getName] }
}
while {[llength $work] > 0} {
  set inst [$block findInst [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$inst eq "NULL" || ![sweepable $inst]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    if {[$iterm isInputSignal]} {
      set driver [driver_of $net]
      if {$driver ne ""} { lappend work [[$driver getInst] getName] }
    }
    move_pin $iterm ""
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# diodes left on nets that lost their driver, then empty nets
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [driver_of $net] ne ""} { continue }
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { lappend diodes [$iterm getInst] }
  }
  foreach inst $diodes {
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
}
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# new cells and registers
proc scan_master {master} {
  return [regsub {^sg13g2_dfrbpq_} $master sg13g2_sdfrbpq_]
}

set added {}
set new_insts [dict create]
foreach {name master} $eco_added_registers {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [scan_master $master]] [db_name $name]]
  dict set new_insts $name $inst
  lappend added [list [$inst getName] [scan_master $master]]
}
foreach {name master pins} $eco_cells {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco[db_name $name]"]
  dict set new_insts $name $inst
  lappend added [list [$inst getName] $master]
}

# Nets of the new cones. A leaf is a register, macro or pad that is already
# there; its loads go on the nearest net of its buffer tree with room, once
# the new cells are placed.
set leaf_source [dict create]
set new_net [dict create]
foreach {net source} $eco_leaves {
  lassign $source kind name pin
  switch $kind {
    register {
      set inst [find_inst $name]
      if {$inst eq "NULL"} { error "leaf register $name is not in the database" }
      dict set leaf_source $net [[$inst findITerm Q] getNet]
    }
    new_register {
      set inst [dict get $new_insts $name]
      set db_net [$block findNet [db_name $net]]
      if {$db_net eq "NULL"} { set db_net [odb::dbNet_create $block [db_name $net]] }
      [$inst findITerm Q] connect $db_net
      touch $db_net
      dict set new_net $net $db_net
    }
    pin {
      set inst [find_inst $name]
      if {$inst eq "NULL"} { error "leaf cell $name is not in the database" }
      dict set leaf_source $net [[find_iterm $inst $pin] getNet]
    }
    default { error "leaf $net comes from a port, which the cones never reach" }
  }
}
foreach {net reference} $eco_references {
  lassign $reference name pin
  set inst [find_inst $name]
  if {$inst eq "NULL"} { error "reference register $name is not in the database" }
  dict set leaf_source $net [[$inst findITerm $pin] getNet]
}

set attach {}
proc connect_new {iterm net} {
  global block new_net leaf_source attach eco_references
  if {[dict exists $eco_references $net]} {
    lappend attach [list $iterm $net]
    return
  } elseif {[dict exists $leaf_source $net]} {
    $iterm connect [dict get $leaf_source $net]
    lappend attach [list $iterm $net]
  } else {
    if {![dict exists $new_net $net]} {
      dict set new_net $net [odb::dbNet_create $block "eco[db_name $net]"]
    }
    $iterm connect [dict get $new_net $net]
  }
  touch [$iterm getNet]
}

foreach {name master pins} $eco_cells {
  set inst [dict get $new_insts $name]
  foreach {pin net} $pins { connect_new [find_iterm $inst $pin] $net }
}
foreach {name pins} $eco_endpoints {
  if {[dict exists $new_insts $name]} {
    set inst [dict get $new_insts $name]
  } else {
    set inst [find_inst $name]
  }
  foreach {pin net} $pins { connect_new [$inst findITerm $pin] $net }
}

# Places of the new cells: each one at the mean of what it connects to, the
# kept cells staying put, repeated until the new ones settle. Reset and clock
# trees pull no cell.
set neighbours [dict create]
set sum_x 0.0
set sum_y 0.0
set fixed_count 0
dict for {name inst} $new_insts {
  dict set neighbours $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK RESET_B}} { continue }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} { continue }
      if {[$cell getPlacementStatus] in {PLACED LOCKED FIRM}} {
        lassign [xy $other] x y
        dict lappend neighbours $name [list fixed $x $y]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr fixed_count
      } else {
        dict lappend neighbours $name [list new $cell]
      }
    }
  }
}
set centre_x [expr {$sum_x / $fixed_count}]
set centre_y [expr {$sum_y / $fixed_count}]
set position [dict create]
dict for {name inst} $new_insts { dict set position $inst [list $centre_x $centre_y] }
for {set round 0} {$round < 50} {incr round} {
  dict for {name inst} $new_insts {
    set x 0.0
    set y 0.0
    set count 0
    foreach neighbour [dict get $neighbours $name] {
      if {[lindex $neighbour 0] eq "fixed"} {
        lassign [lrange $neighbour 1 2] px py
      } else {
        lassign [dict get $position [lindex $neighbour 1]] px py
      }
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
    if {$count > 0} { dict set position $inst [list [expr {$x / $count}] [expr {$y / $count}]] }
  }
}
dict for {inst point} $position {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Only the new cells move: the rest is locked for the placer and the
# legalizer. The placer starts from the means above and spreads the new cells
# into the free rows round them.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $position $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -skip_initial_place -density $place_density -skip_io
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets of a buffer tree, from its root down through buffers. Data trees
# pass plain buffers only. Reset and scan enable trees pass the hold delay
# cells too, which the release put into their first levels.
set data_buffers {^sg13g2_buf_}
set slow_buffers {^sg13g2_(buf_|dlygate)}

proc tree_buffer {cell pattern} {
  return [expr {[regexp $pattern [[$cell getMaster] getName]] && ![string match clkbuf_* [$cell getName]]}]
}

proc tree_nets {net pattern} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal] || ![tree_buffer [$iterm getInst] $pattern]} { continue }
      set output [[[$iterm getInst] findITerm X] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  return $nets
}

# the nets of a tree that drive no buffer of it
proc tree_leaves {nets pattern} {
  set leaves {}
  foreach net $nets {
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [tree_buffer [$iterm getInst] $pattern]} { set leaf 0 }
    }
    if {$leaf} { lappend leaves $net }
  }
  return $leaves
}

proc tree_root {net pattern} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || ![tree_buffer [$driver getInst] $pattern]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# the net of a tree with room whose driver lies nearest
proc nearest_with_room {nets x y {room 1}} {
  global max_fanout
  set best ""
  set best_distance 0
  foreach net $nets {
    if {$room && [load_count $net] >= $max_fanout} { continue }
    set driver [driver_of $net]
    if {$driver eq ""} { continue }
    lassign [xy $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# A load goes on the nearest net with room within load_reach. Failing that it
# goes on the nearest net of the tree, and the repair stage buffers that net:
# a free place far off would route the load across the macros.
set load_reach [dbu 100]
proc nearest_net {nets x y} {
  global load_reach over
  lassign [nearest_with_room $nets $x $y] net distance
  if {$net ne "" && $distance <= $load_reach} { return $net }
  incr over
  return [lindex [nearest_with_room $nets $x $y 0] 0]
}

# Loads of the leaves, on the nearest net of each leaf's tree. Resets take only the last nets of their tree, as the registers round them
# do, so that their removal and recovery times stay as released.
set trees [dict create]
set over 0
foreach item $attach {
  lassign $item iterm net
  if {[dict exists $eco_references $net]} {
    set root [tree_root [dict get $leaf_source $net] $slow_buffers]
    if {![dict exists $trees [$root getName]]} {
      dict set trees [$root getName] [tree_leaves [tree_nets $root $slow_buffers] $slow_buffers]
    }
  } else {
    set root [tree_root [dict get $leaf_source $net] $data_buffers]
    if {![dict exists $trees [$root getName]]} { dict set trees [$root getName] [tree_nets $root $data_buffers] }
  }
  lassign [xy $iterm] x y
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  set target [nearest_net [dict get $trees [$root getName]] $x $y]
  $iterm connect $target
  touch $target
}
puts "leaf loads placed: [llength $attach], on full nets: $over"

# Scan enable from the nearest last net of the enable gate's tree. A net
# nearer the gate would take the new registers' scan enable too early for
# hold in shift.
set enable_nets [tree_nets [[[$block findInst $scan_enable_gate] findITerm X] getNet] $slow_buffers]
set enable_nets [tree_leaves $enable_nets $slow_buffers]
foreach {name master} $eco_added_registers {
  set inst [dict get $new_insts $name]
  lassign [xy [$inst findITerm SCE]] x y
  set target [nearest_net $enable_nets $x $y]
  [$inst findITerm SCE] connect $target
  touch $target
}

# Clocks
# A new register takes a free place on a leaf of the link tree within
# clock_reach. The rest are grouped by eight under new leaf buffers, each
# hung on the nearest net of the level above the leaves with room, so that
# they sit as deep in the tree as the leaves round them.
set clock_reach [dbu 60]
set leaf_nets {}
set branch_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} { continue }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || ![string match *link_clock_regs [$net getName]]} { continue }
  set leaf 1
  set branch 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} { continue }
    if {[string match clkbuf_* [[$load getInst] getName]]} {
      set leaf 0
      if {[string match clkbuf_leaf_* [[$load getInst] getName]]} { set branch 1 }
    }
  }
  if {$leaf} { lappend leaf_nets $net }
  if {$branch} { lappend branch_nets $net }
}

set unclocked {}
foreach {name master} $eco_added_registers {
  set inst [dict get $new_insts $name]
  set clock [$inst findITerm CLK]
  $clock disconnect
  lassign [xy $clock] x y
  lassign [nearest_with_room $leaf_nets $x $y] target distance
  if {$distance > $clock_reach} { set target "" }
  if {$target eq ""} {
    lappend unclocked [list $inst $x $y]
  } else {
    $clock connect $target
    touch $target
  }
}

set leaf_master [[[driver_of [lindex $leaf_nets 0]] getInst] getMaster]
set new_leaves 0
while {[llength $unclocked] > 0} {
  # the group: the first register left and its nearest seven
  lassign [lindex $unclocked 0] seed sx sy
  set ranked {}
  foreach item $unclocked {
    lassign $item inst x y
    lappend ranked [list [expr {abs($x - $sx) + abs($y - $sy)}] $item]
  }
  set group {}
  foreach pair [lrange [lsort -real -index 0 $ranked] 0 [expr {$max_fanout - 1}]] { lappend group [lindex $pair 1] }
  set gx 0
  set gy 0
  foreach item $group {
    lassign $item inst x y
    set gx [expr {$gx + $x}]
    set gy [expr {$gy + $y}]
    set unclocked [lsearch -all -inline -not -exact $unclocked $item]
  }
  set gx [expr {$gx / [llength $group]}]
  set gy [expr {$gy / [llength $group]}]
  set parent [lindex [nearest_with_room $branch_nets $gx $gy] 0]
  if {$parent eq ""} { error "no branch of the link tree has room for another leaf" }
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_leaf_eco_${new_leaves}_u_core.link_clock_regs"]
  set leaf_net [odb::dbNet_create $block "clknet_leaf_eco_${new_leaves}_u_core.link_clock_regs"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $leaf_net
  $buffer setLocation [expr {$gx - [$leaf_master getWidth] / 2}] [expr {$gy - [$leaf_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  touch $parent
  touch $leaf_net
  foreach item $group {
    [[lindex $item 0] findITerm CLK] connect $leaf_net
  }
  lappend added [list [$buffer getName] [$leaf_master getName]]
  incr new_leaves
}
puts "new leaf buffers: $new_leaves"

# the new leaf buffers legalized among the rest
if {$new_leaves > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkbuf_leaf_eco_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Scan
# The chains are traced from their scan-in pads. A new register goes into
# the chain after the nearest register of the link tree whose successor is on
# that tree too, so that no lockup latch is needed, and only into a chain
# that is still under its share of the flops. A chain without such a place
# (chains 4 and 5 hold only lane and TMDS flops) takes its new registers at
# its end, behind a lockup latch.
set scan_in_pads {u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_edp_hpd u_pad_hdmi_5v u_pad_sr_inhibit}
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    if {![regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} [[$cell getMaster] getName]]} {
      return "[$cell getName]/[[$driver getMTerm] getName]"
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

set chain_count [llength $scan_in_pads]
set members {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length($chain) 0
  set net [[[$block findInst [lindex $scan_in_pads $chain]] findITerm p2c] getNet]
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} { error "chain $chain forks or ends after $length($chain) flops" }
    set sink [lindex $sinks 0]
    set inst [$sink getInst]
    if {[string match *u_scan_out_mux [$inst getName]]} { break }
    set net [[$inst findITerm Q] getNet]
    if {[string match sg13g2_dl* [[$inst getMaster] getName]]} {
      incr lockups
      continue
    }
    incr length($chain)
    set chain_of($inst) $chain
    set last($chain) $inst
    lappend members $inst
  }
}
set total [expr {[llength $eco_added_registers] / 2}]
for {set chain 0} {$chain < $chain_count} {incr chain} { incr total $length($chain) }
set share [expr {($total + $chain_count - 1) / $chain_count}]

# A lockup's clock comes from the nearest leaf of its launching flop's tree
# with room, since that flop's own leaf may already have eight sinks.
proc lockup_clock {launch} {
  global block
  set net [[$launch findITerm CLK] getNet]
  if {![regexp {^clknet_leaf_(?:eco_)?[0-9]+_(.+)$} [$net getName] -> root]} { return $net }
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} { continue }
    set leaf [[$inst findITerm X] getNet]
    if {$leaf ne "NULL" && [string match "clknet_leaf_*_$root" [$leaf getName]]} { lappend leaves $leaf }
  }
  lassign [xy [$launch findITerm CLK]] x y
  lassign [nearest_with_room $leaves $x $y] best distance
  if {$best eq ""} { error "no leaf of [$net getName]'s tree has room for a lockup latch" }
  return $best
}

proc insertable {inst} {
  global link_root
  if {[clock_root $inst] ne $link_root} { return "" }
  set sinks [scan_sinks [[$inst findITerm Q] getNet]]
  if {[llength $sinks] != 1} { return "" }
  set sink [lindex $sinks 0]
  set cell [$sink getInst]
  if {[string match *u_scan_out_mux [$cell getName]]} { return $sink }
  if {[string match sg13g2_sdf* [[$cell getMaster] getName]] && [clock_root $cell] eq $link_root} { return $sink }
  return ""
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set places {}
for {set chain 0} {$chain < $chain_count} {incr chain} { set has_place($chain) 0 }
foreach inst $members {
  if {[insertable $inst] ne ""} {
    lappend places $inst
    set has_place($chain_of($inst)) 1
  }
}

set pending {}
foreach {name master} $eco_added_registers { lappend pending [dict get $new_insts $name] }
foreach inst $pending {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$has_place($chain)} {
      set best($inst,$chain) [list "" 1e30]
    } else {
      set best($inst,$chain) [list end [distance $inst $last($chain)]]
    }
  }
  foreach place $places {
    set chain $chain_of($place)
    set d [distance $inst $place]
    if {$d < [lindex $best($inst,$chain) 1]} { set best($inst,$chain) [list $place $d] }
  }
}

set new_lockups {}
while {[llength $pending] > 0} {
  set choice ""
  set choice_distance 1e30
  foreach inst $pending {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      if {$length($chain) >= $share} { continue }
      lassign $best($inst,$chain) place d
      if {$place ne "" && $d < $choice_distance} {
        set choice [list $inst $place $chain]
        set choice_distance $d
      }
    }
  }
  if {$choice eq ""} { error "no chain has room for [llength $pending] new registers" }
  lassign $choice inst place chain
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "[$inst getName]_q"]
    [$inst findITerm Q] connect $q_net
  }
  if {$place eq "end"} {
    # lockup latch after the chain's last flop, open while that flop's clock is low
    set launch $last($chain)
    set sink [lindex [scan_sinks [[$launch findITerm Q] getNet]] 0]
    set name "u_scan_lockup_${chain}_$lockups"
    set latch [odb::dbInst_create $block $lockup_master $name]
    set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
    foreach cell [list $latch $tie] {
      lassign [$launch getLocation] lx ly
      $cell setLocation $lx $ly
      $cell setPlacementStatus PLACED
      lappend new_lockups $cell
      lappend added [list [$cell getName] [[$cell getMaster] getName]]
    }
    set tie_net [odb::dbNet_create $block "${name}_reset_n"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm GATE_N] connect [lockup_clock $launch]
    [$latch findITerm D] connect [$sink getNet]
    set latch_net [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $latch_net
    [$inst findITerm SCD] connect $latch_net
    move_pin $sink $q_net
    foreach net [list $tie_net $latch_net [[$latch findITerm GATE_N] getNet]] { touch $net }
    incr lockups
    foreach other $pending { set best($other,$chain) [list "" 1e30] }
  } else {
    set sink [insertable $place]
    set net [$sink getNet]
    move_pin $sink $q_net
    [$inst findITerm SCD] connect $net
    touch $net
  }
  incr length($chain)
  set chain_of($inst) $chain
  set pending [lsearch -all -inline -not -exact $pending $inst]
  foreach other $pending {
    set d [distance $other $inst]
    if {$d < [lindex $best($other,$chain) 1]} { set best($other,$chain) [list $inst $d] }
  }
}

# the lockups legalized beside their launching flops
if {[llength $new_lockups] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_lockups $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Wires of every net whose pins changed are routed again.
set destroyed 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_connect
check_placement -verbose

save_stage eco_1_cones.odb

# figures
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} { continue }
  if {[lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} { incr moved }
}
set file [open $build/eco_1_removed.txt w]
foreach item $removed { puts $file [join $item " "] }
close $file
set file [open $build/eco_1_added.txt w]
foreach item $added { puts $file [join $item " "] }
close $file

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} { lappend lengths $length($chain) }
set report [open $build/eco_1_cones.rpt w]
foreach line [list \
  "registers removed    [llength $eco_removed_registers]" \
  "registers changed    [llength $eco_changed_registers]" \
  "registers added      [expr {[llength $eco_added_registers] / 2}]" \
  "cells removed        [llength $removed]" \
  "cells added          [llength $added]" \
  "start cells moved    $moved" \
  "new leaf buffers     $new_leaves" \
  "new lockup latches   [llength $new_lockups]" \
  "loads on full nets   $over" \
  "nets touched         [dict size $touched]" \
  "wires destroyed      $destroyed" \
  "chain lengths        $lengths"] {
  puts $line
  puts $report $line
}
close $report
