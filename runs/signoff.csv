name,figure,value
marina_trg,bench_cycles,16502
marina_trg,bench_event_latency_cycles,6
marina_trg,bench_throughput_gbps,28.13
marina_trg,cell_area_um2,186439
marina_trg,core_area_um2,6.99631e+06
marina_trg,die_area_um2,7.0599e+06
marina_trg,excepted_endpoints,6716
marina_trg,exceptions,16
marina_trg,hold_slack_ns,0.007712
marina_trg,max_delays_ns,105.019
marina_trg,period_ns,9.09
marina_trg,power_mw,204.991
marina_trg,setup_slack_ns,1.1201
marina_trg,synth_cells,5164
marina_trg,timed_endpoints,17864
marina_trg,wire_length_um,2.71392e+06
marina_trg-rearm,bench_cycles,16502
marina_trg-rearm,bench_event_latency_cycles,6
marina_trg-rearm,bench_throughput_gbps,28.13
marina_trg-rearm,cell_area_um2,186439
marina_trg-rearm,core_area_um2,6.99631e+06
marina_trg-rearm,die_area_um2,7.0599e+06
marina_trg-rearm,excepted_endpoints,6722
marina_trg-rearm,exceptions,16
marina_trg-rearm,hold_slack_ns,0.007743
marina_trg-rearm,max_delays_ns,105.019
marina_trg-rearm,period_ns,9.09
marina_trg-rearm,power_mw,204.991
marina_trg-rearm,setup_slack_ns,1.1201
marina_trg-rearm,synth_cells,5168
marina_trg-rearm,timed_endpoints,17868
marina_trg-rearm,wire_length_um,2.71427e+06
trg_group,bench_cycles,16502
trg_group,bench_event_latency_cycles,6
trg_group,bench_throughput_gbps,28.13
trg_group,cell_area_um2,217799
trg_group,core_area_um2,350728
trg_group,die_area_um2,363965
trg_group,excepted_endpoints,15576
trg_group,exceptions,10
trg_group,hold_slack_ns,0.123169
trg_group,max_delays_ns,49.09
trg_group,period_ns,9.09
trg_group,power_mw,5.62562
trg_group,setup_slack_ns,0
trg_group,synth_cells,13604
trg_group,timed_endpoints,25768
trg_group,wire_length_um,764292
