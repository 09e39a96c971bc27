# Scan chain checks, traced through the netlist from each scan-in pad
#
# Run by openroad with CHECK_SCAN_DB set; exit status 1 on any miss, 2 if the
# database cannot be read or traced.
source flow/common.tcl

set chain_count 6
set scan_in_pads {u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_edp_hpd u_pad_hdmi_5v u_pad_sr_inhibit}
set scan_out_mux {u_core.g_scan_out\[%d\].u_scan_out_mux}
set scan_enable_gate u_core.u_scan_enable_gate
set clock_trees {
  u_core.u_link_clock_mux.u_mux/X link
  u_core.u_lane_clock_gate.u_gate/GCLK lane
  u_core.u_tmds_clock_mux.u_mux/X tmds
}
set length_tolerance 0.02
set wire_limit 0.05
set first_stage_pattern {_(sync|alive)\.stage\\\[0\\\]}
set transparent_pattern {^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

if {[catch {
  read_libraries
  read_db $::env(CHECK_SCAN_DB)
} message]} {
  puts "FAIL: cannot read the database: $message"
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: no block in $::env(CHECK_SCAN_DB)"
  exit 2
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_transparent {inst} {
  global transparent_pattern
  return [regexp $transparent_pattern [[$inst getMaster] getName]]
}

proc is_inverting {inst} {
  return [string match *inv* [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# root of a clock or enable pin's net, through buffers and inverters
proc root_of {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return [list "port" $inversions] }
    set cell [$driver getInst]
    if {[is_transparent $cell]} {
      if {[is_inverting $cell]} { incr inversions }
      set net [[$cell findITerm A] getNet]
      continue
    }
    return [list [pin_name $driver] $inversions]
  }
  return [list "none" $inversions]
}

proc tree_of {inst} {
  global tree_of_root
  lassign [root_of [$inst findITerm CLK]] root inversions
  if {$inversions % 2 == 0 && [info exists tree_of_root($root)]} { return $tree_of_root($root) }
  return "none ($root)"
}

proc is_scan_sink {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} { return 1 }
  if {[string match sg13g2_dl* $master] && $pin eq "D"} { return 1 }
  if {[string match *u_scan_out_mux [[$iterm getInst] getName]] && $pin eq "A1"} { return 1 }
  return 0
}

# scan sinks that a net reaches through buffers and inverters, with the
# number of inversions on the way and the nets passed
proc scan_sinks {net {inversions 0}} {
  global visited_nets
  lappend visited_nets $net
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {[is_scan_sink $iterm]} {
      lappend sinks [list $iterm $inversions]
      continue
    }
    set cell [$iterm getInst]
    if {[is_transparent $cell]} {
      set step [expr {$inversions + [is_inverting $cell]}]
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet] $step]
        }
      }
    }
  }
  return $sinks
}

array set tree_of_root $clock_trees

# scan enable: every scan flop's SCE from the enable gate
set gate [$block findInst $scan_enable_gate]
if {$gate eq "NULL"} {
  puts "FAIL: no scan enable gate $scan_enable_gate"
  exit 2
}
set enable_pin "[$gate getName]/X"

