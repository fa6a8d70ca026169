set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source flow/settings/$design.tcl
file mkdir $build/reports

# views
set memory_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach memory $memory_masters {
  read_lef $platform/lef/$memory.lef
}
# the slice's views come from the closed slice, or from the changed one for the top's ECO
set slice [expr {[info exists ::env(SLICE)] && $::env(SLICE) ne "" ? $::env(SLICE) : "build/cfe_slice"}]
if {$design eq "cfe_top"} {
  read_lef $slice/views/cfe_slice.lef
}

# setup at SS, hold at FF; a view of the block is written with one corner a session
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow SS fast FF}}]
define_corners {*}[dict keys $corners]
foreach {corner code} $corners {
  foreach flavour {RVT LVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib
  }
  foreach memory $memory_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
  if {$design eq "cfe_top"} {
    read_liberty -corner $corner $slice/views/cfe_slice_$code.lib
  }
}

# hooks: plain OpenROAD steps, which a run can replace by the tool's own (LAYOUT_HOOKS)
proc tool_settings {design} {}

proc clock_tree_limits {slew skew} { return {} }

proc extraction_options {} { return {} }

proc abstract_options {} { list -bloat_occupied_layers }

# a functional change on a routed database; plain OpenROAD has no command for it
proc take_netlist {file} { error "no netlist update without the tool's hooks (LAYOUT_HOOKS)" }

# overflowed gcell edges, and of these the ones short of real tracks, from the congestion report
proc route_overflow {log report} {
  if {![file exists $report]} { return {0 0} }
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] { if {[string match "violation type*" $line]} { incr count } }
  close $file
  return [list $count $count]
}

proc repair_routed {setup_margin hold_margin rules bottom top} {
  extract_parasitics -ext_model_file $rules
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top
}

# violations of the last detailed route, from its report
proc route_violations {report} {
  if {![file exists $report]} { return unknown }
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] { if {[string match "violation type*" $line]} { incr count } }
  close $file
  return $count
}

if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# the layout reads the constraints with scan_en free, the timing views in functional mode
proc load_design {stage {mode flow} {file ""}} {
  global build design
  set ::SIGNOFF_MODE $mode
  # behind the tree the port budgets count from the registers' mean clock arrival
  set ::clock_tree_built [expr {$stage ni {scan global place}}]
  if {$file eq ""} { set file $build/$stage.odb }
  if {[file extension $file] eq ".def"} { read_def $file } else { read_db $file }
  read_sdc flow/constraints/$design.sdc
  source $::platform/setRC.tcl
  # the platform leaves M8 and M9 without resistance; values from the extraction rules
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
  set_wire_rc -clock -layer M5
  tool_settings $design
}

# stage summary: setup at the slow corner, hold at the fast one, size
proc write_summary {stage} {
  global build
  set block [ord::get_db_block]
  set file [open $build/reports/${stage}_summary.txt w]
  puts $file "setup_wns_ps [format %.1f [worst_slack -max]]"
  puts $file "setup_tns_ps [format %.1f [total_negative_slack -max]]"
  if {[llength [sta::scenes]] > 1 || [info exists ::corners] && "fast" in $::corners} {
    catch {
      puts $file "hold_wns_ps [format %.1f [worst_slack -min -corner fast]]"
      puts $file "hold_tns_ps [format %.1f [total_negative_slack -min -corner fast]]"
    }
  }
  set counts [dict create all 0 R 0 L 0 SL 0]
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    dict incr counts all
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} { dict incr counts $flavour }
  }
  dict for {key value} $counts { puts $file "cells_$key $value" }
  puts $file "cell_area_um2 [format %.1f $area]"
  close $file
}

# the register file's M4 pins stand every third track, and vias up from them crowd the one M5 track over
# its pin edge; an M5 obstruction along the pin edge of every memory leaves those pins to M4 while routing
proc guard_memory_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M5]
  set reach [expr {round(0.1 * $dbu)}]
  set guard [expr {round(0.04 * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::memory_masters} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      odb::dbObstruction_create $block $layer [expr {[$box xMax] - $reach}] [$box yMin] [expr {[$box xMax] + $guard}] [$box yMax]
    } else {
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - $guard}] [$box yMin] [expr {[$box xMin] + $reach}] [$box yMax]
    }
  }
}

# a slice's clock pin is a narrow M5 stub at its edge; a clock wire (non-default rule, tapered at the pin)
# that runs into it along M5 across the edge leaves end-of-line keep-out markers against the slice's M5
# obstruction, which the router's own check does not report. An M5 obstruction in front of each clock
# pin, outside the slice, makes the router drop onto the pin from M6 instead.
proc guard_slice_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M5]
  set side [expr {round(0.1 * $dbu)}]
  set depth [expr {round(0.3 * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cfe_slice"} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $layer} continue
          set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
          [$inst getTransform] apply $rect
          set x0 [expr {[$rect xMin] - $side}]
          set x1 [expr {[$rect xMax] + $side}]
          if {[$rect yMin] == [$box yMin]} {
            odb::dbObstruction_create $block $layer $x0 [expr {[$box yMin] - $depth}] $x1 [$box yMin]
            incr count
          } elseif {[$rect yMax] == [$box yMax]} {
            odb::dbObstruction_create $block $layer $x0 [$box yMax] $x1 [expr {[$box yMax] + $depth}]
            incr count
          }
        }
      }
    }
  }
  puts "guarded $count slice clock pins on M5"
}

# the slice keeps M4 and M6 off its pin edge, so that its own wires reach a pin from inside and leave
# the pin's outer end free for the top's wire on M5
proc guard_pin_edge {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set strip [expr {round(0.15 * $dbu)}]
  foreach name {M4 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $strip}]
  }
}

proc release_memory_pins {} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne "NULL"} { odb::dbObstruction_destroy $obstruction }
  }
}
