name,figure,value
cid_slice,bench_burst_cycles,1578.1
cid_slice,bench_burst_passes,12
cid_slice,cell_area_um2,573844
cid_slice,core_area_um2,1.23097e+06
cid_slice,die_area_um2,1.25903e+06
cid_slice,excepted_endpoints,8
cid_slice,exceptions,7
cid_slice,hold_slack_ns,0.078643
cid_slice,max_delays_ns,4
cid_slice,period_ns,8
cid_slice,power_mw,20.9566
cid_slice,setup_slack_ns,0.747352
cid_slice,synth_cells,27588
cid_slice,timed_endpoints,26167
cid_slice,wire_length_um,1.32255e+06
cid_top,bench_burst_cycles,1578.1
cid_top,bench_burst_passes,12
cid_top,burst_interval_ratio,0.978485
cid_top,cell_area_um2,516959
cid_top,core_area_um2,7.09529e+06
cid_top,die_area_um2,7.16383e+06
cid_top,excepted_endpoints,584
cid_top,exceptions,15
cid_top,hold_slack_ns,0.083832
cid_top,max_delays_ns,33
cid_top,period_ns,8
cid_top,power_mw,93.2993
cid_top,setup_slack_ns,0.426319
cid_top,synth_cells,23573
cid_top,timed_endpoints,24539
cid_top,wire_length_um,1.99972e+06
cid_top-eco,bench_burst_cycles,1578.1
cid_top-eco,bench_burst_passes,12
cid_top-eco,burst_interval_ratio,0.978485
cid_top-eco,cell_area_um2,516959
cid_top-eco,core_area_um2,7.09529e+06
cid_top-eco,die_area_um2,7.16383e+06
cid_top-eco,excepted_endpoints,586
cid_top-eco,exceptions,15
cid_top-eco,hold_slack_ns,0.084361
cid_top-eco,max_delays_ns,33
cid_top-eco,period_ns,8
cid_top-eco,power_mw,93.3
cid_top-eco,setup_slack_ns,0.426392
cid_top-eco,synth_cells,23623
cid_top-eco,timed_endpoints,24542
cid_top-eco,wire_length_um,2.00471e+06
