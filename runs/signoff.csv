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
