name,figure,value
slc_slice,bench_cold_000f_lookups_per_cycle,4
slc_slice,bench_latency_cycles,9
slc_slice,bench_lookups_per_cycle,4
slc_slice,bench_mixed_lookups_per_cycle,4
slc_slice,bench_random_lookups_per_cycle,3.971
slc_slice,cell_area_um2,6609.2
slc_slice,core_area_um2,34931.6
slc_slice,die_area_um2,35765.8
slc_slice,excepted_endpoints,8
slc_slice,exceptions,2
slc_slice,hold_slack_ns,0.01024
slc_slice,period_ns,1.25
slc_slice,power_mw,64.5446
slc_slice,setup_slack_ns,0.008395
slc_slice,synth_cells,36573
slc_slice,timed_endpoints,38553
slc_slice,wire_length_um,606051
