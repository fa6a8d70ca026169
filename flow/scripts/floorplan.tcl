source flow/scripts/common.tcl

read_verilog $build/synth.v
link_design $design
read_sdc flow/constraints/$design.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
# rows, M4 and M5 tracks all meet on a grid of 2.16 um
set grid 2.16
proc snap {value {step 0.432}} { expr {round($value / $step) * $step} }
proc snap_up {value {step 0.432}} { expr {ceil($value / $step - 1e-9) * $step} }

proc instances_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  lassign [size_of $inst] width height
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

if {$design eq "cfe_slice"} {
  # memories by role
  set banks [instances_of fakeram7_256x32]
  set accumulator [instances_of fakeregfile_128x64]
  set noise {}
  set neighbors {}
  foreach inst [instances_of fakeram_256x64] {
    if {[string match -nocase *noise* [$inst getName]]} { lappend noise $inst } else { lappend neighbors $inst }
  }
  if {[llength $banks] != 4 || [llength $accumulator] != 1 || [llength $noise] != 1 || [llength $neighbors] != 4} {
    error "floorplan: expected 4 label banks, 1 noise memory, 4 neighbor memories and 1 accumulator memory"
  }
  lassign [size_of [lindex $neighbors 0]] wide_width memory_height
  lassign [size_of [lindex $banks 0]] bank_width
  lassign [size_of $accumulator] accumulator_width

  # outline: the macro stack sets the height, the utilization the width
  set low_y [snap_up [expr {$strip_height + $macro_halo}] $grid]
  set high_y [snap_up [expr {$low_y + $memory_height + $stack_gap}] $grid]
  set height [snap_up [expr {$high_y + $memory_height}] $row_height]
  set width [snap_up [expr {($cell_area + $macro_area) / $utilization / $height}]]
  if {[info exists outline_width]} {
    set width $outline_width
  }
  initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl

  # west group: noise, two neighbor memories, two label banks, pins facing east
  set neighbor_west_x [snap_up [expr {$wide_width + $side_channel}]]
  set bank_west_x [snap_up [expr {$neighbor_west_x + $wide_width + $side_channel}]]
  place $noise 0 $low_y MY
  place [lindex $neighbors 0] $neighbor_west_x $low_y MY
  place [lindex $neighbors 1] $neighbor_west_x $high_y MY
  place [lindex $banks 0] $bank_west_x $low_y MY
  place [lindex $banks 1] $bank_west_x $high_y MY

  # east group: accumulator, two neighbor memories, two label banks, pins facing west
  set accumulator_x [expr {floor(($width - $accumulator_width) / 0.432) * 0.432}]
  set neighbor_east_x [expr {floor(($accumulator_x - $side_channel - $wide_width) / 0.432) * 0.432}]
  set bank_east_x [expr {floor(($neighbor_east_x - $side_channel - $bank_width) / 0.432) * 0.432}]
  place $accumulator $accumulator_x $low_y R0
  place [lindex $neighbors 2] $neighbor_east_x $low_y R0
  place [lindex $neighbors 3] $neighbor_east_x $high_y R0
  place [lindex $banks 2] $bank_east_x $low_y R0
  place [lindex $banks 3] $bank_east_x $high_y R0

  # ports on the south edge: inputs west of the clock, outputs east of it
  set order_in {cin_data* cin_valid cin_last tbl_addr* tbl_data* tbl_valid rst_n scan_en scan_in* rec_ready bnd_ready}
  set order_out {cin_ready tbl_ready scan_out* rec_data* rec_valid rec_last bnd_data* bnd_valid bnd_last}
  proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
      set matched [lmap port [get_ports $pattern] { get_full_name $port }]
      lappend names {*}[lsort -dictionary $matched]
    }
    return $names
  }
  set clock_x [expr {0.012 + round(($width * $clock_pin_x_share - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name clk -layer $pin_layer -location [list $clock_x 0.24] -pin_size {0.024 0.48}
  set x [expr {$clock_x - 4 * $pin_pitch}]
  foreach name [lreverse [ports_in_order $order_in]] {
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0.24] -pin_size {0.024 0.48}
    set x [expr {$x - $pin_pitch}]
  }
  set x [expr {$clock_x + 4 * $pin_pitch}]
  foreach name [ports_in_order $order_out] {
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0.24] -pin_size {0.024 0.48}
    set x [expr {$x + $pin_pitch}]
  }
}

if {$design eq "cfe_top"} {
  set slices [instances_of cfe_slice]
  if {[llength $slices] != 8} { error "floorplan: expected 8 slices" }
  lassign [size_of [lindex $slices 0]] slice_width slice_height

  # two rows of four slices around the band; the south row is mirrored so that its ports face the band
  set width [snap_up [expr {4 * $slice_width + 3 * $slice_channel + 2 * $edge_margin}]]
  set south_y [snap_up $edge_margin $grid]
  set north_y [snap_up [expr {$south_y + $slice_height + $band_height}] $grid]
  set height [expr {$north_y + $slice_height + $south_y}]
  # rows, rails and straps stop short of the east and west edges, whose port pins lie on M4 and M6
  set core_east [expr {$width - $pin_clearance}]
  initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $pin_clearance 0 $core_east $height] -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
  foreach inst $slices {
    regexp {u_slice_([0-7])$} [$inst getName] -> index
    set x [snap [expr {$edge_margin + ($index % 4) * ($slice_width + $slice_channel)}]]
    if {$index < 4} {
      place $inst $x $north_y R0
    } else {
      place $inst $x $south_y MX
    }
  }

  # ports: links west and output east within the band, clk south below the center channel, the rest north
  set band_low [expr {$south_y + $slice_height + $macro_halo}]
  set band_high [expr {$north_y - $macro_halo}]
  set middle [expr {$width / 2}]
  set north_ports [lmap port [get_ports {ahb_* hclk hresetn rst_n scan_*}] { get_full_name $port }]
  set_io_pin_constraint -pin_names [lmap port [get_ports ing_*] { get_full_name $port }] -region left:$band_low-$band_high
  set_io_pin_constraint -pin_names [lmap port [get_ports out_*] { get_full_name $port }] -region right:$band_low-$band_high
  set_io_pin_constraint -pin_names $north_ports \
    -region top:[expr {$middle - $north_pin_span / 2}]-[expr {$middle + $north_pin_span / 2}]
  place_pin -pin_name clk -layer M5 -location [list [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}] 0.24] -pin_size {0.024 0.48}
  # the band's M6 supply straps run out to the die's edges, so the link and output pins keep off each pair of them
  set excluded {}
  for {set low [expr {$m6_strap_first - 0.2}]} {$low < $height} {set low [expr {$low + $strap_pitch}]} {
    set high [expr {$low + $m6_strap_span + 0.4}]
    lappend excluded -exclude left:$low-$high -exclude right:$low-$high
  }
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical {*}$excluded
}

# keep-out: rows are cut back around the macros, and blockages hold the placer off the same margin
set margin [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set core [$block getCoreArea]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
    [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set report [open $build/reports/floorplan.txt w]
puts $report "die_um [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
close $report

write_db $build/floorplan.odb