# trace each chain
array set in_chain {}
set stitch_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [$block findInst [lindex $scan_in_pads $chain]]
  set mux [$block findInst [format $scan_out_mux $chain]]
  if {$pad eq "NULL" || $mux eq "NULL"} {
    puts "FAIL: chain $chain has no scan-in pad or scan-out mux"
    exit 2
  }
  set net [[$pad findITerm p2c] getNet]
  set cells($chain) {}
  set trees($chain) {}
  set length($chain) 0
  set previous_tree ""
  set previous_clock ""
  set latches {}
  set end ""
  while 1 {
    set visited_nets {}
    set sinks [scan_sinks $net]
    lappend stitch_nets {*}$visited_nets
    if {[llength $sinks] == 0} {
      set end "[$net getName] (no scan input)"
      break
    }
    if {[llength $sinks] > 1} {
      fail "chain $chain forks after $length($chain) flops into [lmap sink $sinks {pin_name [lindex $sink 0]}]"
      break
    }
    lassign [lindex $sinks 0] sink inversions
    if {$inversions % 2} { fail "chain $chain inverts before [pin_name $sink]" }
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {[string match *u_scan_out_mux [$inst getName]]} {
      set end [$inst getName]
      break
    }
    if {[string match sg13g2_dl* $master]} {
      # lockup latch: after a flop, open while that flop's clock is low
      set gate_root [lindex [root_of [$inst findITerm GATE_N]] 0]
      set reset_driver [driver_of [[$inst findITerm RESET_B] getNet]]
      if {$reset_driver eq "" || ![string match sg13g2_tiehi [[[$reset_driver getInst] getMaster] getName]]} {
        fail "chain $chain: lockup [$inst getName] has RESET_B not tied high"
      }
      if {$previous_clock eq "" || $gate_root ne $previous_clock} {
        fail "chain $chain: lockup [$inst getName] is clocked from $gate_root, not from the launching flop's $previous_clock"
      }
      lappend latches $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[info exists in_chain($inst)]} {
      fail "chain $chain reaches [$inst getName] a second time"
      break
    }
    set in_chain($inst) $chain
    incr length($chain)
    set name [$inst getName]
    set tree [tree_of $inst]
    lappend cells($chain) $name
    lappend trees($chain) $tree
    if {[string match u_core.u_jtag_tap.* $name]} { fail "chain $chain holds the TAP flop $name" }
    if {![string match sg13g2_sdf* $master]} { fail "chain $chain passes $name ($master), not a scan flop" }
    if {[string match none* $tree]} { fail "chain $chain holds $name, whose clock is $tree" }
    if {[lindex [root_of [$inst findITerm SCE]] 0] ne $enable_pin} {
      fail "chain $chain: SCE of $name does not come from the scan enable gate"
    }
    if {$previous_tree ne "" && $tree ne $previous_tree && [llength $latches] != 1} {
      fail "chain $chain changes from $previous_tree to $tree at $name without a lockup latch"
    }
    if {($previous_tree eq "" || $tree eq $previous_tree) && [llength $latches] > 0} {
      fail "chain $chain has a lockup latch before $name with no change of tree"
    }
    set latches {}
    set previous_tree $tree
    set previous_clock [lindex [root_of [$inst findITerm CLK]] 0]
    set net [[$inst findITerm Q] getNet]
  }
  if {$end ne [$mux getName]} {
    fail "chain $chain ends at $end instead of the scan-out mux [$mux getName]"
  } elseif {[llength $cells($chain)] > 0 && [regexp $first_stage_pattern [lindex $cells($chain) end]]} {
    fail "chain $chain ends on a synchronizer's first stage [lindex $cells($chain) end]"
  }
}

# lengths, and flops on the trees left out
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} { lappend lengths $length($chain) }
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || ($longest - $shortest) > $length_tolerance * $shortest} {
  fail "chain lengths $lengths differ by more than [expr {100 * $length_tolerance}]%"
}
set missing {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
  if {[string match u_core.u_jtag_tap.* [$inst getName]]} { continue }
  if {[string match none* [tree_of $inst]]} { continue }
  if {![info exists in_chain($inst)]} { lappend missing [$inst getName] }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] flops on the clock trees are in no chain, [lrange $missing 0 4] ..."
}

# wirelength: the share of each net that the scan pins add, against all signal nets
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc net_hpwl {net {skip_scan 0}} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {$skip_scan && [is_scan_only $iterm]} { continue }
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] < 2} { return 0 }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# pins that serve only the chains: scan sinks, lockup pins and tie cells, and
# buffers that drive nothing else
proc is_scan_only {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[is_scan_sink $iterm]} { return 1 }
  if {[string match sg13g2_dl* $master] || [string match *u_scan_lockup* [$inst getName]]} { return 1 }
  if {[$iterm isInputSignal] && [is_transparent $inst]} {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && ![is_scan_only $load]} { return 0 }
      }
    }
    return 1
  }
  return 0
}

