# times in ps, capacitances in fF
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# clock
if {$mode eq "shift"} {
  set period 10000
  set port_delay 2000
} else {
  set period 1000
  set port_delay 525
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have a typical view only, so they carry twice the derate of the cells
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# scan enable
# held low in functional mode; in shift it is a free input, so its tree to the scan muxes and clock gates is
# timed at the shift period, and the layout (mode flow) leaves it free as well
if {$mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }

# drivers and loads
# the timing views of the block are written without the driving cells, which would be counted twice at the top
if {![info exists ::cfe_model_views] || !$::cfe_model_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# band interface
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max $port_delay $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_delay $outputs
set_output_delay {*}$outside -min 0 $outputs
