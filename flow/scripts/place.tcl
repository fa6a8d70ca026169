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

proc stitch {chain flops {from ""}} {
  set block $::block
  set net [expr {$from ne "" ? $from : [[$block findBTerm "scan_in\[$chain\]"] getNet]}]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  if {$from ne ""} {
    [$block findBTerm "scan_out\[$chain\]"] connect $net
    return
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

# the slice pin that a net reaches through buffers and inverter pairs alone, and those cells
proc slice_pin {net} {
  set buffers {}
  while {true} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} { return [list "" $buffers] }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isBlock]} { return [list [lindex $loads 0] $buffers] }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return [list "" $buffers] }
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
  }
}

set flops [lmap inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else continue }]
set tails {}
set through {}
if {$design eq "cfe_slice"} {
  set plan {}
  set chain 0
  foreach walk [scan_order $flops $scan_chains] {
    lappend plan $chain $walk
    incr chain
  }
} else {
  set domains [dict create clk {} hclk {}]
  foreach inst $flops {
    set source [clock_source $inst]
    if {![dict exists $domains $source]} { error "scan: [$inst getName] is clocked from '$source'" }
    dict lappend domains $source $inst
  }

  # slice chains as the slice stitched them
  set slice_flops {}
  set file [open $slice/reports/scan_chains.txt]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) flops (\d+) } $line -> chain count]} { dict set slice_flops $chain $count }
  }
  close $file

  # chains 0 to 7 run through the slices as the RTL wires them, from their port to the last slice's
  # scan output, whose wire to the scan output port gives way to a segment of the band; the buffers
  # that placement put on that wire come out
  for {set chain 0} {$chain < 8} {incr chain} {
    set pin [lindex [slice_pin [[$block findBTerm "scan_in\[$chain\]"] getNet]] 0]
    if {$pin eq ""} { error "scan: scan_in\[$chain\] reaches no slice" }
    dict set through $chain 0
    while {$pin ne ""} {
      regexp {\[(\d+)\]} [[$pin getMTerm] getName] -> bit
      dict incr through $chain [dict get $slice_flops $bit]
      set out [[$pin getInst] findITerm "scan_out\[$bit\]"]
      set pin [lindex [slice_pin [$out getNet]] 0]
    }
    set net [$out getNet]
    set buffers {}
    while {true} {
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
      lappend buffers $inst
      set net [[$inst findITerm Y] getNet]
    }
    if {[[$block findBTerm "scan_out\[$chain\]"] getNet] ne $net} { error "scan: chain $chain does not end on scan_out\[$chain\]" }
    dict set tails $chain [list [$out getNet] $buffers]
  }

  # the band's clk registers bring chains 0 to 8 to within one flop of each other: each of chains 0 to 7
  # takes a segment behind its slices for its shortfall, and chain 8 takes the rest
  set clk [dict get $domains clk]
  set total [llength $clk]
  dict for {chain count} $through { incr total $count }
  set base [expr {$total / 9}]
  set extra [expr {$total % 9}]
  set behind 0
  dict for {chain count} $through {
    set size [expr {$base + ($chain < $extra) - $count}]
    if {$size < 1} { error "scan: the slices alone make chain $chain longer than the mean of chains 0 to 8" }
    dict set sizes $chain $size
    incr behind $size
  }

  # the segments share the east of the band in lanes a few rows high, each walked in one sweep from the
  # last slices' pins at the east end towards the scan ports; chains 0 to 3 take the northern lanes,
  # beside the north row's pins. chain 8 takes the rest in rows, as a slice chain does its stripe.
  set entries [lsort -real -decreasing -index 1 [lmap inst $clk {
    lassign [$inst getLocation] x y
    list $inst $x $y
  }]]
  set east [lsort -real -decreasing -index 2 [lrange $entries 0 [expr {$behind - 1}]]]
  set west [lmap entry [lrange $entries $behind end] { lindex $entry 0 }]
  set plan {}
  set start 0
  dict for {chain size} $sizes {
    set lane [lrange $east $start [expr {$start + $size - 1}]]
    lappend plan $chain [lmap entry [lsort -real -decreasing -index 1 $lane] { lindex $entry 0 }]
    incr start $size
  }
  lappend plan 8 [lindex [scan_order $west 1] 0]
  lappend plan 9 [lindex [scan_order [dict get $domains hclk] 1] 0]
}

# no chain ends on the first stage of a synchronizer, whose input is then taken as a crossing
set report [open $build/reports/scan_chains.txt w]
foreach {chain walk} $plan {
  set last [expr {[llength $walk] - 1}]
  while {$last > 0 && [string match {*stage\[0\]*} [[lindex $walk $last] getName]]} { incr last -1 }
  set walk [concat [lreplace $walk $last $last] [list [lindex $walk $last]]]
  set slices 0
  if {[dict exists $tails $chain]} {
    lassign [dict get $tails $chain] from buffers
    set nets [lmap buffer $buffers { [$buffer findITerm Y] getNet }]
    stitch $chain $walk $from
    foreach buffer $buffers { odb::dbInst_destroy $buffer }
    foreach net $nets { odb::dbNet_destroy $net }
    set slices [dict get $through $chain]
  } else {
    stitch $chain $walk
  }
  set line "chain $chain flops [expr {[llength $walk] + $slices}]"
  if {$design eq "cfe_top"} { append line " band [llength $walk] slices $slices" }
  puts $report "$line first [[lindex $walk 0] getName] last [[lindex $walk end] getName]"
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
