name,figure,value
cfe_slice,bench_event_cycles,505.1
cfe_slice,bench_lanes,4
cfe_slice,cell_area_um2,6347.05
cfe_slice,core_area_um2,20379.3
cfe_slice,die_area_um2,20379.3
cfe_slice,excepted_endpoints,0
cfe_slice,exceptions,1
cfe_slice,hold_slack_ns,0.010528
cfe_slice,period_ns,1
cfe_slice,power_mw,64.1322
cfe_slice,setup_slack_ns,0.046564
cfe_slice,synth_cells,36545
cfe_slice,timed_endpoints,33478
cfe_slice,wire_length_um,264318
cfe_top,bench_event_cycles,505.1
cfe_top,bench_lanes,4
cfe_top,cell_area_um2,10827.2
cfe_top,core_area_um2,227328
cfe_top,die_area_um2,227974
cfe_top,event_cycles_over_budget,-50.9
cfe_top,excepted_endpoints,436
cfe_top,exceptions,7
cfe_top,hold_slack_ns,0.012142
cfe_top,max_delays_ns,1
cfe_top,period_ns,1
cfe_top,power_mw,523.802
cfe_top,setup_slack_ns,0.005919
cfe_top,synth_cells,40959
cfe_top,timed_endpoints,69428
cfe_top,wire_length_um,741777