# Routed wire of a net as pieces, {segment LAYER X0 Y0 X1 Y1} and
# {via BOTTOM TOP X Y}, without patches. The wire is decoded because dbWire
# getLength returns a pointer in Tcl, not a number.
set decoder [odb::dbWireDecoder]
proc wire_pieces {net} {
  global decoder
  set pieces {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $pieces }
  $decoder begin $wire
  set layer ""
  set point {}
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} { break }
    if {$opcode == $::odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set point {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set next [lrange [$decoder getPoint] 0 1]
      if {[llength $point] == 2 && $next ne $point} { lappend pieces [list segment $layer {*}$point {*}$next] }
      set point $next
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lappend pieces [list via $bottom $top {*}$point]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    } elseif {$opcode ni [list $::odb::dbWireDecoder_RECT $::odb::dbWireDecoder_RULE]} {
      error "wire of [$net getName] holds opcode $opcode, which this check does not decode"
    }
  }
  return $pieces
}

proc wire_length {pieces} {
  set total 0
  foreach piece $pieces {
    lassign $piece kind layer x0 y0 x1 y1
    if {$kind eq "segment"} { incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}] }
  }
  return $total
}

# length of the wire left when every branch that leads to none of the
# terminals is cut back
proc pruned_length {edges terminals} {
  set degree [dict create]
  set next [dict create]
  dict for {key length} $edges {
    lassign [split $key |] a b
    dict incr degree $a
    dict incr degree $b
    dict lappend next $a $key
    dict lappend next $b $key
  }
  set keep [dict create]
  foreach node $terminals { dict set keep $node 1 }
  set leaves {}
  dict for {node count} $degree {
    if {$count == 1 && ![dict exists $keep $node]} { lappend leaves $node }
  }
  while {[llength $leaves] > 0} {
    set leaves [lassign $leaves node]
    foreach key [dict get $next $node] {
      if {![dict exists $edges $key]} { continue }
      dict unset edges $key
      lassign [split $key |] a b
      set other [expr {$a eq $node ? $b : $a}]
      dict incr degree $other -1
      if {[dict get $degree $other] == 1 && ![dict exists $keep $other]} { lappend leaves $other }
    }
  }
  set total 0
  dict for {key length} $edges { incr total $length }
  return $total
}

# The stitching share of a net that also carries function: its routed tree
# less the tree that its driver and functional loads would keep without the
# scan pins. Stubs that reach no pin fall out of both.
proc routed_share {net pieces} {
  # nodes, each "LAYER X Y"
  set nodes [dict create]
  foreach piece $pieces {
    lassign $piece kind layer x0 y0 x1 y1
    if {$kind eq "segment"} {
      dict set nodes $layer "$x0 $y0" 1
      dict set nodes $layer "$x1 $y1" 1
    } else {
      lassign $piece kind bottom top x y
      dict set nodes $bottom "$x $y" 1
      dict set nodes $top "$x $y" 1
    }
  }

  # edges, with each segment split where another piece meets it
  set edges [dict create]
  foreach piece $pieces {
    lassign $piece kind layer x0 y0 x1 y1
    if {$kind eq "via"} {
      lassign $piece kind bottom top x y
      dict set edges [join [lsort [list "$bottom $x $y" "$top $x $y"]] |] 0
      continue
    }
    set stops [list [list 0 $x0 $y0] [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $x1 $y1]]
    if {$x0 == $x1 || $y0 == $y1} {
      foreach point [dict keys [dict get $nodes $layer]] {
        lassign $point x y
        if {$x < min($x0, $x1) || $x > max($x0, $x1) || $y < min($y0, $y1) || $y > max($y0, $y1)} { continue }
        lappend stops [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y]
      }
    }
    set previous ""
    foreach stop [lsort -integer -index 0 -unique $stops] {
      lassign $stop position x y
      if {$previous ne ""} {
        dict set edges [join [lsort [list "$layer [lrange $previous 1 2]" "$layer $x $y"]] |] \
          [expr {$position - [lindex $previous 0]}]
      }
      set previous $stop
    }
  }

  # pins on the wire: nodes inside the pin's box on one of its layers
  set all {}
  set functional {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set found {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [[$shape getTechLayer] getName]
        if {![dict exists $nodes $layer]} { continue }
        foreach point [dict keys [dict get $nodes $layer]] {
          lassign $point x y
          if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            lappend found "$layer $x $y"
          }
        }
      }
    }
    if {[llength $found] == 0} {
      error "pin [pin_name $iterm] is not on the routed wire of [$net getName]"
    }
    lappend all {*}$found
    if {[$iterm isOutputSignal] || ![is_scan_only $iterm]} { lappend functional {*}$found }
  }
  return [expr {[pruned_length $edges $all] - [pruned_length $edges $functional]}]
}

