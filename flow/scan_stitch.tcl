# Scan chains stitched in placement order
source flow/common.tcl

load_stage 4_place.odb
set block [ord::get_db_block]

# chains
set chain_count 6
set scan_in_pads {u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_edp_hpd u_pad_hdmi_5v u_pad_sr_inhibit}
set scan_out_mux {u_core.g_scan_out\[%d\].u_scan_out_mux}
set clock_trees {
  link u_core.u_link_clock_mux.u_mux/X
  lane u_core.u_lane_clock_gate.u_gate/GCLK
  tmds u_core.u_tmds_clock_mux.u_mux/X
}
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set neighbours 10

# A synchronizer's first stage may sit inside a chain but never at its end.
set first_stage_pattern {_(sync|alive)\.stage\\\[0\\\]}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

# the chip output that a net reaches through buffers and its pad
proc output_port {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_IOPadOut* $master]} {
      return [[lindex [[[$cell findITerm pad] getNet] getBTerms] 0] getName]
    }
    if {[string match sg13g2_buf_* $master]} {
      set port [output_port [[$cell findITerm X] getNet]]
      if {$port ne ""} { return $port }
    }
  }
  return ""
}

# clock root of a flop, through buffers and inverters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return [list "port [$net getName]" $inversions] }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master all kind]} {
      if {[string match *inv $kind]} { incr inversions }
      set net [[$cell findITerm A] getNet]
      continue
    }
    return [list "[$cell getName]/[[$driver getMTerm] getName]" $inversions]
  }
  return [list "none" $inversions]
}

