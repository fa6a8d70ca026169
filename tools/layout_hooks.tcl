# laypnr's own commands behind the hooks that flow/scripts/common.tcl defines with plain OpenROAD

# laypnr's repairs buffer every wire over the slices against crosstalk, which no limit asks for, and at a
# top that overflowed the global routes
proc tool_settings {design} {
  if {$design eq "cfe_top"} { set_signoff_parts -noise_cures 0 }
}

proc clock_tree_limits {slew skew} {
  list -max_slew $slew -max_skew $skew
}

# every net priced exactly; the default prices the nets near the worst slack and a sample
proc extraction_options {} {
  list -exact
}

# the abstract keeps the real shapes within 1.5 um of the edge, so the top reaches the slice's M5 pins from
# the band; with every layer blocked over the whole die (-bloat_occupied_layers) the M5 obstruction covered
# the pins, and the top's router dropped vias into the slice to reach them (2,855 shorts on M6)
proc abstract_options {} {
  list -edge_detail 1.5
}

# the congestion report keeps the first route's markers when a later incremental route stores none
# (GRT-1279), so the routes' own messages are read in order: GRT-9010 gives the edges over their derated
# capacity at the end of a route and whether they have free tracks, a full route that ends (GRT-0111)
# without it has none, and an incremental route that prints nothing changed nothing
proc route_overflow {log report} {
  set result {unknown unknown}
  set told 0
  foreach line [split $log \n] {
    if {[regexp {GRT-9010\] (\d+) gcell edges exceed} $line -> edges]} {
      set result [list $edges [expr {[string match "*all have free tracks*" $line] ? 0 : $edges}]]
      set told 1
    } elseif {[string match "*GRT-0111*" $line]} {
      if {!$told} { set result {0 0} }
      set told 0
    } elseif {[string match "*GRT-0752*" $line]} {
      set result {unknown unknown}
      set told 0
    } elseif {[string match "*stored no congestion markers*" $line]} {
      set result {0 0}
    }
  }
  return $result
}

# repair on extracted wires; each round routes and extracts again, and a round that loses is undone
proc repair_routed {setup_margin hold_margin rules bottom top} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules -exact] -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

proc route_violations {report} {
  detailed_route -check_only -output_drc $report
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] { if {[string match "violation type*" $line]} { incr count } }
  close $file
  return $count
}

# the new netlist's logic on the routed database; cells that still serve keep their places and wires,
# and the number of nets with other pins is returned
proc take_netlist {file} {
  update_netlist $file
}
