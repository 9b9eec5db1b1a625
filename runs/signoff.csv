name,figure,value
sf_slice,bench_lookup_latency_cycles,8
sf_slice,bench_requests_per_kcycle,4000
sf_slice,bench_steady_from_ns,3165
sf_slice,bench_steady_to_ns,5307
sf_slice,cell_area_um2,1678.73
sf_slice,core_area_um2,12178
sf_slice,die_area_um2,12178
sf_slice,excepted_endpoints,0
sf_slice,exceptions,4
sf_slice,hold_slack_ns,0.008439
sf_slice,period_ns,0.714
sf_slice,power_mw,8.98619
sf_slice,setup_slack_ns,0
sf_slice,synth_cells,7500
sf_slice,timed_endpoints,9732
sf_slice,wire_length_um,88420.4
