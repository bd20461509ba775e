name,figure,value
cid_slice,bench_burst_cycles,1578.1
cid_slice,bench_burst_passes,12
cid_slice,cell_area_um2,578324
cid_slice,core_area_um2,1.23097e+06
cid_slice,die_area_um2,1.25903e+06
cid_slice,excepted_endpoints,8
cid_slice,exceptions,7
cid_slice,hold_slack_ns,0.099185
cid_slice,max_delays_ns,3.57
cid_slice,period_ns,7.14
cid_slice,power_mw,23.4335
cid_slice,setup_slack_ns,0.02844
cid_slice,synth_cells,27887
cid_slice,timed_endpoints,26215
cid_slice,wire_length_um,1.32438e+06
cid_slice_l8,bench_burst_cycles,4044.1
cid_slice_l8,bench_burst_passes,32
cid_slice_l8,cell_area_um2,431205
cid_slice_l8,core_area_um2,998965
cid_slice_l8,die_area_um2,1.02426e+06
cid_slice_l8,excepted_endpoints,8
cid_slice_l8,exceptions,7
cid_slice_l8,hold_slack_ns,0.107237
cid_slice_l8,max_delays_ns,3.57
cid_slice_l8,period_ns,7.14
cid_slice_l8,power_mw,17.0013
cid_slice_l8,setup_slack_ns,0.141716
cid_slice_l8,synth_cells,21849
cid_slice_l8,timed_endpoints,19031
cid_slice_l8,wire_length_um,1.00429e+06
cid_top,bench_burst_cycles,1578.1
cid_top,bench_burst_passes,12
cid_top,burst_interval_ratio,0.978485
cid_top,cell_area_um2,513646
cid_top,core_area_um2,7.09529e+06
cid_top,die_area_um2,7.16383e+06
cid_top,excepted_endpoints,586
cid_top,exceptions,15
cid_top,hold_slack_ns,0.093544
cid_top,max_delays_ns,32.14
cid_top,period_ns,7.14
cid_top,power_mw,104.258
cid_top,setup_slack_ns,0.060122
cid_top,synth_cells,23756
cid_top,timed_endpoints,24645
cid_top,wire_length_um,2.03601e+06
cid_top_l8,bench_burst_cycles,4044.1
cid_top_l8,bench_burst_passes,32
cid_top_l8,burst_interval_ratio,0.940313
cid_top_l8,cell_area_um2,522045
cid_top_l8,core_area_um2,6.26781e+06
cid_top_l8,die_area_um2,6.32861e+06
cid_top_l8,excepted_endpoints,586
cid_top_l8,exceptions,15
cid_top_l8,hold_slack_ns,0.09663
cid_top_l8,max_delays_ns,32.14
cid_top_l8,period_ns,7.14
cid_top_l8,power_mw,75.5209
cid_top_l8,setup_slack_ns,0.214708
cid_top_l8,synth_cells,23643
cid_top_l8,timed_endpoints,24669
cid_top_l8,wire_length_um,2.04595e+06
