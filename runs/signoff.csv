name,figure,value
tnr,bench_idle_end_ns,49275
tnr,bench_idle_start_ns,45275
tnr,bench_load_end_ns,43247
tnr,bench_load_start_ns,3247
tnr,bench_resident_latency_cycles,24
tnr,bench_resident_samples_per_cycle,4
tnr,bench_samples_per_cycle,3.533
tnr,cell_area_um2,13349
tnr,core_area_um2,55996.3
tnr,die_area_um2,58101.4
tnr,excepted_endpoints,3362
tnr,exceptions,10
tnr,hold_slack_ns,0.005899
tnr,max_delays_ns,1
tnr,period_ns,1
tnr,power_mw,81.9477
tnr,setup_slack_ns,0.015493
tnr,synth_cells,81529
tnr,timed_endpoints,64267
tnr,wire_length_um,561963
