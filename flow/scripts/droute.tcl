source flow/scripts/common.tcl
load_design groute
set_dont_use *_ASAP7_75t_SL
if {$allow_slvt_after_tree} { unset_dont_use *_ASAP7_75t_SL }
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# detailed routing starts only where every gcell edge has the tracks that its global routes need
set file [open $build/reports/groute_summary.txt]
set short [lindex [regexp -inline -line {^overflow_short_of_tracks (\d+)} [read $file]] 1]
close $file
if {$short ne "0"} { error "droute: global routing left edges short of tracks ($short)" }

guard_memory_pins
if {$design eq "cfe_top"} { guard_slice_pins } else { guard_pin_edge }

detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $build/reports/droute_drc.rpt -verbose 1

# repair on extracted wires, routing again what it changes
repair_routed $setup_margin $hold_margin $platform/rcx_patterns.rules $min_layer $max_layer
set violations [route_violations $build/reports/droute_drc.rpt]
release_memory_pins
write_db $build/route.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[extraction_options]
write_spef $build/route.spef
foreach corner [dict keys $corners] { read_spef -corner $corner $build/route.spef }
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $build/reports/route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $build/reports/route_hold.txt
write_summary route
set file [open $build/reports/route_summary.txt a]
puts $file "router_violations $violations"
close $file
