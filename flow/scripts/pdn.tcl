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
