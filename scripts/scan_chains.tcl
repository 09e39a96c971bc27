# Scan chain definitions traced through a database's netlist
#
# Run by openroad with SCAN_CHAINS_DB and SCAN_CHAINS_OUT set. Exit status 1
# when a chain cannot be traced, 2 when the database cannot be read.
source flow/common.tcl

set chain_count 6
set scan_in_pads {u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_edp_hpd u_pad_hdmi_5v u_pad_sr_inhibit}
set scan_out_mux {u_core.g_scan_out\[%d\].u_scan_out_mux}
set clock_trees {
  u_core.u_link_clock_mux.u_mux/X link
  u_core.u_lane_clock_gate.u_gate/GCLK lane
  u_core.u_tmds_clock_mux.u_mux/X tmds
}
array set tree_of_root $clock_trees
set transparent_pattern {^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)}
set database $::env(SCAN_CHAINS_DB)
set output $::env(SCAN_CHAINS_OUT)

if {[catch {
  read_libraries
  read_db $database
} message]} {
  puts "FAIL: cannot read $database: $message"
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: no block in $database"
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

proc plain {name} {
  return [string map {\\ {}} $name]
}

# driver at the root of a clock pin's net, through buffers and inverters
proc root_of {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return [list "port [$net getName]" $inversions] }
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

proc tree_of {iterm} {
  global tree_of_root
  lassign [root_of $iterm] root inversions
  if {$inversions % 2 == 0 && [info exists tree_of_root($root)]} { return $tree_of_root($root) }
  return ""
}

proc is_scan_sink {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} { return 1 }
  if {[string match sg13g2_dllrq* $master] && $pin eq "D"} { return 1 }
  if {[string match *u_scan_out_mux [[$iterm getInst] getName]] && $pin eq "A1"} { return 1 }
  return 0
}

# scan inputs that a net reaches through buffers and inverters, each with
# the inversions and the buffers on the way
proc scan_sinks {net {inversions 0} {buffers 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {[is_scan_sink $iterm]} {
      lappend sinks [list $iterm $inversions $buffers]
      continue
    }
    set cell [$iterm getInst]
    if {![is_transparent $cell]} { continue }
    set output [$cell findITerm [expr {[is_inverting $cell] ? "Y" : "X"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    lappend sinks {*}[scan_sinks [$output getNet] [expr {$inversions + [is_inverting $cell]}] [expr {$buffers + 1}]]
  }
  return $sinks
}

# chip output that a net reaches through buffers and its pad
proc output_pad {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_IOPadOut* $master]} {
      set pad_net [[$cell findITerm pad] getNet]
      if {$pad_net eq "NULL" || [llength [$pad_net getBTerms]] != 1} { continue }
      return [list [[lindex [$pad_net getBTerms] 0] getName] [$cell getName]]
    }
    if {[regexp {^sg13g2_buf_} $master]} {
      set found [output_pad [[$cell findITerm X] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# trace
array set in_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [$block findInst [lindex $scan_in_pads $chain]]
  set mux [$block findInst [format $scan_out_mux $chain]]
  if {$pad eq "NULL" || $mux eq "NULL"} {
    fail "chain $chain has no scan-in pad or scan-out mux"
    continue
  }
  set pad_net [[$pad findITerm pad] getNet]
  if {$pad_net eq "NULL" || [llength [$pad_net getBTerms]] != 1} {
    fail "chain $chain: the scan-in pad [$pad getName] reaches no port"
    continue
  }
  set scan_in($chain) "[[lindex [$pad_net getBTerms] 0] getName] [$pad getName]"
  set scan_out($chain) [output_pad [[$mux findITerm X] getNet]]
  if {$scan_out($chain) eq ""} { fail "chain $chain: the scan-out mux reaches no output pad" }

  set entries($chain) {}
  set buffers($chain) 0
  set length($chain) 0
  set previous_tree ""
  set lockup ""
  set net [[$pad findITerm p2c] getNet]
  while 1 {
    set at [expr {$length($chain) == 0 ? "its scan-in pad" : "flop $length($chain)"}]
    if {$net eq "NULL"} {
      fail "chain $chain ends after $at, on an unconnected output"
      break
    }
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      if {[llength $sinks] == 0} {
        fail "chain $chain ends after $at on net [plain [$net getName]], which reaches no scan input"
      } else {
        fail "chain $chain forks after $at into [lmap sink $sinks {plain [pin_name [lindex $sink 0]]}]"
      }
      break
    }
    lassign [lindex $sinks 0] sink inversions passed
    incr buffers($chain) $passed
    set inst [$sink getInst]
    set name [plain [$inst getName]]
    if {$inversions % 2} {
      fail "chain $chain inverts before $name"
      break
    }

    if {$inst eq $mux} { break }
    if {[string match *u_scan_out_mux [$inst getName]]} {
      fail "chain $chain ends on $name, the scan-out mux of another chain"
      break
    }

    if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
      if {$lockup ne "" || $previous_tree eq ""} {
        fail "chain $chain has the lockup $name after $at, not after a flop"
        break
      }
      set lockup $name
      set lockup_tree [tree_of [$inst findITerm GATE_N]]
      if {$lockup_tree eq ""} {
        fail "chain $chain: the lockup $name is clocked from none of the trees"
        break
      }
      set net [[$inst findITerm Q] getNet]
      continue
    }

    if {[info exists in_chain($inst)]} {
      fail "chain $chain reaches $name a second time"
      break
    }
    set tree [tree_of [$inst findITerm CLK]]
    if {$tree eq ""} {
      fail "chain $chain holds $name, whose clock [lindex [root_of [$inst findITerm CLK]] 0] is none of the trees"
      break
    }
    set in_chain($inst) $chain
    incr length($chain)
    if {$lockup ne ""} {
      lappend entries($chain) [list lockup $lockup $lockup_tree $tree]
      set lockup ""
    }
    lappend entries($chain) [list flop $length($chain) $name $tree]
    set previous_tree $tree
    set net [[$inst findITerm Q] getNet]
  }
  if {$lockup ne ""} { fail "chain $chain ends on the lockup $lockup" }
}
if {$failures > 0} {
  file delete -force $output
  puts "scan_chains: no definitions written for $database"
  exit 1
}

# segments: runs of flops on one clock tree
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set segments($chain) {}
  foreach entry $entries($chain) {
    lassign $entry kind position name tree
    if {$kind ne "flop"} { continue }
    set last [lindex $segments($chain) end]
    if {$last ne "" && [lindex $last 0] eq $tree} {
      lset segments($chain) end 2 $position
    } else {
      lappend segments($chain) [list $tree $position $position]
    }
  }
}

# flops outside the chains
set outside {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [info exists in_chain($inst)]} { continue }
  lassign [root_of [$inst findITerm CLK]] root inversions
  set reason "clock $root[expr {$inversions % 2 ? ", inverted" : ""}]"
  if {[string match u_core.u_jtag_tap.* [$inst getName]]} { set reason "TAP, $reason" }
  lappend outside [list [plain [$inst getName]] $reason]
}

