source flow/scripts/common.tcl
load_design scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# SLVT stays barred here: the placement's repairs otherwise take it for more than a quarter of the cells
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

global_placement -timing_driven -density $place_density

# scan chains by location: stripes from west to east; each chain runs north in the west half of its
# stripe and back south in the east half, so that both of its ends lie near the ports on the south edge
proc serpentine {entries direction} {
  set rows {}
  foreach entry $entries {
    dict lappend rows [expr {int([lindex $entry 2] / (5.0 * $::dbu))}] $entry
  }
  set walk {}
  set turn 0
  foreach row [lsort -integer -$direction [dict keys $rows]] {
    set line [lsort -real -index 1 [dict get $rows $row]]
    if {$turn} { set line [lreverse $line] }
    lappend walk {*}[lmap entry $line { lindex $entry 0 }]
    set turn [expr {!$turn}]
  }
  return $walk
}

proc scan_order {flops chains} {
  set sorted [lsort -real -index 1 [lmap inst $flops {
    lassign [$inst getLocation] x y
    list $inst $x $y
  }]]
  set size [expr {int(ceil([llength $sorted] / double($chains)))}]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $sorted [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set half [expr {[llength $stripe] / 2}]
    lappend order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] increasing] \
                          [serpentine [lrange $stripe $half end] decreasing]]
  }
  return $order
}

proc stitch {chain flops} {
  set block $::block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  # the RTL ties the scan output low: a port buffer takes the end of the chain in place of the tie,
  # or else the port joins the last flop's net
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver [lindex [lmap iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  set input ""
  if {$driver ne ""} {
    set input [lindex [lmap iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
  }
  if {$input eq ""} {
    $port connect $net
    if {$driver ne "" && [llength [$port_net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
    }
    if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
      odb::dbNet_destroy $port_net
    }
    return
  }
  set tie [$input getNet]
  $input connect $net
  if {[llength [$tie getITerms]] == 1} {
    set source [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $source
    odb::dbNet_destroy $tie
  }
}

# the port that clocks a register, through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    if {$driver eq ""} { return "" }
    set gate [$driver getInst]
    set through [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
    set pin [$gate findITerm $through]
    if {$pin eq "NULL"} { return "" }
    set net [$pin getNet]
  }
  return ""
}

set flops [lmap inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else continue }]
if {$design eq "cfe_slice"} {
  set plan {}
  set chain 0
  foreach walk [scan_order $flops $scan_chains] {
    lappend plan $chain $walk
    incr chain
  }
} else {
  # the slices carry chains 0 to 7; the top's own clk registers form chain 8 and its hclk registers chain 9
  set domains [dict create clk {} hclk {}]
  foreach inst $flops {
    set source [clock_source $inst]
    if {![dict exists $domains $source]} { error "scan: [$inst getName] is clocked from '$source'" }
    dict lappend domains $source $inst
  }
  set plan [list 8 [lindex [scan_order [dict get $domains clk] 1] 0] 9 [lindex [scan_order [dict get $domains hclk] 1] 0]]
}

# no chain ends on the first stage of a synchronizer, whose input is then taken as a crossing
set report [open $build/reports/scan_chains.txt w]
foreach {chain walk} $plan {
  set last [expr {[llength $walk] - 1}]
  while {$last > 0 && [string match {*stage\[0\]*} [[lindex $walk $last] getName]]} { incr last -1 }
  set walk [concat [lreplace $walk $last $last] [list [lindex $walk $last]]]
  stitch $chain $walk
  puts $report "chain $chain flops [llength $walk] first [[lindex $walk 0] getName] last [[lindex $walk end] getName]"
}
close $report
write_db $build/global.odb

source flow/scripts/spares.tcl

# every port that switches gets a buffer of its own; repair left a few inputs straight on logic
buffer_ports -inputs -outputs

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# reports, in functional mode
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $build/reports/place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $build/reports/place_hold.txt
check_setup -verbose > $build/reports/place_check_setup.txt
report_design_area > $build/reports/place_area.txt
set summary [open $build/reports/place_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
set counts [dict create all 0 R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  dict incr counts all
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} { dict incr counts $flavour }
}
dict for {key value} $counts { puts $summary "cells_$key $value" }
close $summary

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
