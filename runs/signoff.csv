name,figure,value
nle,bench_latency_cycles,13
nle,bench_positions_per_cycle,4
nle,cell_area_um2,2808.9
nle,core_area_um2,84413.7
nle,die_area_um2,84755.5
nle,excepted_endpoints,724
nle,exceptions,7
nle,hold_slack_ns,0.007238
nle,max_delays_ns,0.9756
nle,period_ns,0.9756
nle,power_mw,95.7121
nle,setup_slack_ns,0.046628
nle,synth_cells,14238
nle,timed_endpoints,19545
nle,wire_length_um,318559
nle_eco,bench_latency_cycles,13
nle_eco,bench_positions_per_cycle,4
nle_eco,cell_area_um2,3047.66
nle_eco,core_area_um2,84413.7
nle_eco,die_area_um2,84755.5
nle_eco,excepted_endpoints,724
nle_eco,exceptions,7
nle_eco,hold_slack_ns,0.006604
nle_eco,max_delays_ns,0.9756
nle_eco,period_ns,0.9756
nle_eco,power_mw,103.756
nle_eco,setup_slack_ns,0.024933
nle_eco,synth_cells,15101
nle_eco,timed_endpoints,19545
nle_eco,wire_length_um,325974
nle_fast,bench_latency_cycles,13
nle_fast,bench_positions_per_cycle,4
nle_fast,cell_area_um2,3090.22
nle_fast,core_area_um2,84413.7
nle_fast,die_area_um2,84755.5
nle_fast,excepted_endpoints,724
nle_fast,exceptions,7
nle_fast,hold_slack_ns,0.003709
nle_fast,max_delays_ns,0.9091
nle_fast,period_ns,0.9091
nle_fast,power_mw,107.753
nle_fast,setup_slack_ns,0.038772
nle_fast,synth_cells,14526
nle_fast,timed_endpoints,19545
nle_fast,wire_length_um,314492
nle_meco,bench_latency_cycles,13
nle_meco,bench_positions_per_cycle,4
nle_meco,cell_area_um2,3047.66
nle_meco,core_area_um2,84413.7
nle_meco,die_area_um2,84755.5
nle_meco,excepted_endpoints,724
nle_meco,exceptions,7
nle_meco,hold_slack_ns,0.006604
nle_meco,max_delays_ns,0.9756
nle_meco,period_ns,0.9756
nle_meco,power_mw,103.781
nle_meco,setup_slack_ns,0.024933
nle_meco,synth_cells,15046
nle_meco,timed_endpoints,19545
nle_meco,wire_length_um,326002
nle_slice,bench_latency_cycles,13
nle_slice,bench_positions_per_cycle,4
nle_slice,cell_area_um2,3618.2
nle_slice,core_area_um2,7709.18
nle_slice,die_area_um2,7901.92
nle_slice,excepted_endpoints,0
nle_slice,exceptions,1
nle_slice,hold_slack_ns,0.011618
nle_slice,period_ns,0.9756
nle_slice,power_mw,16.5838
nle_slice,setup_slack_ns,0.044628
nle_slice,synth_cells,26321
nle_slice,timed_endpoints,14898
nle_slice,wire_length_um,110186
nle_slice_eco,bench_latency_cycles,13
nle_slice_eco,bench_positions_per_cycle,4
nle_slice_eco,cell_area_um2,4178.92
nle_slice_eco,core_area_um2,7709.18
nle_slice_eco,die_area_um2,7901.92
nle_slice_eco,excepted_endpoints,0
nle_slice_eco,exceptions,1
nle_slice_eco,hold_slack_ns,0.011845
nle_slice_eco,period_ns,0.9756
nle_slice_eco,power_mw,18.4493
nle_slice_eco,setup_slack_ns,0.017992
nle_slice_eco,synth_cells,28602
nle_slice_eco,timed_endpoints,14898
nle_slice_eco,wire_length_um,126879
nle_slice_fast,bench_latency_cycles,13
nle_slice_fast,bench_positions_per_cycle,4
nle_slice_fast,cell_area_um2,3977.93
nle_slice_fast,core_area_um2,7709.18
nle_slice_fast,die_area_um2,7901.92
nle_slice_fast,excepted_endpoints,0
nle_slice_fast,exceptions,1
nle_slice_fast,hold_slack_ns,0.01156
nle_slice_fast,period_ns,0.9091
nle_slice_fast,power_mw,18.9614
nle_slice_fast,setup_slack_ns,0.039515
nle_slice_fast,synth_cells,27553
nle_slice_fast,timed_endpoints,14898
nle_slice_fast,wire_length_um,115890
nle_slice_meco,bench_latency_cycles,13
nle_slice_meco,bench_positions_per_cycle,4
nle_slice_meco,cell_area_um2,4178.92
nle_slice_meco,core_area_um2,7709.18
nle_slice_meco,die_area_um2,7901.92
nle_slice_meco,excepted_endpoints,0
nle_slice_meco,exceptions,1
nle_slice_meco,hold_slack_ns,0.011845
nle_slice_meco,period_ns,0.9756
nle_slice_meco,power_mw,18.4555
nle_slice_meco,setup_slack_ns,0.016436
nle_slice_meco,synth_cells,28570
nle_slice_meco,timed_endpoints,14898
nle_slice_meco,wire_length_um,126981
