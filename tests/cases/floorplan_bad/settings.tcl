# Bad flow settings for the floorplan check

# Floorplan
set core_utilization 0.54
set aspect_ratio 1.0
set core_margin 2.16
set tap_distance 25
set tap_halo 1.08

# Macros
set macro_channel 8.0
set edge_clearance 10.0
set capture_channel 20.0
set context_to_capture 25.0
set macro_orients {R0 R90}

# Pins
set south_pin_layer M5
set east_pin_layer M4
set pin_edge_margin 4.0
set east_pins_below_capture 2.0

# Routing
set signal_layers {M2 M9}
set clock_layers {M4 M7}
set supply_pin_layer M9

# Placement
set place_density 0.62
