source flow/scripts/common.tcl
load_design route
set_dont_use *_ASAP7_75t_SL
if {$allow_slvt_after_tree} { unset_dont_use *_ASAP7_75t_SL }
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set extraction_rules $platform/rcx_patterns.rules
if {![info exists eco_setup_margin]} { set eco_setup_margin 0 }
if {![info exists eco_port_hold_margin]} { set eco_port_hold_margin $eco_hold_margin }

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

# input ports that meet logic with no buffer of their own; timing repair can take a port's buffer out
set unbuffered {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in {clk hclk}} { continue }
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {$loads eq ""} { continue }
  foreach pin $loads {
    if {![regexp {^(BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend unbuffered $port
      break
    }
  }
}
puts $file "unbuffered_inputs [llength $unbuffered]"

# a round: unchanged cells held in place, hold and then setup repaired inside an incremental global route,
# and only the touched nets routed again; hold is repaired only where it misses, since every hold repair
# also pads ends that meet it, which costs the input ports' setup
if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin || $unbuffered ne ""} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend held [$inst getName] }
  }
  global_route -start_incremental

  # each such port gets a buffer beside its pin again, kept from later repairs
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach port $unbuffered {
    set name [get_full_name $port]
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location $place \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    puts "port buffer on $name"
  }

  # Hold repair before routing padded some input port paths beyond what the routed tree needs, and
  # that padding costs their setup at SS. Hold buffers with a single load come out of such a path,
  # nearest the register first, while its hold slack at FF keeps the port margin.
  set trimmed 0
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk hclk}} { continue }
    set late [lindex [find_timing_paths -from $port -path_delay max -corner slow -sort_by_slack] 0]
    if {$late eq "" || [get_property $late slack] >= $eco_setup_margin} { continue }
    set early [lindex [find_timing_paths -from $port -path_delay min -corner fast -sort_by_slack] 0]
    if {$early eq ""} { continue }
    set spare [expr {[get_property $early slack] - $eco_port_hold_margin}]
    set steps [lmap point [get_property $early points] {
      list [get_full_name [get_property $point pin]] [get_property $point arrival]
    }]
    for {set i [expr {[llength $steps] - 1}]} {$i >= 2} {incr i -1} {
      if {![regexp {^(hold[0-9]+)/Y$} [lindex $steps $i 0] -> buffer]} { continue }
      set delay [expr {[lindex $steps $i 1] - [lindex $steps [expr {$i - 2}] 1]}]
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/Y]] -filter "direction == input"]
      if {[llength $loads] != 1 || $delay > $spare} { break }
      remove_buffers [get_cells $buffer]
      set spare [expr {$spare - $delay}]
      incr trimmed
    }
  }
  puts $file "hold_buffers_trimmed $trimmed"

  if {$hold_before < $eco_hold_margin} { repair_timing -hold -hold_margin $eco_hold_margin }
  set_case_analysis 0 [get_ports scan_en]
  set setup_repaired [expr {[worst_slack -max] < $eco_setup_margin}]
  if {$setup_repaired} { repair_timing -setup -setup_margin $eco_setup_margin }
  unset_case_analysis [get_ports scan_en]
  if {$setup_repaired} { repair_timing -hold -hold_margin 0 -hold_missed_only }
  foreach name $held {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
  }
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
