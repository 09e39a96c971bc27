name,figure,value
edpb_chip,bench_bist_window_end_ns,150020
edpb_chip,bench_bist_window_start_ns,106860
edpb_chip,bench_pixels_per_tmds_cycle,2
edpb_chip,bench_video_window_end_ns,6.01175e+06
edpb_chip,bench_video_window_start_ns,4.52887e+06
edpb_chip,cell_area_um2,694237
edpb_chip,core_area_um2,3.95684e+06
edpb_chip,die_area_um2,7.37666e+06
edpb_chip,excepted_endpoints,1932
edpb_chip,exceptions,22
edpb_chip,hold_slack_ns,0.061516
edpb_chip,max_delays_ns,8
edpb_chip,period_ns,8.23
edpb_chip,power_mw,71.2817
edpb_chip,setup_slack_ns,-3.50517
edpb_chip,synth_cells,30567
edpb_chip,timed_endpoints,75382
edpb_chip,wire_length_um,2.41146e+06
