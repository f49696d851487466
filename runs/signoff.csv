name,figure,value
acl_match,bench_latency_cycles,11
acl_match,bench_lookups_per_cycle,1
acl_match,bench_traffic_end_ns,35435.2
acl_match,bench_traffic_start_ns,15772
acl_match,cell_area_um2,4051.08
acl_match,core_area_um2,32147.9
acl_match,die_area_um2,32147.9
acl_match,excepted_endpoints,16
acl_match,exceptions,4
acl_match,hold_slack_ns,-0.000551
acl_match,period_ns,0.8
acl_match,power_mw,58.8192
acl_match,setup_slack_ns,-0.058584
acl_match,synth_cells,29149
acl_match,timed_endpoints,28024
acl_match,wire_length_um,453299
acl_renc,bench_latency_cycles,11
acl_renc,bench_lookups_per_cycle,1
acl_renc,bench_traffic_end_ns,35435.2
acl_renc,bench_traffic_start_ns,15772
acl_renc,cell_area_um2,2589.03
acl_renc,core_area_um2,4315.68
acl_renc,die_area_um2,4467.78
acl_renc,excepted_endpoints,12
acl_renc,exceptions,4
acl_renc,hold_slack_ns,0.009068
acl_renc,period_ns,0.8
acl_renc,power_mw,5.28759
acl_renc,setup_slack_ns,0.001398
acl_renc,synth_cells,13585
acl_renc,timed_endpoints,13960
acl_renc,wire_length_um,148354
bosna_acl,bench_latency_cycles,11
bosna_acl,bench_lookups_per_cycle,1
bosna_acl,bench_traffic_end_ns,35435.2
bosna_acl,bench_traffic_start_ns,15772
bosna_acl,cell_area_um2,689.444
bosna_acl,core_area_um2,199432
bosna_acl,die_area_um2,199432
bosna_acl,excepted_endpoints,642
bosna_acl,exceptions,22
bosna_acl,hold_slack_ns,-0.007972
bosna_acl,max_delays_ns,10.8
bosna_acl,multicycles,3
bosna_acl,period_ns,0.8
bosna_acl,power_mw,251.701
bosna_acl,setup_slack_ns,-0.005768
bosna_acl,synth_cells,2484
bosna_acl,timed_endpoints,4568
bosna_acl,wire_length_um,145571
bosna_acl_eco,bench_latency_cycles,11
bosna_acl_eco,bench_lookups_per_cycle,1
bosna_acl_eco,bench_traffic_end_ns,39397.6
bosna_acl_eco,bench_traffic_start_ns,19061.6
bosna_acl_eco,cell_area_um2,689.444
bosna_acl_eco,core_area_um2,199432
bosna_acl_eco,die_area_um2,199432
bosna_acl_eco,excepted_endpoints,642
bosna_acl_eco,exceptions,22
bosna_acl_eco,hold_slack_ns,-0.007972
bosna_acl_eco,max_delays_ns,10.8
bosna_acl_eco,multicycles,3
bosna_acl_eco,period_ns,0.8
bosna_acl_eco,power_mw,252.023
bosna_acl_eco,setup_slack_ns,-0.119332
bosna_acl_eco,synth_cells,2484
bosna_acl_eco,timed_endpoints,4568
bosna_acl_eco,wire_length_um,145571
