# Nominal extraction of the routed database, for the timing repair stage.
# It runs in a session of its own, since extraction drops the router's
# patches and the router then stops on the wires that it leaves (DRT-1010).
source flow/common.tcl
source flow/backend.tcl

load_stage 7_route.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/7_route.spef
