source flow/scripts/common.tcl
set closed $::env(CLOSED)

# the closed database: the slice as routed, the top from its DEF over the changed slice's abstract
if {$design eq "cfe_top"} {
  load_design final flow $closed/final.def
  # a DEF carries no supply rules, and fill placed later would stay unconnected without them
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
} else {
  load_design final flow $closed/final.odb
}
set block [ord::get_db_block]
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
remove_fillers

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [[$inst getMaster] isBlock]]
}

# the changed logic comes in from the new netlist, and only its cells are placed and routed
if {[info exists ::env(NETLIST)]} {
  global_route -start_incremental
  set changed [take_netlist $::env(NETLIST)]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start $name]} continue
    if {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement

  global_route -end_incremental -allow_congestion
  guard_memory_pins
  if {$design eq "cfe_top"} { guard_slice_pins } else { guard_pin_edge }
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $build/reports/change_drc.rpt
  release_memory_pins
} else {
  set changed 0
}
write_db $build/route.odb

# cells added, removed, resized and moved against the closed database
set counts [dict create start 0 added 0 removed 0 resized 0 moved 0 macros_moved 0]
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {[lindex [dict get $start $name] 1] ne [$inst getLocation]} { dict incr counts macros_moved }
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  dict set present $name 1
  if {![dict exists $start $name]} {
    dict incr counts added
  } elseif {[lindex [dict get $start $name] 0] ne $master} {
    dict incr counts resized
  } elseif {[lindex [dict get $start $name] 1] ne [$inst getLocation]} {
    dict incr counts moved
  }
}
dict for {name cell} $start {
  if {[lindex $cell 2] || [regexp {^(TAPCELL|FILLER|DECAP)} [lindex $cell 0]]} continue
  dict incr counts start
  if {![dict exists $present $name]} { dict incr counts removed }
}
set file [open $build/reports/change_summary.txt w]
puts $file "nets_changed $changed"
dict for {key value} $counts { puts $file "cells_$key $value" }
puts $file "moved_share_pct [format %.3f [expr {100.0 * [dict get $counts moved] / [dict get $counts start]}]]"
close $file
