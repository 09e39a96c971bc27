# Scan flops in place of plain ones
# This must come before the power grid: scan_replace crashes on a database
# that has one.
source flow/common.tcl

load_stage 2_3_macros.odb
set block [ord::get_db_block]
scan_replace

# Until the chains are stitched, each scan flop shifts its own output, and its
# scan enable is the RTL's scan enable gate, so no scan pin is left floating.
set gate [$block findInst $scan_enable_gate]
if {$gate eq "NULL"} { error "no scan enable gate $scan_enable_gate in the netlist" }
set scan_enable [[$gate findITerm X] getNet]
set count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
  incr count
}
puts "scan flops: $count"

save_stage 2_4_scan.odb
