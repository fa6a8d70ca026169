# times in ps, capacitances in fF
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
set shift [expr {$mode eq "shift"}]

# clocks
create_clock -name clk -period [expr {$shift ? 10000 : 1000}] [get_ports clk]
# in shift the tester drives both clocks from one source, so hclk is timed in phase with clk, and scan_en and
# the capture paths between the domains are timed at the shift period like any other
if {$shift} {
  create_generated_clock -name hclk -source [get_ports clk] -divide_by 1 [get_ports hclk]
} else {
  create_clock -name hclk -period 2000 [get_ports hclk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
# held low in functional mode; in shift it is a free input, so its tree to the scan muxes and clock gates is
# timed at the shift period against both clocks, and the layout (mode flow) leaves it free as well
if {$mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }
# in the layout scan_en is left free but moves only in shift, whose period is ten core periods; without this its
# tree to the 17,000 scan flops is timed at 1 GHz against a 500 ps budget, and repair spends itself there
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# drivers and loads
if {![info exists ::cfe_model_views] || !$::cfe_model_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ingress links, west edge
set budget [expr {$shift ? 2000 : 650}]
set_input_delay {*}$core -max $budget [get_ports {ing_data* ing_valid* ing_last* ing_event*}]
set_input_delay {*}$core -min 0 [get_ports {ing_data* ing_valid* ing_last* ing_event*}]
set_output_delay {*}$core -max $budget [get_ports ing_ready*]
set_output_delay {*}$core -min 0 [get_ports ing_ready*]

# cluster output, east edge
set budget [expr {$shift ? 2000 : 450}]
set_input_delay {*}$core -max $budget [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max $budget [get_ports {out_data* out_valid out_last}]
set_output_delay {*}$core -min 0 [get_ports {out_data* out_valid out_last}]

# AHB-Lite and its reset, north edge
set budget [expr {$shift ? 2000 : 800}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max $budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan ports; chain 9 runs through the hclk registers
set budget [expr {$shift ? 2000 : 500}]
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max $budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max $budget [get_ports {scan_in[9]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric -max $budget [get_ports {scan_out[9]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[9]}]
# scan_en drives the hclk registers too, so where it is free it is also timed against hclk
if {$mode ne "func"} {
  set_input_delay {*}$fabric -max $budget -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
}
# the layout leaves out each clock's launch of scan_en into the other clock's registers, which shift times
# with the clocks in phase; at the core clock's rate it would fall under the one-period bound of the crossings
if {$mode eq "flow"} {
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
  set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
}

# core reset
# rst_n is asynchronous at the pin and is synchronized inside, so it is only held to one clock period of wire and no hold
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# crossings between clk and hclk
# the bridge hands requests and acknowledges through synchronizers with the data held stable, so a crossing
# from clk into hclk is bounded to one core period and has no hold check
if {!$shift} { set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] }
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# the same holds from hclk into clk
if {!$shift} { set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] }
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
