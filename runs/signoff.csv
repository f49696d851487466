name,figure,value
acl_renc,bench_latency_cycles,11
acl_renc,bench_lookups_per_cycle,1
acl_renc,bench_traffic_end_ns,35435.2
acl_renc,bench_traffic_start_ns,15772
acl_renc,cell_area_um2,2584.73
acl_renc,core_area_um2,4621.74
acl_renc,die_area_um2,4777.57
acl_renc,excepted_endpoints,12
acl_renc,exceptions,4
acl_renc,hold_slack_ns,0.007613
acl_renc,period_ns,0.8
acl_renc,power_mw,3.4116
acl_renc,setup_slack_ns,-0.023159
acl_renc,synth_cells,13585
acl_renc,timed_endpoints,13960
acl_renc,wire_length_um,147793
