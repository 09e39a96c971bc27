name,figure,value
edpb_chip,cell_area_um2,660830
edpb_chip,core_area_um2,3.77704e+06
edpb_chip,die_area_um2,7.1289e+06
edpb_chip,excepted_endpoints,1932
edpb_chip,exceptions,22
edpb_chip,hold_slack_ns,0.062291
edpb_chip,max_delays_ns,8
edpb_chip,period_ns,8.23
edpb_chip,power_mw,57.6239
edpb_chip,setup_slack_ns,-4.37531
edpb_chip,timed_endpoints,72477
edpb_chip,wire_length_um,2.32929e+06