set file [open $output.tmp w]
puts $file "# edpb_chip scan chains, traced on [file tail $database]"
puts $file "# Test mode: SCAN_MODE = 1 through the TAP, TMS low, scan_en high to shift."
puts $file "# Every chain shifts on the rising edge of tck. Cells are listed from scan in"
puts $file "# to scan out. A lockup latch adds no shift cycle, and buffers on the way"
puts $file "# are counted but not listed. Lines: chain K, scan_in PORT PAD, scan_out PORT"
puts $file "# PAD, length FLOPS, segment N TREE FIRST LAST, buffers COUNT, flop POSITION"
puts $file "# NAME TREE, lockup NAME FROM_TREE TO_TREE, end, and outside NAME REASON."
puts $file "chains $chain_count"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $file ""
  puts $file "chain $chain"
  puts $file "scan_in $scan_in($chain)"
  puts $file "scan_out $scan_out($chain)"
  puts $file "length $length($chain)"
  set index 0
  foreach segment $segments($chain) {
    puts $file "segment [incr index] [join $segment " "]"
  }
  puts $file "buffers $buffers($chain)"
  foreach entry $entries($chain) {
    puts $file [join $entry " "]
  }
  puts $file "end"
}
puts $file ""
puts $file "# scan flops left out of the chains"
foreach item $outside {
  puts $file "outside [join $item " "]"
}
close $file
file rename -force $output.tmp $output

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set lockups [llength [lsearch -all -index 0 $entries($chain) lockup]]
  puts [format "chain %d  %-10s -> %-12s  length %4d  lockups %d  buffers %3d  segments %s" $chain \
    [lindex $scan_in($chain) 0] [lindex $scan_out($chain) 0] $length($chain) $lockups $buffers($chain) \
    [join [lmap segment $segments($chain) {lindex $segment 0}] ", "]]
}
puts "scan_chains: six chains traced on $database, [llength $outside] scan flops outside, written to $output"
