# floorplan
set band_height 59.4
set slice_channel 10.0
set edge_margin 6.48
# strap via stacks at the east edge stood on the output pins (router markers on M4)
set pin_clearance 1.08
set macro_halo 2.0
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M7}
set north_pin_span 60.0

# routing
set min_layer M2
set max_layer M7
set clock_min_layer M4

# power grid
set grid_layers {M8 M9}
set supply_pin_layer M9
set strap_pitch 5.4
# lower edge of the first M6 strap pair and the pair's height, as the grid script draws them
set m6_strap_first 0.369
set m6_strap_span 0.672
# M9 straps cross the slices' M6 straps, and the via stacks at the crossings are the landing points;
# they are 2.4 um wide, since M9 is thin and the bumps feed the slices through it
set grid_pitch 10.8
set m9_width 2.4
set m9_spacing 3.0
set grid_offset 1.9
# M8 straps lie between the M6 strap pairs of the band and of both slice rows, since a via stack
# from M6 to M9 cannot pass an M8 strap of the other net
set m8_offset 3.78
set m8_offset_r0 3.78
set m8_offset_mx 1.995

# scan
set scan_chains 10

# placement
set place_density 0.60
set tap_distance 20

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_cell BUFx16f_ASAP7_75t_L
# ASAP7's limit at the clock pins is 60 ps
set clock_slew_aim 45
set clock_skew_limit 25

# repair; SLVT comes in behind the tree only, where setup still misses
set setup_margin 10
set hold_margin 10
set allow_slvt_after_tree 1
set eco_hold_margin 5

# global route
set routing_adjustment 0.25
