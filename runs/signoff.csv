name,figure,value
argus_sf,bench_lookup_latency_cycles,8
argus_sf,bench_requests_per_kcycle,4000
argus_sf,bench_steady_from_ns,3165
argus_sf,bench_steady_to_ns,5307
argus_sf,cell_area_um2,4329.11
argus_sf,core_area_um2,124878
argus_sf,die_area_um2,127074
argus_sf,excepted_endpoints,582
argus_sf,exceptions,14
argus_sf,hold_slack_ns,0.006436
argus_sf,max_delays_ns,10.714
argus_sf,period_ns,0.714
argus_sf,power_mw,98.4577
argus_sf,setup_slack_ns,0
argus_sf,synth_cells,19418
argus_sf,timed_endpoints,31040
argus_sf,wire_length_um,357984
argus_sf_eco1,bench_lookup_latency_cycles,8
argus_sf_eco1,bench_requests_per_kcycle,4000
argus_sf_eco1,bench_steady_from_ns,3245
argus_sf_eco1,bench_steady_to_ns,5387
argus_sf_eco1,cell_area_um2,4393.84
argus_sf_eco1,core_area_um2,124878
argus_sf_eco1,die_area_um2,127074
argus_sf_eco1,excepted_endpoints,622
argus_sf_eco1,exceptions,14
argus_sf_eco1,hold_slack_ns,0.006702
argus_sf_eco1,max_delays_ns,10.714
argus_sf_eco1,period_ns,0.714
argus_sf_eco1,power_mw,98.4244
argus_sf_eco1,setup_slack_ns,0
argus_sf_eco1,synth_cells,19726
argus_sf_eco1,timed_endpoints,31298
argus_sf_eco1,wire_length_um,371951
sf_slice,bench_steady_from_ns,2394
sf_slice,bench_steady_to_ns,5250
sf_slice,cell_area_um2,1352
sf_slice,core_area_um2,12178
sf_slice,die_area_um2,12178
sf_slice,excepted_endpoints,0
sf_slice,exceptions,4
sf_slice,hold_slack_ns,0.010153
sf_slice,period_ns,0.714
sf_slice,power_mw,10.393
sf_slice,setup_slack_ns,0
sf_slice,synth_cells,7500
sf_slice,timed_endpoints,9749
sf_slice,wire_length_um,81989.2
