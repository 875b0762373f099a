name,figure,value
marina_trg,bench_cycles,16995
marina_trg,bench_event_latency_cycles,6
marina_trg,bench_throughput_gbps,31.98
marina_trg,cell_area_um2,185005
marina_trg,core_area_um2,6.99631e+06
marina_trg,die_area_um2,7.0599e+06
marina_trg,excepted_endpoints,12972
marina_trg,exceptions,15
marina_trg,hold_slack_ns,0.051714
marina_trg,max_delays_ns,102.816
marina_trg,period_ns,8
marina_trg,power_mw,213.585
marina_trg,setup_slack_ns,0.667088
marina_trg,synth_cells,5525
marina_trg,timed_endpoints,20998
marina_trg,wire_length_um,2.60489e+06
marina_trg_d256,bench_cycles,16800
marina_trg_d256,bench_event_latency_cycles,6
marina_trg_d256,bench_throughput_gbps,31.98
marina_trg_d256,cell_area_um2,175212
marina_trg_d256,core_area_um2,5.88383e+06
marina_trg_d256,die_area_um2,5.94406e+06
marina_trg_d256,excepted_endpoints,12944
marina_trg_d256,exceptions,15
marina_trg_d256,hold_slack_ns,0.052753
marina_trg_d256,max_delays_ns,103.098
marina_trg_d256,period_ns,8
marina_trg_d256,power_mw,189.859
marina_trg_d256,setup_slack_ns,0
marina_trg_d256,synth_cells,5461
marina_trg_d256,timed_endpoints,20920
marina_trg_d256,wire_length_um,2.20583e+06
trg_group,bench_cycles,16995
trg_group,bench_event_latency_cycles,6
trg_group,bench_throughput_gbps,31.98
trg_group,cell_area_um2,215633
trg_group,core_area_um2,350728
trg_group,die_area_um2,363965
trg_group,excepted_endpoints,23910
trg_group,exceptions,9
trg_group,hold_slack_ns,0.077615
trg_group,max_delays_ns,48
trg_group,period_ns,8
trg_group,power_mw,5.46966
trg_group,setup_slack_ns,0.325539
trg_group,synth_cells,13622
trg_group,timed_endpoints,29681
trg_group,wire_length_um,785278
