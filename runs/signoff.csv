name,figure,value
marina_trg,bench_cycles,16995
marina_trg,bench_event_latency_cycles,6
marina_trg,bench_throughput_gbps,31.98
marina_trg,cell_area_um2,184829
marina_trg,core_area_um2,6.99631e+06
marina_trg,die_area_um2,7.0599e+06
marina_trg,excepted_endpoints,6594
marina_trg,exceptions,16
marina_trg,hold_slack_ns,0.048046
marina_trg,max_delays_ns,103.421
marina_trg,period_ns,8
marina_trg,power_mw,213.216
marina_trg,setup_slack_ns,0
marina_trg,synth_cells,5511
marina_trg,timed_endpoints,17813
marina_trg,wire_length_um,2.60347e+06
marina_trg_d256,bench_cycles,16800
marina_trg_d256,bench_event_latency_cycles,6
marina_trg_d256,bench_throughput_gbps,31.98
marina_trg_d256,cell_area_um2,178361
marina_trg_d256,core_area_um2,5.88383e+06
marina_trg_d256,die_area_um2,5.94406e+06
marina_trg_d256,excepted_endpoints,6576
marina_trg_d256,exceptions,16
marina_trg_d256,hold_slack_ns,0.022616
marina_trg_d256,max_delays_ns,103.301
marina_trg_d256,period_ns,8
marina_trg_d256,power_mw,188.707
marina_trg_d256,setup_slack_ns,0.762887
marina_trg_d256,synth_cells,5461
marina_trg_d256,timed_endpoints,17740
marina_trg_d256,wire_length_um,2.21354e+06
trg_group,bench_cycles,16995
trg_group,bench_event_latency_cycles,6
trg_group,bench_throughput_gbps,31.98
trg_group,cell_area_um2,215799
trg_group,core_area_um2,350728
trg_group,die_area_um2,363965
trg_group,excepted_endpoints,15088
trg_group,exceptions,10
trg_group,hold_slack_ns,0.070016
trg_group,max_delays_ns,48
trg_group,period_ns,8
trg_group,power_mw,5.26248
trg_group,setup_slack_ns,0
trg_group,synth_cells,13622
trg_group,timed_endpoints,25270
trg_group,wire_length_um,807205
