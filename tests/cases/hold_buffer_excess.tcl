# A routed database with 2,500 more hold buffers, named as repair names them,
# as if hold repair had worked against a badly skewed tree. They are left
# unplaced and unconnected, since only their area is judged.
source flow/common.tcl

read_libraries
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
if {$master eq "NULL"} { error "no sg13g2_dlygate4sd3_1 in the libraries" }

for {set index 0} {$index < 2500} {incr index} {
  odb::dbInst_create $block $master hold[expr {900000 + $index}]
}
puts "2500 hold buffers added"
write_db $::env(CASE_OUT)
