# Flow settings

# Floorplan
set core_utilization 0.54
set aspect_ratio 1.6
set core_margin 2.16
# The outline is frozen at release 1.1's core, 203.472 x 127.440 um (die 207.792 x 131.760 um with the
# margin); the floorplan takes it as it is, and the starting utilization follows the netlist. Sized from the
# utilization instead, release 3.0's larger netlist gave a core 1.296 um wider (run r30b).
set core_size {203.472 127.440}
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
# Setup margin of the repair at placement, on ideal clocks: at the fast grade the tree took 19 to 45 ps from
# the placed slack (runs m1 and r30a, tree stage against placement), which its own repair did not win back
set place_setup_margin_ps 20.0

# Clock tree
set clock_gate_group 24
set clock_gate_extent 20
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_leaf_buffers {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_leaf_gates {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set clock_leaf_max_slew 60
# Mean change of a clk register's arrival at the slow corner from the placement estimate to the extracted
# wires, on release 1.1's routed database of run clean13 (5,941 registers; standard deviation 5.4 ps, range
# -29.4 to -2.2 ps)
set clock_tree_trunk_offset_ps -19.2
# How far ahead of the clk registers' mean arrival the SRAMs' clock pins are aimed (slow corner)
set macro_clock_lead_ps 30.0

# Timing repair at the tree stage: setup margin for the extracted wires, which also guards each hold buffer
set cts_setup_margin_ps 20.0

# Hold margin of the repairs at the tree stage and at global route, for what routing takes: the 99th
# percentile of the hold slack lost from the tree stage to the extracted route, before either ECO, at FF over
# the endpoints within 20 ps at the tree stage (8.1 ps in func, 5.4 ps in shift; release 2.0's first routed
# run, r20a). Global route judges on its own estimate with the same margin, so that it adds buffers only where
# routing took more than the tree stage allowed for.
set hold_margin_ps 8.0

# Timing ECO on the extracted wires at the fast grade's period: the setup target (sign-off asks for 0, and
# 5 ps covers the difference between the flow's extraction session and sign-off's), the guard that a hold
# buffer must leave (the target and 3 ps for the nets that the ECO routes again), and the hold margin for
# those nets
set setup_target_ps 5.0
set eco_hold_setup_guard_ps 8.0
set eco_hold_margin_ps 5.0

# Extra hold margin on the core's data input ports in every hold repair (see read_repair_constraints): the
# node's acceptance of the views asks for the OCV share of hold, 9.6 ps, at those ports, and run r21a's
# rx_valid path came out 0.25 ps under 0 at sign-off after a 5 ps repair margin
set port_hold_margin_ps 10.0
