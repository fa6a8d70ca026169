set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
lassign $::env(CORNERS) corner code
set slice build/cfe_slice

# both levels as netlists, the slices with their own parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set memory_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
foreach memory $memory_masters {
  read_lef $platform/lef/$memory.lef
}
define_corners $corner
foreach flavour {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${code}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${code}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${code}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${code}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib
}
foreach memory $memory_masters {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_verilog $slice/final.v
read_verilog $build/final.v
link_design -hier cfe_top

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_spef $build/final.spef
foreach index {0 1 2 3 4 5 6 7} {
  read_spef -path u_slice_$index $slice/final.spef
}
read_sdc flow/constraints/cfe_top.sdc

# paths across the slice boundary first, then all
report_checks -path_delay max -through [get_pins u_slice_*/*] -group_path_count 10 -digits 1 > $build/reports/flat_${code}_boundary_setup.txt
report_checks -path_delay min -through [get_pins u_slice_*/*] -group_path_count 10 -digits 1 > $build/reports/flat_${code}_boundary_hold.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/reports/flat_${code}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/flat_${code}_hold.txt
set file [open $build/reports/flat_${code}_summary.txt w]
puts $file "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $file "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $file "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $file "hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $file
