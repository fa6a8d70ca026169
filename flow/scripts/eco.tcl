source flow/scripts/common.tcl
load_design route
set_dont_use *_ASAP7_75t_SL
if {$allow_slvt_after_tree} { unset_dont_use *_ASAP7_75t_SL }
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set extraction_rules $platform/rcx_patterns.rules

# misses on extracted wires, functional and shift paths together; the extraction is read back as SPEF for
# each corner, so that the repairs keep it for the nets that they leave alone
extract_parasitics -ext_model_file $extraction_rules {*}[extraction_options]
write_spef $build/eco_before.spef
foreach corner [dict keys $corners] { read_spef -corner $corner $build/eco_before.spef }
# setup is judged with scan_en held low, as in the functional mode; left free, scan_en into the hclk
# registers falls under the 1 ns bound of the clk to hclk crossings, a path that no sign-off mode has
set_case_analysis 0 [get_ports scan_en]
set setup_before [worst_slack -max]
report_checks -path_delay max -group_path_count 20 -digits 1 > $build/reports/eco_setup_before.txt
unset_case_analysis [get_ports scan_en]
set hold_before [worst_slack -min -corner fast]
set file [open $build/reports/eco_summary.txt w]
puts $file "before_setup_wns_ps [format %.1f $setup_before]"
puts $file "before_hold_wns_ps [format %.1f $hold_before]"
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $build/reports/eco_hold_before.txt

# a round: unchanged cells held in place, hold and then setup repaired inside an incremental global route,
# and only the touched nets routed again
if {$setup_before < 0 || $hold_before < $eco_hold_margin} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend held $inst }
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin
  set_case_analysis 0 [get_ports scan_en]
  if {[worst_slack -max] < 0} { repair_timing -setup -setup_margin 0 }
  unset_case_analysis [get_ports scan_en]
  foreach inst $held { $inst setPlacementStatus PLACED }
  detailed_placement
  global_route -end_incremental -allow_congestion
  guard_memory_pins
  if {$design eq "cfe_top"} { guard_slice_pins } else { guard_pin_edge }
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -output_drc $build/reports/eco_drc.rpt
  release_memory_pins
  extract_parasitics -ext_model_file $extraction_rules {*}[extraction_options]
  write_spef $build/eco_after.spef
  foreach corner [dict keys $corners] { read_spef -corner $corner $build/eco_after.spef }
  puts $file "rounds 1"
} else {
  puts $file "rounds 0"
}
set_case_analysis 0 [get_ports scan_en]
puts $file "after_setup_wns_ps [format %.1f [worst_slack -max]]"
unset_case_analysis [get_ports scan_en]
puts $file "after_hold_wns_ps [format %.1f [worst_slack -min -corner fast]]"
close $file
write_db $build/eco.odb
