# Manaus-EC functional mode

# Clocks
# The core clock's period comes from clk_period_ps: the specification's grade by default, and the faster
# grade's 887.784 ps where the flow or the fast sign-off configuration sets it
if {![info exists ::clk_period_ps]} {
  set ::clk_period_ps 976.5625
}
create_clock -name clk -period $::clk_period_ps [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold test mode off: functional mode runs with the macros enabled
set_case_analysis 0 [get_ports test_mode]
# Hold scan enable off: the scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# Hold the scan inputs low, as the tester parks them outside shift
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# Receive, reference and frame inputs
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 440 [get_ports {rx_valid rx_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {rx_valid rx_data[*]}]
set_input_delay {*}$core -max 540 [get_ports {ref_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ref_data[*]}]
set_input_delay {*}$core -max 490 [get_ports {frame_strobe frame_group[*]}]
set_input_delay {*}$core -min 0 [get_ports {frame_strobe frame_group[*]}]

# Residual outputs
set_output_delay {*}$core -max 390 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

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
# Bound the APB handshake to one clk period: toggles cross into two-flop synchronizers and the data they qualify is held stable, so only the delay matters
set_max_delay -ignore_clock_latency $::clk_period_ps -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold on the same crossing, which has no fixed phase
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Bound the status return to one clk period, for the same handshake
set_max_delay -ignore_clock_latency $::clk_period_ps -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold on the return, which has no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
