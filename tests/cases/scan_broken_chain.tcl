# A stitched database with two faults, for the scan check and the shift
# simulation: one chain without a lockup cut after its 100th flop (the next
# flop shifts its own output again), and the first lockup latch taken out with
# its chain joined straight across the change of clock tree.
source flow/common.tcl

read_libraries
read_db $::env(CASE_DB)
set block [ord::get_db_block]

set scan_in_pads {u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_edp_hpd u_pad_hdmi_5v u_pad_sr_inhibit}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "net [$net getName] has no driver"
}

# bypassed lockup
set lockup_chains {}
foreach latch [instances_of sg13g2_dllrq_1] {
  regexp {u_scan_lockup_(\d+)_} [$latch getName] all chain
  lappend lockup_chains $chain
}
set latch [lindex [instances_of sg13g2_dllrq_1] 0]
if {$latch eq ""} { error "no lockup latch to take out" }
regexp {u_scan_lockup_(\d+)_} [$latch getName] all lockup_chain
set source [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $latch} {
    $iterm disconnect
    $iterm connect $source
  }
}
set tie_net [[$latch findITerm RESET_B] getNet]
set tie [[driver_of_net $tie_net] getInst]
puts "lockup [$latch getName] of chain $lockup_chain taken out"
odb::dbInst_destroy $latch
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net
odb::dbNet_destroy $output

# cut chain: the first that has no lockup
set cut_chain ""
for {set chain 0} {$chain < 6} {incr chain} {
  if {[lsearch -exact $lockup_chains $chain] < 0} {
    set cut_chain $chain
    break
  }
}
set net [[[$block findInst [lindex $scan_in_pads $cut_chain]] findITerm p2c] getNet]
for {set step 1} {$step <= 101} {incr step} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set next $iterm }
  }
  if {$next eq ""} { error "chain $cut_chain ends before flop $step" }
  if {$step == 101} {
    $next disconnect
    $next connect [[[$next getInst] findITerm Q] getNet]
    puts "chain $cut_chain cut before [[$next getInst] getName]"
  }
  set net [[[$next getInst] findITerm Q] getNet]
}

write_db $::env(CASE_OUT)
