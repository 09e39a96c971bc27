# Settings of the stages from detailed placement to the GDS

# OpenROAD runs on 8 threads from here on.
set backend_thread_count 8
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# clock tree
# The kit's Liberty limits every net to a fanout of 8, clock nets too.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 250
set cts_leaf_reach 50
set link_insertion_limit 2.7

# timing repair
set setup_margin 0.4
set hold_margin 0.05

# Margins of the slew and capacitance repair on global-route parasitics, in
# percent. Global route read 3.43 ns of slew on a net where the extraction of
# the routed database read 4.70 ns.
set route_slew_margin 25
set route_cap_margin 25

# global route
# Metal2 carries most pin access, so it is held back hardest.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 10

# detailed route and fill
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# extraction, with the rules that sign-off uses; corners scale the capacitance
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
