# Flow settings

# Floorplan
set core_utilization 0.54
set aspect_ratio 1.6
set core_margin 2.16
set tap_distance 25
set tap_halo 1.08

# Macros
set macro_channel 8.0
set edge_clearance 14.0
set capture_channel 20.0
set context_to_capture 25.0
set macro_orients {R0 MY}

# Pins
set south_pin_layer M5
set east_pin_layer M4
set pin_edge_margin 4.0
set east_pins_below_capture 2.0

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_pin_layer M9

# Placement
set place_density 0.62

# Clock tree
set clock_gate_group 24
set clock_gate_extent 20
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_leaf_buffers {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_leaf_gates {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set clock_leaf_max_slew 60