foreach latch [instances_of sg13g2_dllrq_1] {
  foreach pin {GATE_N RESET_B} { lappend stitch_nets [[$latch findITerm $pin] getNet] }
}
set stitch_nets [lsort -unique $stitch_nets]

# HPWL, on every database
set signal 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set signal [expr {$signal + [net_hpwl $net]}]
}
set stitching 0.0
foreach net $stitch_nets {
  set full [net_hpwl $net]
  if {$full == 0} { continue }
  set stitching [expr {$stitching + $full - [net_hpwl $net 1]}]
}
if {$signal <= 0} {
  fail "no signal HPWL in the database"
  set share 1.0
} else {
  set share [expr {$stitching / $signal}]
}

# Routed wire, on a database with any: nets whose loads are all scan pins
# count whole, shared nets by their share.
set routed_signal 0
set routed 0
if {[catch {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    incr routed_signal [wire_length [wire_pieces $net]]
  }
  if {$routed_signal > 0} {
    set routed 1
    set only_stitch {0 0}
    set shared {0 0}
    foreach net $stitch_nets {
      set loads 0
      set scan_loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        incr loads
        incr scan_loads [is_scan_only $iterm]
      }
      if {$scan_loads == 0} { continue }
      set pieces [wire_pieces $net]
      if {[llength $pieces] == 0} { error "stitching net [$net getName] has no routed wire" }
      if {$scan_loads == $loads} {
        lset only_stitch 0 [expr {[lindex $only_stitch 0] + [wire_length $pieces]}]
        lset only_stitch 1 [expr {[lindex $only_stitch 1] + 1}]
      } else {
        lset shared 0 [expr {[lindex $shared 0] + [routed_share $net $pieces]}]
        lset shared 1 [expr {[lindex $shared 1] + 1}]
      }
    }
    set routed_stitching [expr {double([lindex $only_stitch 0] + [lindex $shared 0])}]
    set routed_share [expr {$routed_stitching / $routed_signal}]
  }
} message]} {
  puts "FAIL: cannot measure the routed wire: $message"
  exit 2
}

# summary
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set counts {}
  foreach tree [lsort -unique $trees($chain)] {
    lappend counts "$tree [llength [lsearch -all -exact $trees($chain) $tree]]"
  }
  puts [format "chain %d  length %4d  %s" $chain $length($chain) [join $counts ", "]]
}
puts [format "lockup latches       %d" [llength [instances_of sg13g2_dllrq_1]]]
set limit [format "limit %.0f%%" [expr {100.0 * $wire_limit}]]
puts [format "signal HPWL          %.1f mm" [expr {[microns $signal] / 1000.0}]]
puts [format "stitching HPWL       %.2f mm, %.2f%% of signal%s" [expr {[microns $stitching] / 1000.0}] \
  [expr {100.0 * $share}] [expr {$routed ? "" : " ($limit)"}]]
if {$routed} {
  puts [format "signal routed        %.1f mm" [expr {[microns $routed_signal] / 1000.0}]]
  puts [format "stitching routed     %.2f mm, %.2f%% of signal (%s)" [expr {[microns $routed_stitching] / 1000.0}] \
    [expr {100.0 * $routed_share}] $limit]
  puts [format "  only stitching     %.2f mm in %d nets" [expr {[microns [lindex $only_stitch 0]] / 1000.0}] \
    [lindex $only_stitch 1]]
  puts [format "  shared, scan part  %.2f mm in %d nets" [expr {[microns [lindex $shared 0]] / 1000.0}] \
    [lindex $shared 1]]
  if {$routed_share >= $wire_limit} {
    fail [format "stitching routed wire is %.2f%% of signal routed wire" [expr {100.0 * $routed_share}]]
  }
} elseif {$share >= $wire_limit} {
  fail [format "stitching HPWL is %.2f%% of signal HPWL" [expr {100.0 * $share}]]
}

if {$failures > 0} {
  puts "check_scan: $failures failures"
  exit 1
}
puts "check_scan: six chains pass"
