name,figure,value
efe_lane,bench_egress_gevents_per_s,1.80018
efe_lane,cell_area_um2,1578.49
efe_lane,core_area_um2,4715.76
efe_lane,die_area_um2,4865.29
efe_lane,excepted_endpoints,0
efe_lane,exceptions,2
efe_lane,hold_slack_ns,0.007841
efe_lane,period_ns,1.111
efe_lane,power_mw,36.5129
efe_lane,setup_slack_ns,0.218412
efe_lane,synth_cells,7235
efe_lane,timed_endpoints,11470
efe_lane,wire_length_um,77343.9
efe_tx,bench_egress_gevents_per_s,1.80018
efe_tx,cell_area_um2,5815.07
efe_tx,core_area_um2,21107.2
efe_tx,die_area_um2,21465.5
efe_tx,excepted_endpoints,0
efe_tx,exceptions,2
efe_tx,hold_slack_ns,0.004646
efe_tx,period_ns,1.111
efe_tx,power_mw,61.5278
efe_tx,setup_slack_ns,0.005233
efe_tx,synth_cells,29526
efe_tx,timed_endpoints,32080
efe_tx,wire_length_um,361600
marietta_efe,bench_egress_gevents_per_s,1.80018
marietta_efe,cell_area_um2,2375.55
marietta_efe,core_area_um2,70947
marietta_efe,die_area_um2,71350.1
marietta_efe,excepted_endpoints,0
marietta_efe,exceptions,1
marietta_efe,hold_slack_ns,0.006502
marietta_efe,period_ns,1.111
marietta_efe,power_mw,220.824
marietta_efe,setup_slack_ns,0.048853
marietta_efe,synth_cells,8978
marietta_efe,timed_endpoints,21616
marietta_efe,wire_length_um,368914
