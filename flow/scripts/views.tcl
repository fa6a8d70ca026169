source flow/scripts/common.tcl
set cfe_model_views 1
load_design final func
read_spef $build/final.spef
file mkdir $build/views

set code [lindex $corners 1]
write_timing_model -corner [lindex $corners 0] -library_name ${design}_$code $build/views/${design}_$code.lib
if {$code eq "SS"} {
  write_abstract_lef {*}[abstract_options] $build/views/$design.lef
  write_sdc -map_hpins $build/views/$design.sdc
}

# the registers' mean clock arrival at this corner, the budget that the level above balances its registers to
set file [open $build/views/${design}_$code.latency w]
foreach clock [all_clocks] {
  puts $file "[get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]]"
}
close $file
