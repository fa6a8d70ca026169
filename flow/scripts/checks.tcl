source flow/scripts/common.tcl
read_db $build/global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# constraints: every object named, every endpoint timed
with_output_to_variable text { read_sdc flow/constraints/$design.sdc }
foreach line [split $text \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} { lappend faults "sdc: $line" }
}
source $platform/setRC.tcl
estimate_parasitics -placement
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops }
foreach line [split $text \n] {
  if {[regexp {^Warning: There (is|are) ([0-9]+)} $line]} { lappend faults "timing: $line" }
}

# macros: inside the core, on the grid, apart from each other, fixed, and clear of cells by the halo
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro $name is off the manufacturing grid" }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro $name is not fixed" }
  foreach other $macros {
    if {$other eq $macro || [string compare [$other getName] $name] < 0} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach row [$block getRows] {
  set line [$row getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$line xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$line xMax] &&
        [$line yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$line yMax]} {
      lappend faults "row [$row getName] runs within $macro_halo um of macro [$macro getName]"
    }
  }
}

# supplies: every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -floorplanning } message]} { lappend faults "grid $net: $message" }
}

puts "checked [llength $macros] macros and [llength [$block getInsts]] instances"
if {[llength $faults]} {
  foreach fault [lrange $faults 0 40] { puts "FAULT $fault" }
  puts "FAIL [llength $faults] faults"
  exit 1
}
puts PASS
