# A metal-only change on a routed level: an edit list rewires spare cells (and the pins of other cells)
# on the closed level's final database, and only the touched nets are routed again. No cell is added,
# removed, resized or moved, and the fill stays, so the base layers keep the closed level's masks.
#
# The edit list, one edit a line ('#' starts a comment):
#   net NAME                  a new net for a spare's output
#   connect INSTANCE PIN NET  the pin leaves its net, if any, and joins NET
#   disconnect INSTANCE PIN   the pin leaves its net
# A connected input of a spare leaves its tie net. The stage stops, writing nothing, on an unknown cell,
# pin or net, a new net that exists already, a touched net with no driver or two, or an input of a touched
# cell left open.
source flow/scripts/common.tcl
set closed $::env(CLOSED)
load_design final flow $closed/final.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc edit_error {line message} {
  puts stderr "metal change, edit list line $line: $message"
  exit 1
}

proc find_pin {line inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { edit_error $line "no cell $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { edit_error $line "no pin $pin_name on $inst_name ([[$inst getMaster] getName])" }
  return $iterm
}

# a spare and its tie nets are kept dont_touch, which bars a change of their pins too; it is lifted for
# the edit only
proc rewire {iterm net} {
  set objects [list [$iterm getInst]]
  if {[$iterm getNet] ne "NULL"} { lappend objects [$iterm getNet] }
  if {$net ne "NULL"} { lappend objects $net }
  set kept [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects { $object setDoNotTouch 0 }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  if {$net ne "NULL"} { $iterm connect $net }
  foreach object $objects flag $kept { $object setDoNotTouch $flag }
}

global_route -start_incremental

# the edits, in the list's order
set touched_nets [dict create]
set touched_insts [dict create]
set new_nets {}
set edits 0
set file [open $::env(EDITS)]
set number 0
foreach text [split [read $file] \n] {
  incr number
  set text [string trim [regsub {#.*$} $text ""]]
  if {$text eq ""} continue
  set words [regexp -all -inline {\S+} $text]
  switch -- [lindex $words 0] {
    net {
      if {[llength $words] != 2} { edit_error $number "net takes one name" }
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} { edit_error $number "net $name exists already" }
      odb::dbNet_create $block $name
      lappend new_nets $name
      dict set touched_nets $name 1
    }
    connect {
      if {[llength $words] != 4} { edit_error $number "connect takes a cell, a pin and a net" }
      lassign [lrange $words 1 end] inst_name pin_name net_name
      set iterm [find_pin $number $inst_name $pin_name]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { edit_error $number "no net $net_name (a new net needs a net line first)" }
      set old [$iterm getNet]
      if {$old ne "NULL"} { dict set touched_nets [$old getName] 1 }
      rewire $iterm $net
      dict set touched_nets $net_name 1
      dict set touched_insts $inst_name 1
      incr edits
    }
    disconnect {
      if {[llength $words] != 3} { edit_error $number "disconnect takes a cell and a pin" }
      lassign [lrange $words 1 end] inst_name pin_name
      set iterm [find_pin $number $inst_name $pin_name]
      set old [$iterm getNet]
      if {$old eq "NULL"} { edit_error $number "$inst_name/$pin_name is not connected" }
      dict set touched_nets [$old getName] 1
      rewire $iterm NULL
      dict set touched_insts $inst_name 1
      incr edits
    }
    default { edit_error $number "unknown edit [lindex $words 0]" }
  }
}
close $file
if {$edits == 0} { edit_error $number "no edit" }

# each touched net has one driver, a cell's output or an input port; each touched cell has no open input
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1} { edit_error $number "net $name has $drivers drivers after the edits" }
  if {$loads == 0} { puts "metal change: net $name has no load after the edits" }
}
foreach name [dict keys $touched_insts] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      edit_error $number "input [[$iterm getMTerm] getName] of $name is open after the edits"
    }
  }
}

# the touched nets lose their wires and are routed again; every other wire is the router's to keep
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
guard_memory_pins
guard_pin_edge
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $build/reports/metal_drc.rpt
release_memory_pins
check_antennas -report_file $build/reports/final_antenna.txt

# cells against the closed database: the same names, masters, places and orientations
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] ||
      [dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
set changed [expr {$changed + [dict size $start] - [llength [$block getInsts]]}]

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[extraction_options]
write_spef $build/final.spef
foreach corner [dict keys $corners] { read_spef -corner $corner $build/final.spef }
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -through [lmap name $new_nets { get_nets $name }] -digits 1 > $build/reports/metal_paths.txt
write_summary final
unset_case_analysis [get_ports scan_en]

set file [open $build/reports/metal_summary.txt w]
puts $file "edits $edits"
puts $file "nets_touched [dict size $touched_nets]"
puts $file "nets_new [llength $new_nets]"
puts $file "cells_touched [dict size $touched_insts]"
puts $file "cells_changed $changed"
puts $file "router_violations [route_violations $build/reports/metal_drc.rpt]"
close $file
