source flow/scripts/common.tcl
set cfe_model_views 1
load_design place func
estimate_parasitics -placement
file mkdir $build/views

set code [lindex $corners 1]
write_timing_model -corner [lindex $corners 0] -library_name ${design}_$code $build/views/${design}_$code.lib
if {$code eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
