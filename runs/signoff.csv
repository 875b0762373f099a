name,figure,value
marina_trg,bench_cycles,16502
marina_trg,bench_event_latency_cycles,6
marina_trg,bench_throughput_gbps,28.13
marina_trg,cell_area_um2,186381
marina_trg,core_area_um2,6.99631e+06
marina_trg,die_area_um2,7.0599e+06
marina_trg,excepted_endpoints,6718
marina_trg,exceptions,16
marina_trg,hold_slack_ns,0.048647
marina_trg,max_delays_ns,104.984
marina_trg,period_ns,9.09
marina_trg,power_mw,204.932
marina_trg,setup_slack_ns,1.04831
marina_trg,synth_cells,5194
marina_trg,timed_endpoints,17866
marina_trg,wire_length_um,2.6705e+06
trg_group,bench_cycles,16502
trg_group,bench_event_latency_cycles,6
trg_group,bench_throughput_gbps,28.13
trg_group,cell_area_um2,216774
trg_group,core_area_um2,350728
trg_group,die_area_um2,363965
trg_group,excepted_endpoints,15576
trg_group,exceptions,10
trg_group,hold_slack_ns,0.047052
trg_group,max_delays_ns,49.09
trg_group,period_ns,9.09
trg_group,power_mw,5.62019
trg_group,setup_slack_ns,0
trg_group,synth_cells,13604
trg_group,timed_endpoints,25768
trg_group,wire_length_um,763396
