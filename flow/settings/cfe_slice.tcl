# floorplan
set utilization 0.52
# the outline stays as frozen from release 1.0's netlist at 52%, so that the top's floorplan and grid and the
# slice's pins keep their places; the floorplan check holds the utilization to 52% within one point
set outline_width 175.392
set macro_halo 2.0
set strip_height 25.0
set stack_gap 1.08
set side_channel 8.0
set pin_layer M5
set pin_edge south
set pin_pitch 0.384
set clock_pin_x_share 0.5

# routing
set min_layer M2
set max_layer M6
set clock_min_layer M4

# power grid
set supply_pin_layer M6
set strap_pitch 5.4

# scan
set scan_chains 4

# placement
set place_density 0.70
set tap_distance 20
# spare cells: per island, two ties for the inputs, and the kit's AOI22 with an inverter in place
# of a MUX2, which the kit lacks
set spare_mix {NAND2xp5 2 NOR2xp33 2 INVx1 2 AOI21xp5 1 OAI21xp5 1 AOI22xp5 1 BUFx2 1 DFFHQNx1 1 TIEHIx1 1}
set spare_ties 2
# islands: a 5 by 4 grid over the cells, and more in the units most likely to change
set spare_grid {5 4}
set spare_units {u_grower 4 u_xbar 3 u_merge 3}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_cell BUFx16f_ASAP7_75t_L
# ASAP7's limit at the clock pins is 60 ps
set clock_slew_aim 45
set clock_skew_limit 20

# repair
set setup_margin 10
set hold_margin 10
set allow_slvt_after_tree 0

# global route
set routing_adjustment 0.20
set eco_hold_margin 5
# an ECO that costs setup is repaired back to this margin; the closed slice meets it without a round
set eco_setup_margin 20
