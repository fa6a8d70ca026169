source flow/scripts/common.tcl
read_db $build/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]

# every plain flop becomes the scan flop of the same drive and threshold; only QN exists on both, so chains invert
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} continue
  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}
global_connect

set report [open $build/reports/scan_swap.txt w]
puts $report "swapped $swapped"
close $report
write_db $build/scan.odb
