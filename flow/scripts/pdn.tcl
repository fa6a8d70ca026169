source flow/scripts/common.tcl
read_db $build/floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design eq "cfe_slice"} {
  # rails, M5 and M6 straps over the whole block; the M6 straps are the pins that the top lands on
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # memories: their M4 supply pins meet the M5 straps that cross them
  define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $macro_halo
  add_pdn_connect -grid memories -layers {M4 M5}
}

if {$design eq "cfe_top"} {
  # rails and M5/M6 straps where the top has rows, M8 and M9 over the whole die; the M9 straps are the pins for the bumps
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch $m8_pitch -offset $m8_offset
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # slices: M8 straps across them and via stacks where the M9 straps cross their M6 supply pins;
  # a slice grid counts its offsets from the slice's lower edge, which mirroring moves
  foreach {orient offset} [list R0 $m8_offset_r0 MX $m8_offset_mx] {
    define_pdn_grid -name slices_$orient -voltage_domains CORE -macro -cells cfe_slice -orient $orient -halo $macro_halo
    add_pdn_stripe -grid slices_$orient -layer M8 -width 1.6 -spacing 3.8 -pitch $m8_pitch -offset $offset
    add_pdn_connect -grid slices_$orient -layers {M6 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns
    add_pdn_connect -grid slices_$orient -layers {M8 M9} -cut_pitch 0.114
  }
}

pdngen

if {$design eq "cfe_top"} {
  # Over a slice each landing is doubled: the M6-to-M8 part of a full stack is put in twice, 0.55 um
  # either side of the strap's centre, and an M8 bar joins both to the stack's M8-to-M9 vias. One
  # stack lands on 0.63 um of the slice's M6 strap, the most that its M7 pad allows, and the slice's
  # drop at the accumulator memory needed more (1.03% against 1.0% with one stack).
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set shift [expr {round(0.55 * $dbu)}]
  set full [expr {round(0.628 * $dbu)}]
  set m8 [[ord::get_db_tech] findLayer M8]
  set slice_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "cfe_slice"} { lappend slice_boxes [$inst getBBox] }
  }
  set stacks {}
  foreach net_name {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
      set lower {}
      set upper {}
      foreach box [$wire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} { continue }
        set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set name [[$box getBlockVia] getName]
        if {[string match via6_7_* $name] && [$box getDX] == $full} { dict set lower $place $box }
        if {[string match via7_8_* $name]} { dict set upper $place $box }
      }
      dict for {place box} $lower {
        if {![dict exists $upper $place]} { continue }
        lassign $place x y
        foreach slice $slice_boxes {
          if {$x - $shift - $full / 2 >= [$slice xMin] && $x + $shift + $full / 2 <= [$slice xMax] &&
              $y > [$slice yMin] && $y < [$slice yMax]} {
            lappend stacks [list $wire $box [dict get $upper $place] $x $y]
          }
        }
      }
    }
  }
  # a via is placed by its origin; its shapes are drawn around it
  proc via_centre {via} {
    set x0 {}
    foreach shape [$via getBoxes] {
      if {$x0 eq "" || [$shape xMin] < $x0} { set x0 [$shape xMin] }
      if {![info exists x1] || [$shape xMax] > $x1} { set x1 [$shape xMax] }
      if {![info exists y0] || [$shape yMin] < $y0} { set y0 [$shape yMin] }
      if {![info exists y1] || [$shape yMax] > $y1} { set y1 [$shape yMax] }
    }
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }
  foreach stack $stacks {
    lassign $stack wire lower upper x y
    set lower_via [$lower getBlockVia]
    set upper_via [$upper getBlockVia]
    lassign [via_centre $lower_via] lower_dx lower_dy
    lassign [via_centre $upper_via] upper_dx upper_dy
    set pad_half 0
    foreach shape [$upper_via getBoxes] {
      if {[$shape getTechLayer] eq $m8} { set pad_half [expr {([$shape yMax] - [$shape yMin]) / 2}] }
    }
    odb::dbSBox_destroy $lower
    odb::dbSBox_destroy $upper
    foreach side {-1 1} {
      set centre [expr {$x + $side * $shift}]
      odb::dbSBox_create $wire $lower_via [expr {$centre - $lower_dx}] [expr {$y - $lower_dy}] STRIPE
      odb::dbSBox_create $wire $upper_via [expr {$centre - $upper_dx}] [expr {$y - $upper_dy}] STRIPE
    }
    set bar_half [expr {$shift + round(0.197 * $dbu)}]
    odb::dbSBox_create $wire $m8 [expr {$x - $bar_half}] [expr {$y - $pad_half}] [expr {$x + $bar_half}] [expr {$y + $pad_half}] STRIPE
  }
  puts "doubled [llength $stacks] landings over the slices"

  # An M9 strap that only just overlaps the end of an M6 strap, at a slice's edge or at the end of a
  # margin's strap, gets a one-cut stack whose M8 pad is narrower than the 60 nm that M8 needs.
  # Such stacks are taken out whole; the M6 strap keeps its other landings.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set narrow [expr {round(0.06 * $dbu)}]
  set removed 0
  foreach net_name {VDD VSS} {
    set boxes {}
    set places {}
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} { continue }
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend boxes [list $box $centre]
        foreach shape [[$box getBlockVia] getBoxes] {
          if {[[$shape getTechLayer] getName] eq "M8" && [$shape getDX] < $narrow} { dict set places $centre 1 }
        }
      }
    }
    foreach entry $boxes {
      lassign $entry box centre
      if {[dict exists $places $centre]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "removed $removed vias of stacks with an M8 pad under 60 nm"

  # every channel between two slices of a row must hold a whole M9 strap of each net, since the
  # slices have no M9 of their own and a narrow strap there would feed the channel's cells poorly
  set m9 [[ord::get_db_tech] findLayer M9]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set wide [expr {round($m9_width * $dbu)}]
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "cfe_slice"} { continue }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  foreach net_name {VDD VSS} {
    set straps {}
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9 || [$box getDX] < $wide} { continue }
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
    dict for {row_bottom slices} $rows {
      set slices [lsort -integer -index 0 $slices]
      for {set i 0} {$i < [llength $slices] - 1} {incr i} {
        set left_edge [lindex $slices $i 1]
        set right_edge [lindex $slices [expr {$i + 1}] 0]
        set found 0
        foreach strap $straps {
          lassign $strap x0 x1
          if {$x0 >= $left_edge && $x1 <= $right_edge} { set found 1 }
        }
        if {!$found} {
          utl::error PDN 9003 "$net_name: no whole M9 strap in the channel at x [expr {$left_edge / double($dbu)}] um"
        }
      }
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $build/pdn.odb
