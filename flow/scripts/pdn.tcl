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
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch $grid_pitch -offset $m8_offset
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $grid_pitch -offset $grid_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # slices: M8 straps across them and via stacks where the M9 straps cross their M6 supply pins;
  # a slice grid counts its offsets from the slice's lower edge, which mirroring moves
  foreach {orient offset} [list R0 $m8_offset_r0 MX $m8_offset_mx] {
    define_pdn_grid -name slices_$orient -voltage_domains CORE -macro -cells cfe_slice -orient $orient -halo $macro_halo
    add_pdn_stripe -grid slices_$orient -layer M8 -width 1.6 -spacing 3.8 -pitch $grid_pitch -offset $offset
    add_pdn_connect -grid slices_$orient -layers {M6 M9} -cut_pitch 0.078
    add_pdn_connect -grid slices_$orient -layers {M8 M9} -cut_pitch 0.114
  }
}

pdngen

if {$design eq "cfe_top"} {
  # A channel between two slices of a row is narrower than the M9 pitch, so it holds a full M9 strap
  # of one net only, and the grid gives the other net a narrow strap there, tied to the wide ones
  # only through the band. Cells in the channel then draw their current along that strap and the
  # channel's thin M5 straps. Widen the narrow strap over the row until it joins the nearest wide
  # strap of its net, which lies over or next to the edge of a slice and crosses the M8 straps of
  # the grid; the slices have no M9 of their own.
  set m9 [[ord::get_db_tech] findLayer M9]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set wide [expr {round(1.6 * $dbu)}]
  set overlap [expr {round(0.4 * $dbu)}]
  set clear [expr {round(1.0 * $dbu)}]
  set reach [expr {round(3.2 * $dbu)}]
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "cfe_slice"} { continue }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    set strips {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} { continue }
        lappend strips [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
    set others {}
    foreach wire [[[ord::get_db_block] findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} { continue }
        lappend others [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
    dict for {row_bottom slices} $rows {
      set slices [lsort -integer -index 0 $slices]
      for {set i 0} {$i < [llength $slices] - 1} {incr i} {
        lassign [lindex $slices $i] - left_edge row_top
        set right_edge [lindex $slices [expr {$i + 1}] 0]
        set full 0
        set narrow {}
        set left_strap {}
        set right_strap {}
        foreach strip $strips {
          lassign $strip x0 x1 y0 y1
          if {$y1 <= $row_bottom || $y0 >= $row_top} { continue }
          if {$x1 - $x0 >= $wide} {
            if {$x0 >= $left_edge && $x1 <= $right_edge} { set full 1 }
            if {$x0 < $left_edge && $x1 > $left_edge - $reach} { set left_strap $x1 }
            if {$x1 > $right_edge && $x0 < $right_edge + $reach} { set right_strap $x0 }
          } elseif {$x0 >= $left_edge && $x1 <= $right_edge} {
            if {[lsearch -exact $narrow [list $x0 $x1]] < 0} { lappend narrow [list $x0 $x1] }
          }
        }
        if {$full} { continue }
        if {$narrow eq ""} {
          utl::warn PDN 9001 "$net_name: no M9 strap in the channel at x [expr {$left_edge / double($dbu)}] um"
          continue
        }
        # narrow straps that overlap are one strap
        set merged {}
        foreach strap [lsort -integer -index 0 $narrow] {
          lassign $strap x0 x1
          if {$merged ne "" && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
          } else {
            lappend merged [list $x0 $x1]
          }
        }
        # each narrow strap joins the nearer wide strap, or the other one where that join would pass
        # the other net
        foreach strap $merged {
          lassign $strap narrow_lo narrow_hi
          set joins {}
          if {$left_strap ne ""} { lappend joins [list [expr {$narrow_lo - $left_strap}] [expr {$left_strap - $overlap}] $narrow_hi] }
          if {$right_strap ne ""} { lappend joins [list [expr {$right_strap - $narrow_hi}] $narrow_lo [expr {$right_strap + $overlap}]] }
          set chosen {}
          foreach join [lsort -integer -index 0 $joins] {
            lassign $join - x0 x1
            set near 0
            foreach other $others {
              lassign $other o0 o1 p0 p1
              if {$p1 <= $row_bottom || $p0 >= $row_top} { continue }
              if {$o1 > $x0 - $clear && $o0 < $x1 + $clear} { set near 1 }
            }
            if {!$near} { set chosen [list $x0 $x1]; break }
          }
          if {$chosen eq ""} {
            utl::error PDN 9003 "$net_name: the M9 strap at x [expr {$narrow_lo / double($dbu)}] um can join no wide strap"
          }
          lassign $chosen x0 x1
          odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $m9 $x0 $row_bottom $x1 $row_top STRIPE
          puts "channel strap $net_name M9 [expr {$x0 / double($dbu)}] [expr {$row_bottom / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$row_top / double($dbu)}]"
        }
      }
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $build/pdn.odb
