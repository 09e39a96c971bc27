# A routed database with one chain cut after its 100th flop: that flop's
# successor shifts its own output again. On the routed database the chain
# passes buffers that repair put in, so the walk follows them.
source flow/common.tcl

read_libraries
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# the next scan input that a net reaches, through buffers and inverters
proc next_scan_pin {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_scan_pin [$output getNet]]
          if {$found ne ""} { return $found }
        }
      }
    }
  }
  return ""
}

set chain 0
set net [[[$block findInst u_pad_spi_sclk] findITerm p2c] getNet]
for {set step 1} {$step <= 101} {incr step} {
  set next [next_scan_pin $net]
  if {$next eq ""} { error "chain $chain ends before flop $step" }
  set flop [$next getInst]
  if {$step == 101} {
    $next disconnect
    $next connect [[$flop findITerm Q] getNet]
    puts "chain $chain cut before [$flop getName]"
  }
  set net [[$flop findITerm Q] getNet]
}

write_db $::env(CASE_OUT)
