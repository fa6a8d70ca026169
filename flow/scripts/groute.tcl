source flow/scripts/common.tcl
load_design cts
set_dont_use *_ASAP7_75t_SL
if {$allow_slvt_after_tree} { unset_dont_use *_ASAP7_75t_SL }
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment

with_output_to_variable first_log {
  global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $build/reports/groute_congestion.rpt -verbose
}
puts $first_log

# repair on the global routes, and route what changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin 0
detailed_placement
with_output_to_variable route_log {
  global_route -end_incremental -allow_congestion -congestion_iterations 100 -congestion_report_file $build/reports/groute_congestion.rpt
}
puts $route_log

# ASAP7's technology has no antenna rules, so this only confirms that none are broken
repair_antennas
check_antennas -report_file $build/reports/groute_antenna.txt

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $build/reports/groute_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $build/reports/groute_hold.txt
write_summary groute
unset_case_analysis [get_ports scan_en]

# overflow of the last route: gcell edges over their derated capacity, and those among them short of tracks
lassign [route_overflow "$first_log\n$route_log" $build/reports/groute_congestion.rpt] overflow short
set file [open $build/reports/groute_summary.txt a]
puts $file "overflow $overflow"
puts $file "overflow_short_of_tracks $short"
close $file
write_guides $build/groute.guide
write_db $build/groute.odb
