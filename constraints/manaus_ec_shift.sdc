# Manaus-EC scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold test mode on: shift keeps the macros' chip enables low
set_case_analysis 1 [get_ports test_mode]
# Hold scan enable on: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [concat [all_inputs] [all_outputs]]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAMs twice as much, since their views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_128x64}]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl

# Receive, reference and frame inputs, with 4 ns of the 10 ns shift period outside
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4000 [get_ports {rx_valid rx_data[*] ref_data[*] frame_strobe frame_group[*]}]
set_input_delay {*}$core -min 0 [get_ports {rx_valid rx_data[*] ref_data[*] frame_strobe frame_group[*]}]

# Residual outputs
set_output_delay {*}$core -max 4000 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# Scan chains 0 to 6 on clk, with the same tester budget
set_input_delay {*}$core -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Core reset
set_input_delay {*}$core 0 [get_ports rst_n]
# Bound rst_n to its synchronizers' first stages: it is asynchronous to both clocks, so no hold check applies
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# APB
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 4000 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {prdata[*] pready pslverr}]

# Scan chain 7 on pclk, with the same tester budget
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# APB reset
set_input_delay {*}$apb 0 [get_ports presetn]
# Bound presetn to the APB unit's flops, which it reaches through the reset synchronizer and, to enter reset at
# once, through the reset logic: it is asynchronous to pclk, so no hold check applies (the APB reset test drives it
# at random times against pclk)
set_max_delay -ignore_clock_latency 2000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
# Give presetn's gate on the APB outputs the budget of a pclk input: the outputs must be low while presetn is low
set_max_delay -ignore_clock_latency 6000 -from [get_ports presetn] -to [get_ports {prdata[*] pready pslverr}]

# Crossings between clk and pclk
# Bound the APB handshake as in functional mode: toggles cross into two-flop synchronizers and the data they qualify is held stable, so only the delay matters
set_max_delay -ignore_clock_latency 976.5625 -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold on the same crossing, which has no fixed phase
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Bound the status return to one clk period, for the same handshake
set_max_delay -ignore_clock_latency 976.5625 -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold on the return, which has no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
