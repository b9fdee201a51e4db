name,figure,value
ncr_partition,bench_slot_cycles,29
ncr_partition,bench_stub_latency_cycles,6
ncr_partition,cell_area_um2,369007
ncr_partition,core_area_um2,1.74491e+06
ncr_partition,die_area_um2,1.77942e+06
ncr_partition,excepted_endpoints,0
ncr_partition,exceptions,2
ncr_partition,hold_slack_ns,0.05247
ncr_partition,period_ns,8.6956
ncr_partition,power_mw,33.4665
ncr_partition,setup_slack_ns,0.297875
ncr_partition,synth_cells,18231
ncr_partition,timed_endpoints,11488
ncr_partition,wire_length_um,1.62398e+06
