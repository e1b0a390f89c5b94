name,figure,value
nle,bench_latency_cycles,13
nle,bench_positions_per_cycle,4
nle,cell_area_um2,2915.31
nle,core_area_um2,84413.7
nle,die_area_um2,84755.5
nle,excepted_endpoints,724
nle,exceptions,7
nle,hold_slack_ns,0.007149
nle,max_delays_ns,0.9756
nle,period_ns,0.9756
nle,power_mw,96.7404
nle,setup_slack_ns,0.04524
nle,synth_cells,14184
nle,timed_endpoints,19545
nle,wire_length_um,329809
nle_eco,bench_latency_cycles,13
nle_eco,bench_positions_per_cycle,4
nle_eco,cell_area_um2,3169.36
nle_eco,core_area_um2,84413.7
nle_eco,die_area_um2,84755.5
nle_eco,excepted_endpoints,724
nle_eco,exceptions,7
nle_eco,hold_slack_ns,0.007752
nle_eco,max_delays_ns,0.9756
nle_eco,period_ns,0.9756
nle_eco,power_mw,104.927
nle_eco,setup_slack_ns,0.020725
nle_eco,synth_cells,15038
nle_eco,timed_endpoints,19545
nle_eco,wire_length_um,339959
nle_slice,bench_latency_cycles,13
nle_slice,bench_positions_per_cycle,4
nle_slice,cell_area_um2,3569.64
nle_slice,core_area_um2,7709.18
nle_slice,die_area_um2,7901.92
nle_slice,excepted_endpoints,0
nle_slice,exceptions,1
nle_slice,hold_slack_ns,0.012063
nle_slice,period_ns,0.9756
nle_slice,power_mw,16.6465
nle_slice,setup_slack_ns,0.04459
nle_slice,synth_cells,26321
nle_slice,timed_endpoints,14898
nle_slice,wire_length_um,110434
nle_slice_eco,bench_latency_cycles,13
nle_slice_eco,bench_positions_per_cycle,4
nle_slice_eco,cell_area_um2,4138.69
nle_slice_eco,core_area_um2,7709.18
nle_slice_eco,die_area_um2,7901.92
nle_slice_eco,excepted_endpoints,0
nle_slice_eco,exceptions,1
nle_slice_eco,hold_slack_ns,0.013081
nle_slice_eco,period_ns,0.9756
nle_slice_eco,power_mw,18.499
nle_slice_eco,setup_slack_ns,0.013229
nle_slice_eco,synth_cells,28602
nle_slice_eco,timed_endpoints,14898
nle_slice_eco,wire_length_um,126671
