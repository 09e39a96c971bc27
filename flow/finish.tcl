# Final database, DEF, netlist and extracted parasitics
source flow/common.tcl
source flow/backend.tcl
source flow/reports.tcl
set_thread_count $backend_thread_count

load_stage 8_eco.odb
read_constraints_built

# The DEF and the database are written before extraction, which drops the
# router's patches.
save_stage final.odb
write_def $build/final.def
write_verilog $build/final.v

# Nominal parasitics, with the rules that sign-off extracts with. The corner
# files scale them as sign-off does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
read_spef $build/final.spef
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
lassign [link_insertion] insertion sink
write_stage_report final [list \
  [format "link clock insertion %.3f ns from LINK_CLK at the slow corner (%s)" $insertion $sink]]
report_design_area
