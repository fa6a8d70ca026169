name,figure,value
cfe_slice,bench_event_cycles,701.9
cfe_slice,bench_lanes,2
cfe_slice,cell_area_um2,6147.5
cfe_slice,core_area_um2,19889.5
cfe_slice,die_area_um2,19889.5
cfe_slice,excepted_endpoints,0
cfe_slice,exceptions,1
cfe_slice,hold_slack_ns,0.012639
cfe_slice,period_ns,1
cfe_slice,power_mw,64.6043
cfe_slice,setup_slack_ns,0.041878
cfe_slice,synth_cells,34867
cfe_slice,timed_endpoints,40644
cfe_slice,wire_length_um,263729
cfe_slice_eco,bench_event_cycles,701.9
cfe_slice_eco,bench_lanes,2
cfe_slice_eco,cell_area_um2,6080.34
cfe_slice_eco,core_area_um2,19889.5
cfe_slice_eco,die_area_um2,19889.5
cfe_slice_eco,excepted_endpoints,0
cfe_slice_eco,exceptions,1
cfe_slice_eco,hold_slack_ns,0.009937
cfe_slice_eco,moved_cells_pct,0
cfe_slice_eco,period_ns,1
cfe_slice_eco,power_mw,64.4728
cfe_slice_eco,setup_slack_ns,0.029218
cfe_slice_eco,synth_cells,34940
cfe_slice_eco,timed_endpoints,32780
cfe_slice_eco,wire_length_um,261794
cfe_slice_metal,bench_event_cycles,701.9
cfe_slice_metal,bench_lanes,2
cfe_slice_metal,cell_area_um2,6136.58
cfe_slice_metal,core_area_um2,19889.5
cfe_slice_metal,die_area_um2,19889.5
cfe_slice_metal,excepted_endpoints,0
cfe_slice_metal,exceptions,1
cfe_slice_metal,hold_slack_ns,0.009464
cfe_slice_metal,period_ns,1
cfe_slice_metal,power_mw,64.5848
cfe_slice_metal,setup_slack_ns,0.035001
cfe_slice_metal,synth_cells,34940
cfe_slice_metal,timed_endpoints,32780
cfe_slice_metal,wire_length_um,262954
cfe_top,bench_event_cycles,701.9
cfe_top,bench_lanes,2
cfe_top,cell_area_um2,10409.1
cfe_top,core_area_um2,222159
cfe_top,die_area_um2,222805
cfe_top,event_cycles_over_budget,-110.1
cfe_top,excepted_endpoints,17432
cfe_top,exceptions,7
cfe_top,hold_slack_ns,0.00661
cfe_top,max_delays_ns,1
cfe_top,period_ns,1
cfe_top,power_mw,526.976
cfe_top,setup_slack_ns,0.012409
cfe_top,synth_cells,41361
cfe_top,timed_endpoints,86982
cfe_top,wire_length_um,729196
cfe_top_eco,bench_event_cycles,701.9
cfe_top_eco,bench_lanes,2
cfe_top_eco,cell_area_um2,10135.4
cfe_top_eco,core_area_um2,222159
cfe_top_eco,die_area_um2,222805
cfe_top_eco,event_cycles_over_budget,-110.1
cfe_top_eco,excepted_endpoints,436
cfe_top_eco,exceptions,7
cfe_top_eco,hold_slack_ns,0.003348
cfe_top_eco,max_delays_ns,1
cfe_top_eco,period_ns,1
cfe_top_eco,power_mw,525.709
cfe_top_eco,setup_slack_ns,0.016768
cfe_top_eco,synth_cells,41118
cfe_top_eco,timed_endpoints,69428
cfe_top_eco,wire_length_um,716168
