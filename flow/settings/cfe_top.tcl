# floorplan
set band_height 59.4
set slice_channel 10.0
set edge_margin 6.48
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
# M9 straps cross the slices' M6 straps, and the via stacks at the crossings are the landing points
set grid_pitch 10.8
set grid_offset 1.9

# scan
set scan_chains 10

# placement
set place_density 0.60
set tap_distance 20
