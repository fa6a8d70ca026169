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
# M9 straps cross the slices' M6 straps, and the via stacks at the crossings are the landing points.
# Both nets repeat every 5.4 um: a 1.7 um strap and 1.0 um to the next, the spacing that M9 needs
# beside wide metal. Closer straps give the slices more landing points and shorter strap ends than
# wider ones would, and every channel holds a whole strap of each net, so no strap needs a join.
# The offset keeps the straps either clear of the M6 straps in the east and west margins or 0.7 um
# over them, and keeps the last strap short of the core's east edge, where the grid would clip it.
set m9_pitch 5.4
set m9_width 1.7
set m9_spacing 1.0
set m9_offset 1.7
# a stack takes two columns of bar cuts 0.34 um apart, which keeps its M7 pad within the 0.64 um
# that M7 allows across and the cuts 45 nm apart
set stack_columns 2
set stack_cut_pitch {0.34 0.08}
# M8 straps lie between the M6 strap pairs of the band and of both slice rows, since a via stack
# from M6 to M9 cannot pass an M8 strap of the other net
set m8_pitch 10.8
set m8_offset 3.78
set m8_offset_r0 3.78
set m8_offset_mx 1.995

# scan
set scan_chains 10

# placement
set place_density 0.60
set tap_distance 20
# spare cells: per island, two ties for the inputs, and the kit's AOI22 with an inverter in place
# of a MUX2, which the kit lacks
set spare_mix {NAND2xp5 2 NOR2xp33 2 INVx1 2 AOI21xp5 1 OAI21xp5 1 AOI22xp5 1 BUFx2 1 DFFHQNx1 1 TIEHIx1 1}
set spare_ties 2
# islands: a 8 by 3 grid over the cells, and more in the units most likely to change
set spare_grid {8 3}
set spare_units {u_bridge 3 u_ingress 5 u_bmerge 5}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_cell BUFx16f_ASAP7_75t_L
# ASAP7's limit at the clock pins is 60 ps
set clock_slew_aim 45
set clock_skew_limit 25

# repair; SLVT comes in behind the tree only, where setup still misses
set setup_margin 10
# small, since each hold repair also pads ends that meet it, and the input ports' padding costs their setup
set hold_margin 4
set allow_slvt_after_tree 1
set eco_hold_margin 5
# the flat timing's input paths start from a mean port clock some 9 ps later than this level's own view,
# which costs them setup there and gives them as much hold
set eco_setup_margin 12
set eco_port_hold_margin 5

# global route
set routing_adjustment 0.25
