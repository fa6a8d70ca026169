# Spare cells for a later metal change: islands of unused gates with their inputs tied low and their
# outputs open, placed after global placement and before legalization, so that the legalizer moves
# the design's cells off them. Each island's flop takes the level's clock, so that the tree reaches it.
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set clock_net [[$block findBTerm clk] getNet]

# island width, and the tie that takes each input
set island_width 0
foreach {cell count} $spare_mix {
  incr island_width [expr {$count * [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]}]
}
incr island_width [expr {$spare_ties * [$tie_master getWidth]}]

# obstacles by row: fixed cells (taps, memories with their halo) and placement blockages
set halo [expr {int($macro_halo * $dbu)}]
set obstacles [dict create]
proc add_obstacle {x1 y1 x2 y2} {
  for {set row [expr {$y1 / $::row_height}]} {$row * $::row_height < $y2} {incr row} {
    dict lappend ::obstacles $row [list $x1 $x2]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  add_obstacle [expr {[$box xMin] - $grow}] [expr {max(0, [$box yMin] - $grow)}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# a free span in a row, searched outward from x in steps of a micron
proc free_span {row x} {
  set box [$row getBBox]
  set index [expr {[$box yMin] / $::row_height}]
  set origin [$box xMin]
  set spans [expr {[dict exists $::obstacles $index] ? [dict get $::obstacles $index] : {}}]
  for {set step 0} {$step < 40} {incr step} {
    foreach sign {1 -1} {
      set left [expr {$x + $sign * $step * $::dbu}]
      set left [expr {$origin + (($left - $origin) / $::site_width) * $::site_width}]
      set right [expr {$left + $::island_width}]
      if {$left < [$box xMin] || $right > [$box xMax]} continue
      set clear 1
      foreach span $spans {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} { set clear 0; break }
      }
      if {$clear} { return $left }
    }
  }
  return ""
}

proc place_island {number x y} {
  set rows [lsort -integer -index 1 [lmap row [$::block getRows] {
    list $row [expr {abs([[$row getBBox] yMin] - $y)}]
  }]]
  foreach entry [lrange $rows 0 11] {
    set row [lindex $entry 0]
    set left [free_span $row $x]
    if {$left eq ""} continue
    set bottom [[$row getBBox] yMin]
    set orient [$row getOrient]
    set ties {}
    for {set tie 0} {$tie < $::spare_ties} {incr tie} {
      set inst [odb::dbInst_create $::block $::tie_master spare_${number}_tie$tie]
      set net [odb::dbNet_create $::block spare_${number}_low$tie]
      [$inst findITerm L] connect $net
      lappend ties $inst
    }
    set cells $ties
    set inputs 0
    foreach {cell count} $::spare_mix {
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $::block [$::db findMaster ${cell}_ASAP7_75t_R] spare_${number}_[string tolower $cell]_$copy]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getName] eq "CLK"} {
            $iterm connect $::clock_net
            continue
          }
          if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
          set tie [lindex $ties [expr {$inputs % $::spare_ties}]]
          $iterm connect [[$tie findITerm L] getNet]
          incr inputs
        }
        lappend cells $inst
      }
    }
    set start $left
    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      incr left [[$inst getMaster] getWidth]
    }
    add_obstacle $start $bottom $left [expr {$bottom + $::row_height}]
    return [list $start $bottom]
  }
  error "spares: no room for island $number near ($x, $y)"
}

# islands spread with the cells: bands of equal cell count from south to north, each cut into
# columns of equal count; then more among the cells of the units where a change is likeliest
proc by_location {insts} {
  lsort -integer -index 2 [lmap inst $insts {
    lassign [$inst getLocation] x y
    list $inst $x $y
  }]
}

set movable [lmap inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set inst
}]
set number 0
lassign $spare_grid columns lines
set sorted [by_location $movable]
for {set line 0} {$line < $lines} {incr line} {
  set band [lrange $sorted [expr {$line * [llength $sorted] / $lines}] [expr {($line + 1) * [llength $sorted] / $lines - 1}]]
  set band [lsort -integer -index 1 $band]
  for {set column 0} {$column < $columns} {incr column} {
    lassign [lindex $band [expr {int(($column + 0.5) * [llength $band] / $columns)}]] - x y
    place_island $number $x $y
    incr number
  }
}
set counts [dict create grid $number]

foreach {unit islands} $spare_units {
  set cells [by_location [lmap inst $movable { if {[string match "$unit.*" [$inst getName]]} { set inst } else continue }]]
  if {![llength $cells]} { error "spares: no cell of unit $unit" }
  for {set island 0} {$island < $islands} {incr island} {
    lassign [lindex $cells [expr {int(($island + 0.5) * [llength $cells] / $islands)}]] - x y
    place_island $number $x $y
    incr number
  }
  dict set counts $unit $islands
}

set spares [lmap inst [$block getInsts] { if {[string match spare_* [$inst getName]]} { set inst } else continue }]
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

set report [open $build/reports/spares.txt w]
puts $report "islands $number"
dict for {key value} $counts { puts $report "islands_$key $value" }
set types [dict create]
foreach inst $spares { dict incr types [[$inst getMaster] getName] }
dict for {key value} $types { puts $report "cells $key $value" }
puts $report "cells_all [llength $spares]"
close $report
