# Floorplan databases that miss their targets. CASE_EDIT=cells takes one
# standard cell in ten out of the floorplan, which leaves the L under its
# starting utilization. CASE_EDIT=pad takes the link_ready pad out of the
# placed design, which leaves 63 pad sites, 19 signal pads and 11 of them
# shared with scan.
source flow/common.tcl

read_libraries
read_db $::env(CASE_DB)
set block [ord::get_db_block]

switch $::env(CASE_EDIT) {
  cells {
    set index 0
    set removed 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isCore]} { continue }
      if {[incr index] % 10 == 0} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "$removed standard cells taken out"
  }
  pad {
    set pad [$block findInst u_pad_link_ready]
    if {$pad eq "NULL"} { error "no u_pad_link_ready" }
    odb::dbInst_destroy $pad
    puts "pad u_pad_link_ready taken out"
  }
  default { error "CASE_EDIT is cells or pad" }
}
write_db $::env(CASE_OUT)
