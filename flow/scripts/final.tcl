source flow/scripts/common.tcl
load_design eco
set block [ord::get_db_block]

# antennas, then fill in every gap of the rows
check_antennas -report_file $build/reports/final_antenna.txt
# each threshold has its own fillers, since the implant must run on beside a cell
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
check_placement

set violations [route_violations $build/reports/final_drc.rpt]
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# timing on extracted wires, both corners
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF, as at sign-off
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[extraction_options]
write_spef $build/final.spef
foreach corner [dict keys $corners] { read_spef -corner $corner $build/final.spef }
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $build/reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $build/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_limits.txt
report_clock_skew -digits 1 > $build/reports/final_skew.txt
write_summary final
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -corner fast -digits 1 > $build/reports/final_hold_shift.txt
set file [open $build/reports/final_summary.txt a]
puts $file "hold_flow_wns_ps [format %.1f [worst_slack -min -corner fast]]"
puts $file "router_violations $violations"
close $file
