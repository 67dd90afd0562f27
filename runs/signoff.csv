name,figure,value
tnr,bench_idle_end_ns,49275
tnr,bench_idle_start_ns,45275
tnr,bench_load_end_ns,43247
tnr,bench_load_start_ns,3247
tnr,bench_resident_latency_cycles,24
tnr,bench_resident_samples_per_cycle,4
tnr,bench_samples_per_cycle,3.533
tnr,cell_area_um2,13312.3
tnr,core_area_um2,55585
tnr,die_area_um2,57682.6
tnr,excepted_endpoints,3362
tnr,exceptions,10
tnr,hold_slack_ns,0.014025
tnr,max_delays_ns,1
tnr,period_ns,1
tnr,power_mw,81.5233
tnr,setup_slack_ns,0.018633
tnr,synth_cells,79919
tnr,timed_endpoints,63470
tnr,wire_length_um,557077
tnr-base,bench_idle_end_ns,49275
tnr-base,bench_idle_start_ns,45275
tnr-base,bench_load_end_ns,43247
tnr-base,bench_load_start_ns,3247
tnr-base,bench_resident_latency_cycles,24
tnr-base,bench_resident_samples_per_cycle,4
tnr-base,bench_samples_per_cycle,3.533
tnr-base,cell_area_um2,13517
tnr-base,core_area_um2,55996.3
tnr-base,die_area_um2,58101.4
tnr-base,excepted_endpoints,3362
tnr-base,exceptions,10
tnr-base,hold_slack_ns,0.014007
tnr-base,max_delays_ns,1
tnr-base,period_ns,1
tnr-base,power_mw,82.1599
tnr-base,setup_slack_ns,0.019629
tnr-base,synth_cells,81529
tnr-base,timed_endpoints,64519
tnr-base,wire_length_um,563256
tnr-eco,bench_idle_end_ns,49275
tnr-eco,bench_idle_start_ns,45275
tnr-eco,bench_load_end_ns,43247
tnr-eco,bench_load_start_ns,3247
tnr-eco,bench_resident_latency_cycles,24
tnr-eco,bench_resident_samples_per_cycle,4
tnr-eco,bench_samples_per_cycle,3.533
tnr-eco,cell_area_um2,13517
tnr-eco,core_area_um2,55996.3
tnr-eco,die_area_um2,58101.4
tnr-eco,excepted_endpoints,3362
tnr-eco,exceptions,10
tnr-eco,hold_slack_ns,0.009818
tnr-eco,max_delays_ns,1
tnr-eco,period_ns,1
tnr-eco,power_mw,82.1723
tnr-eco,setup_slack_ns,0.020513
tnr-eco,synth_cells,81467
tnr-eco,timed_endpoints,64531
tnr-eco,wire_length_um,565574
