name,figure,value
edpb_chip,bench_pixels_per_tmds_cycle,2
edpb_chip,cell_area_um2,665531
edpb_chip,core_area_um2,3.95684e+06
edpb_chip,die_area_um2,7.37666e+06
edpb_chip,excepted_endpoints,1958
edpb_chip,exceptions,22
edpb_chip,hold_slack_ns,0.044038
edpb_chip,max_delays_ns,8
edpb_chip,period_ns,8.23
edpb_chip,power_mw,57.6037
edpb_chip,setup_slack_ns,-3.54368
edpb_chip,synth_cells,28889
edpb_chip,timed_endpoints,72490
edpb_chip,wire_length_um,2.33403e+06
edpb_chip_eco_panel_timing,bench_pixels_per_tmds_cycle,2
edpb_chip_eco_panel_timing,cell_area_um2,690383
edpb_chip_eco_panel_timing,core_area_um2,3.95684e+06
edpb_chip_eco_panel_timing,die_area_um2,7.37666e+06
edpb_chip_eco_panel_timing,excepted_endpoints,1964
edpb_chip_eco_panel_timing,exceptions,22
edpb_chip_eco_panel_timing,hold_slack_ns,0.044029
edpb_chip_eco_panel_timing,max_delays_ns,8
edpb_chip_eco_panel_timing,period_ns,8.23
edpb_chip_eco_panel_timing,power_mw,60.5841
edpb_chip_eco_panel_timing,setup_slack_ns,-3.54374
edpb_chip_eco_panel_timing,synth_cells,30171
edpb_chip_eco_panel_timing,timed_endpoints,74828
edpb_chip_eco_panel_timing,wire_length_um,2.40851e+06
