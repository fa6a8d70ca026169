source flow/scripts/common.tcl
load_design place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
estimate_parasitics -placement

# the top's clk enters below the center channel; its first buffer stands in the middle of the band, so that the
# trunk along the band is driven from its center, and the slices' pins, whose views carry their insertion delay,
# are balanced with the band's registers
set cts_options [list -buf_list $clock_buffers -root_buf $clock_root_cell {*}[clock_tree_limits $clock_slew_aim $clock_skew_limit]]
if {$design eq "cfe_top"} {
  set core [$block getCoreArea]
  set center [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $clock_root_cell -net [get_nets clk] -location $center -buffer_name clk_center -net_name clk_band
  detailed_placement
}

clock_tree_synthesis {*}$cts_options

# memories: this tree builder takes their clock pins into the register tree, on leaves of their own that are
# balanced with the registers' (the tree that some builders make for macros alone, clocked well ahead of
# the registers, does not arise); the arrivals are reported below
global_connect
detailed_placement

# port budgets follow the tree: constraints again, with the clock propagated
set ::clock_tree_built 1
read_sdc flow/constraints/$design.sdc
estimate_parasitics -placement
report_cts -out_file $build/reports/cts.txt

# timing repair behind the tree, hold at the fast corner
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[worst_slack -max] < 0 && $allow_slvt_after_tree} {
  unset_dont_use *_ASAP7_75t_SL
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
estimate_parasitics -placement

set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $build/reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $build/reports/cts_hold.txt
report_clock_skew -digits 1 > $build/reports/cts_skew.txt
foreach corner [dict keys $corners] {
  report_clock_latency -corner $corner -digits 1 > $build/reports/cts_latency_$corner.txt
}
write_summary cts
set file [open $build/reports/cts_memory_clocks.txt w]
puts $file "register mean arrival: [mean_clock_arrival clk slow] ps at slow, [mean_clock_arrival clk fast] ps at fast"
foreach cell [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {![string match *clk [get_property $pin lib_pin_name]]} continue
    foreach corner [dict keys $corners] {
      with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
      puts $file "[get_full_name $pin] $corner\n$text"
    }
  }
}
close $file
unset_case_analysis [get_ports scan_en]
write_db $build/cts.odb