proc hilbert_index {x y order} {
  set d 0
  for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$s - 1 - $x}]
        set y [expr {$s - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

proc permutations {items} {
  if {[llength $items] <= 1} { return [list $items] }
  set result {}
  for {set index 0} {$index < [llength $items]} {incr index} {
    foreach rest [permutations [lreplace $items $index $index]] {
      lappend result [linsert $rest 0 [lindex $items $index]]
    }
  }
  return $result
}

proc nearest_to {ids x y {avoid {}}} {
  global X Y
  set best ""
  set best_distance 1e30
  foreach id $ids {
    if {[lsearch -exact $avoid $id] >= 0} { continue }
    set distance [expr {abs($X($id) - $x) + abs($Y($id) - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $id
    }
  }
  return [list $best $best_distance]
}

proc nearest_lists {ids count} {
  global X Y near
  foreach a $ids {
    set pairs {}
    set xa $X($a)
    set ya $Y($a)
    foreach b $ids {
      if {$b != $a} {
        lappend pairs [list [expr {abs($X($b) - $xa) + abs($Y($b) - $ya)}] $b]
      }
    }
    set near($a) {}
    foreach pair [lrange [lsort -real -index 0 $pairs] 0 [expr {$count - 1}]] {
      lappend near($a) [lindex $pair 1]
    }
  }
}

proc path_length {path} {
  global X Y
  set total 0.0
  set previous [lindex $path 0]
  foreach id [lrange $path 1 end] {
    set total [expr {$total + abs($X($id) - $X($previous)) + abs($Y($id) - $Y($previous))}]
    set previous $id
  }
  return $total
}

proc greedy_path {ids first last} {
  global X Y
  set left {}
  foreach id $ids {
    if {$id != $first && $id != $last} { lappend left $id }
  }
  set path [list $first]
  set current $first
  while {[llength $left] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    set xc $X($current)
    set yc $Y($current)
    foreach id $left {
      set distance [expr {abs($X($id) - $xc) + abs($Y($id) - $yc)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set current [lindex $left $best]
    lappend path $current
    set left [lreplace $left $best $best]
  }
  if {$last != $first} { lappend path $last }
  return $path
}

# 2-opt and or-opt on a path whose two ends stay put
proc improve_path {path} {
  global X Y near
  set n [llength $path]
  if {$n < 4} { return $path }
  for {set round 0} {$round < 50} {incr round} {
    set gained 0
    for {set i 0} {$i < $n} {incr i} { set pos([lindex $path $i]) $i }

    # 2-opt
    for {set i 0} {$i < $n - 1} {incr i} {
      foreach c $near([lindex $path $i]) {
        if {![info exists pos($c)]} { continue }
        set j $pos($c)
        if {$j > $i + 1 && $j < $n - 1} {
          set from $i
          set to $j
        } elseif {$j < $i} {
          set from $j
          set to $i
        } else {
          continue
        }
        set p1 [lindex $path $from]
        set p2 [lindex $path [expr {$from + 1}]]
        set p3 [lindex $path $to]
        set p4 [lindex $path [expr {$to + 1}]]
        set gain [expr {abs($X($p1) - $X($p2)) + abs($Y($p1) - $Y($p2)) \
          + abs($X($p3) - $X($p4)) + abs($Y($p3) - $Y($p4)) \
          - abs($X($p1) - $X($p3)) - abs($Y($p1) - $Y($p3)) \
          - abs($X($p2) - $X($p4)) - abs($Y($p2) - $Y($p4))}]
        if {$gain > 1e-6} {
          set stretch [lreverse [lrange $path [expr {$from + 1}] $to]]
          set path [lreplace $path [expr {$from + 1}] $to {*}$stretch]
          for {set k [expr {$from + 1}]} {$k <= $to} {incr k} { set pos([lindex $path $k]) $k }
          set gained 1
        }
      }
    }

    # or-opt: one to three cells moved next to a neighbour
    for {set length 1} {$length <= 3} {incr length} {
      set i 1
      while {$i + $length < $n} {
        set first [lindex $path $i]
        set last [lindex $path [expr {$i + $length - 1}]]
        set before [lindex $path [expr {$i - 1}]]
        set after [lindex $path [expr {$i + $length}]]
        set removal [expr {abs($X($before) - $X($first)) + abs($Y($before) - $Y($first)) \
          + abs($X($last) - $X($after)) + abs($Y($last) - $Y($after)) \
          - abs($X($before) - $X($after)) - abs($Y($before) - $Y($after))}]
        set best_at -1
        if {$removal > 1e-6} {
          set stretch [lrange $path $i [expr {$i + $length - 1}]]
          set rest [lreplace $path $i [expr {$i + $length - 1}]]
          set best_gain 1e-6
          foreach end [list $first $last] {
            foreach c $near($end) {
              set k [lsearch -exact $rest $c]
              if {$k < 0} { continue }
              foreach at [list $k [expr {$k + 1}]] {
                if {$at < 1 || $at > [llength $rest] - 1} { continue }
                set u [lindex $rest [expr {$at - 1}]]
                set v [lindex $rest $at]
                foreach candidate [list $stretch [lreverse $stretch]] {
                  set s0 [lindex $candidate 0]
                  set s1 [lindex $candidate end]
                  set cost [expr {abs($X($u) - $X($s0)) + abs($Y($u) - $Y($s0)) \
                    + abs($X($s1) - $X($v)) + abs($Y($s1) - $Y($v)) \
                    - abs($X($u) - $X($v)) - abs($Y($u) - $Y($v))}]
                  if {$removal - $cost > $best_gain} {
                    set best_gain [expr {$removal - $cost}]
                    set best_at $at
                    set best_stretch $candidate
                  }
                }
              }
            }
          }
        }
        if {$best_at >= 0} {
          set path [linsert $rest $best_at {*}$best_stretch]
          set gained 1
        } else {
          incr i
        }
      }
    }
    if {!$gained} { break }
  }
  return $path
}

# HPWL of a net, leaving out some of its pins
proc net_hpwl {net {skip {}}} {
  set x0 1e30
  set y0 1e30
  set x1 -1e30
  set y1 -1e30
  set pins 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $skip $iterm] >= 0} { continue }
    lassign [pin_xy $iterm] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
    incr pins
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    foreach x [list [microns [$box xMin]] [microns [$box xMax]]] y [list [microns [$box yMin]] [microns [$box yMax]]] {
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
    incr pins
  }
  if {$pins < 2} { return 0.0 }
  return [expr {$x1 - $x0 + $y1 - $y0}]
}

# scan flops and their clock trees
array set tree_of_root {}
foreach {tree root} $clock_trees { set tree_of_root($root) $tree }
set count 0
set outside {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
  set name [$inst getName]
  lassign [clock_root $inst] root inversions
  if {[string match u_core.u_jtag_tap.* $name]} {
    lappend outside [list $name "TAP, clock $root"]
    continue
  }
  if {$inversions % 2 != 0 || ![info exists tree_of_root($root)]} {
    lappend outside [list $name "clock $root[expr {$inversions % 2 ? ", inverted" : ""}]"]
    continue
  }
  set INST($count) $inst
  set T($count) $tree_of_root($root)
  lassign [pin_xy [$inst findITerm Q]] X($count) Y($count)
  set first_stage($count) [regexp $first_stage_pattern $name]
  lappend members($T($count)) $count
  incr count
}
if {$count < $chain_count} { error "only $count scan flops on the clock trees" }
set trees [lsort [array names members]]
puts "scan flops: $count in chains, [llength $outside] left out"
foreach tree $trees { puts "  $tree: [llength $members($tree)]" }

# ends of each chain
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [$block findInst [lindex $scan_in_pads $chain]]
  set mux [$block findInst [format $scan_out_mux $chain]]
  if {$pad eq "NULL" || $mux eq "NULL"} { error "chain $chain: scan-in pad or scan-out mux missing" }
  set scan_in_net($chain) [[$pad findITerm p2c] getNet]
  set scan_in_port($chain) [[lindex [[[$pad findITerm pad] getNet] getBTerms] 0] getName]
  set scan_out_net($chain) [[$mux findITerm X] getNet]
  set scan_out_port($chain) [output_port $scan_out_net($chain)]
  if {$scan_out_port($chain) eq ""} { error "chain $chain: the scan-out mux reaches no output pad" }
  set mux_inst($chain) $mux
  set start_xy($chain) [pin_xy [$pad findITerm p2c]]
  set end_xy($chain) [pin_xy [$mux findITerm A1]]
}

# Each tree is sorted along a Hilbert curve over the flops' extent. The trees
# are joined in the order and direction that makes the jumps between them
# shortest, and the joined list is cut into equal pieces, so that a piece
# holds one tree or the ends of two.
set x_low 1e30
set y_low 1e30
set x_high -1e30
set y_high -1e30
for {set id 0} {$id < $count} {incr id} {
  set x_low [expr {min($x_low, $X($id))}]
  set y_low [expr {min($y_low, $Y($id))}]
  set x_high [expr {max($x_high, $X($id))}]
  set y_high [expr {max($y_high, $Y($id))}]
}
set span [expr {max($x_high - $x_low, $y_high - $y_low) + 1.0}]
foreach tree $trees {
  set keyed {}
  foreach id $members($tree) {
    set hx [expr {int(($X($id) - $x_low) / $span * 1024)}]
    set hy [expr {int(($Y($id) - $y_low) / $span * 1024)}]
    lappend keyed [list [hilbert_index $hx $hy 10] $id]
  }
  set curve($tree) {}
  foreach pair [lsort -integer -index 0 $keyed] { lappend curve($tree) [lindex $pair 1] }
}

set best_jump 1e30
foreach order [permutations $trees] {
  for {set mask 0} {$mask < (1 << [llength $order])} {incr mask} {
    set jump 0.0
    set previous ""
    set sequence {}
    set k 0
    foreach tree $order {
      set part $curve($tree)
      if {$mask & (1 << $k)} { set part [lreverse $part] }
      if {$previous ne ""} {
        set next [lindex $part 0]
        set jump [expr {$jump + abs($X($next) - $X($previous)) + abs($Y($next) - $Y($previous))}]
      }
      set previous [lindex $part end]
      lappend sequence {*}$part
      incr k
    }
    if {$jump < $best_jump} {
      set best_jump $jump
      set joined $sequence
    }
  }
}

set base [expr {$count / $chain_count}]
set extra [expr {$count % $chain_count}]
set start 0
for {set piece 0} {$piece < $chain_count} {incr piece} {
  set size [expr {$base + ($piece < $extra)}]
  set segments($piece) {}
  set current ""
  foreach id [lrange $joined $start [expr {$start + $size - 1}]] {
    if {$T($id) ne $current} {
      lappend segments($piece) {}
      set current $T($id)
    }
    set last [expr {[llength $segments($piece)] - 1}]
    lset segments($piece) $last [concat [lindex $segments($piece) $last] $id]
  }
  incr start $size
}

# pieces to chains, and each piece's direction, by the wire to pad and mux
proc end_candidates {ids} {
  global first_stage
  set result {}
  foreach id $ids {
    if {!$first_stage($id)} { lappend result $id }
  }
  return $result
}

for {set piece 0} {$piece < $chain_count} {incr piece} {
  set head [lindex $segments($piece) 0]
  set tail [lindex $segments($piece) end]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign $start_xy($chain) sx sy
    lassign $end_xy($chain) ex ey
    set forward [expr {[lindex [nearest_to $head $sx $sy] 1] \
      + [lindex [nearest_to [end_candidates $tail] $ex $ey] 1]}]
    set backward [expr {[lindex [nearest_to $tail $sx $sy] 1] \
      + [lindex [nearest_to [end_candidates $head] $ex $ey] 1]}]
    set fit($piece,$chain) [expr {min($forward, $backward)}]
    set reverse($piece,$chain) [expr {$backward < $forward}]
  }
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} { lappend chains $chain }
set best_fit 1e30
foreach assignment [permutations $chains] {
  set total 0.0
  for {set piece 0} {$piece < $chain_count} {incr piece} {
    set total [expr {$total + $fit($piece,[lindex $assignment $piece])}]
  }
  if {$total < $best_fit} {
    set best_fit $total
    set best_assignment $assignment
  }
}

# order within each chain: one path per tree, from the pad to the mux
for {set piece 0} {$piece < $chain_count} {incr piece} {
  set chain [lindex $best_assignment $piece]
  set parts $segments($piece)
  if {$reverse($piece,$chain)} { set parts [lreverse $parts] }
  lassign $start_xy($chain) sx sy
  lassign $end_xy($chain) ex ey
  set chain_order($chain) {}
  set entry ""
  set last_part [expr {[llength $parts] - 1}]
  for {set index 0} {$index <= $last_part} {incr index} {
    set ids [lindex $parts $index]
    if {$index == 0} {
      set first [lindex [nearest_to $ids $sx $sy] 0]
    } else {
      set first $entry
    }
    if {$index == $last_part} {
      set candidates [end_candidates $ids]
      if {[llength $ids] > 1} { set candidates [lsearch -all -inline -not -exact $candidates $first] }
      if {[llength $candidates] == 0} { error "chain $chain: every flop of its last tree is a synchronizer's first stage" }
      set last [lindex [nearest_to $candidates $ex $ey] 0]
    } else {
      # Hand over where this tree comes closest to the next, never from a
      # synchronizer's first stage: the lockup latch after it would be a
      # second load, which the crossing check rejects.
      set best_distance 1e30
      foreach a [end_candidates $ids] {
        if {$a == $first && [llength $ids] > 1} { continue }
        foreach b [lindex $parts [expr {$index + 1}]] {
          set distance [expr {abs($X($a) - $X($b)) + abs($Y($a) - $Y($b))}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set last $a
            set entry $b
          }
        }
      }
    }
    nearest_lists $ids $neighbours
    lappend chain_order($chain) {*}[improve_path [greedy_path $ids $first $last]]
  }
}

# stitching
set tech_master [[ord::get_db] findMaster $lockup_master]
set tie_master [[ord::get_db] findMaster $tie_high_master]
set lockups 0
set new_cells {}
set scan_pins {}
set stitch_nets {}

# pin to pin length of each new connection, from the net's driver
set point_to_point 0.0
proc add_span {net sink} {
  global point_to_point
  set driver [driver_of $net]
  if {$driver eq ""} { return }
  lassign [pin_xy $driver] dx dy
  lassign [pin_xy $sink] sx sy
  set point_to_point [expr {$point_to_point + abs($sx - $dx) + abs($sy - $dy)}]
}

proc place_beside {inst anchor} {
  set location [$anchor getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net $scan_in_net($chain)
  set previous ""
  set entries($chain) {}
  foreach id $chain_order($chain) {
    set inst $INST($id)
    if {$previous ne "" && $T($previous) ne $T($id)} {
      # lockup latch, open while the launching flop's clock is low
      set launch $INST($previous)
      set name "u_scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $tech_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      place_beside $latch $launch
      place_beside $tie $launch
      set tie_net [odb::dbNet_create $block "${name}_reset_n"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      add_span $net [$latch findITerm D]
      lappend scan_pins [$latch findITerm D] [$latch findITerm GATE_N] \
        [$latch findITerm RESET_B] [$latch findITerm Q] [$tie findITerm L_HI]
      lappend stitch_nets $net [[$launch findITerm CLK] getNet] $tie_net
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      lappend entries($chain) [list lockup $name $T($previous)]
      lappend new_cells $latch $tie
      incr lockups
    }
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    add_span $net $scd
    lappend scan_pins $scd
    lappend stitch_nets $net
    lappend entries($chain) [list flop [$inst getName] $T($id)]
    set net [[$inst findITerm Q] getNet]
    set previous $id
  }

  # the chain's end replaces the tie on the scan-out mux
  set a1 [$mux_inst($chain) findITerm A1]
  set tie_net [$a1 getNet]
  $a1 disconnect
  $a1 connect $net
  add_span $net $a1
  lappend scan_pins $a1
  lappend stitch_nets $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tielo [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  set length($chain) [llength $chain_order($chain)]
}

# new cells legalized among the others, which stay where they are
if {$lockups > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
global_connect

# figures: HPWL that the scan pins add to their nets, against all signal nets
set signal_hpwl 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set signal_hpwl [expr {$signal_hpwl + [net_hpwl $net]}]
}
set stitch_hpwl 0.0
foreach net [lsort -unique $stitch_nets] {
  set stitch_hpwl [expr {$stitch_hpwl + [net_hpwl $net] - [net_hpwl $net $scan_pins]}]
}
# chain definitions, scan in first
set file [open $build/scan_chains.txt.tmp w]
puts $file "# edpb_chip scan chains, stitched after global placement"
puts $file "# Test mode: SCAN_MODE = 1 through the TAP, TMS low, scan_en high to shift."
puts $file "# Every chain shifts on the rising edge of tck. Cells are listed from scan in"
puts $file "# to scan out. A lockup latch adds no shift cycle."
puts $file "chains $chain_count"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $file ""
  puts $file "chain $chain"
  puts $file "scan_in $scan_in_port($chain)"
  puts $file "scan_out $scan_out_port($chain)"
  puts $file "length $length($chain)"
  set position 0
  foreach entry $entries($chain) {
    lassign $entry kind name tree
    set name [string map {\\ {}} $name]
    if {$kind eq "flop"} {
      incr position
      puts $file "flop $position $name $tree"
    } else {
      puts $file "lockup $name $tree"
    }
  }
  puts $file "end"
}
puts $file ""
puts $file "# scan flops left out of the chains"
foreach item $outside {
  lassign $item name reason
  puts $file "outside [string map {\\ {}} $name] $reason"
}
close $file
file rename -force $build/scan_chains.txt.tmp $build/scan_chains.txt

set lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_lockups [llength [lsearch -all -index 0 $entries($chain) lockup]]
  set chain_trees [lsort -unique [lmap entry $entries($chain) {lindex $entry 2}]]
  set head [lindex $chain_order($chain) 0]
  set tail [lindex $chain_order($chain) end]
  lassign $start_xy($chain) sx sy
  lassign $end_xy($chain) ex ey
  lappend lines [format "chain %d  %-10s -> %-12s  length %4d  lockups %d  trees %-14s  pad to first %4.0f um, last to mux %4.0f um" \
    $chain $scan_in_port($chain) $scan_out_port($chain) $length($chain) $chain_lockups $chain_trees \
    [expr {abs($X($head) - $sx) + abs($Y($head) - $sy)}] [expr {abs($X($tail) - $ex) + abs($Y($tail) - $ey)}]]
}
lappend lines [format "scan flops           %d in chains, %d left out" $count [llength $outside]]
lappend lines [format "lockup latches       %d" $lockups]
lappend lines [format "signal HPWL          %.1f mm" [expr {$signal_hpwl / 1000.0}]]
lappend lines [format "stitching HPWL       %.1f mm (%.2f%% of signal)" \
  [expr {$stitch_hpwl / 1000.0}] [expr {100.0 * $stitch_hpwl / $signal_hpwl}]]
lappend lines [format "pin to pin           %.1f mm (%.2f%% of signal)" \
  [expr {$point_to_point / 1000.0}] [expr {100.0 * $point_to_point / $signal_hpwl}]]
set report [open $build/4_1_scan.rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

save_stage 4_1_scan.odb
