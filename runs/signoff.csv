name,figure,value
ncr_partition,bench_slot_cycles,29
ncr_partition,bench_stub_latency_cycles,6
ncr_partition,cell_area_um2,368198
ncr_partition,core_area_um2,1.74491e+06
ncr_partition,die_area_um2,1.77942e+06
ncr_partition,excepted_endpoints,0
ncr_partition,exceptions,2
ncr_partition,hold_slack_ns,0.063091
ncr_partition,period_ns,8.6956
ncr_partition,power_mw,33.2383
ncr_partition,setup_slack_ns,0.022069
ncr_partition,synth_cells,18226
ncr_partition,timed_endpoints,11488
ncr_partition,wire_length_um,1.61489e+06
ncr_top,bench_dropped,0
ncr_top,cell_area_um2,1.44409e+06
ncr_top,core_area_um2,1.57542e+07
ncr_top,die_area_um2,1.58183e+07
ncr_top,excepted_endpoints,2256
ncr_top,exceptions,12
ncr_top,hold_slack_ns,0.041806
ncr_top,max_delays_ns,48.3167
ncr_top,period_ns,8.6956
ncr_top,power_mw,191.983
ncr_top,setup_slack_ns,0.01927
ncr_top,synth_cells,51148
ncr_top,timed_endpoints,49220
ncr_top,wire_length_um,6.66551e+06
