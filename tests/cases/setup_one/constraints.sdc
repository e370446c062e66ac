# Setup count case

# Clock on clk only, none on stray_clk
create_clock -name clk -period 1000 [get_ports clk]

# Ports
set_input_delay 100 -clock clk [get_ports d]
set_output_delay 100 -clock clk [get_ports q]
