name,figure,value
rae_cluster,bench_faa_interval_cycles,2
rae_cluster,bench_faa_same_address_interval_cycles,2
rae_cluster,bench_inbound_latency_cycles,5
rae_cluster,bench_latency_spread_cycles,0
rae_cluster,bench_outbound_latency_cycles,4
rae_cluster,bench_put_cycles,9
rae_cluster,cell_area_um2,7287.07
rae_cluster,core_area_um2,236030
rae_cluster,die_area_um2,238357
rae_cluster,excepted_endpoints,401
rae_cluster,exceptions,11
rae_cluster,hold_slack_ns,0.002261
rae_cluster,max_delays_ns,6
rae_cluster,period_ns,1
rae_cluster,power_mw,456.349
rae_cluster,setup_slack_ns,0.012292
rae_cluster,synth_cells,32139
rae_cluster,timed_endpoints,42772
rae_cluster,wire_length_um,721524
rae_engine,bench_faa_interval_cycles,2
rae_engine,bench_faa_same_address_interval_cycles,2
rae_engine,bench_inbound_latency_cycles,5
rae_engine,bench_latency_spread_cycles,0
rae_engine,bench_outbound_latency_cycles,4
rae_engine,bench_put_cycles,9
rae_engine,cell_area_um2,6170.58
rae_engine,core_area_um2,22356.7
rae_engine,die_area_um2,22827.4
rae_engine,excepted_endpoints,4
rae_engine,exceptions,4
rae_engine,hold_slack_ns,0.00299
rae_engine,max_delays_ns,0.5
rae_engine,period_ns,1
rae_engine,power_mw,55.9003
rae_engine,setup_slack_ns,0.004883
rae_engine,synth_cells,42583
rae_engine,timed_endpoints,29442
rae_engine,wire_length_um,376809
