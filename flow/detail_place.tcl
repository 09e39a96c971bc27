# Electrical repair and legalization of the placed die
source flow/common.tcl
source flow/backend.tcl
set_thread_count $backend_thread_count

load_stage $::env(PLACED_DB)
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design -verbose
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# figures
estimate_parasitics -placement
lassign [cell_area] cell_count cell_area
puts [format "cells %d, cell area %.0f um2" $cell_count $cell_area]
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_worst_slack -max

save_stage 4_2_detail.odb
