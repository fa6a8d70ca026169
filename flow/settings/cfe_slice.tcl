# floorplan
set utilization 0.52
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
