# Delivered SDC whose input delay names a port that the block lacks

create_clock -name clk -period 8.928 [get_ports clk]
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_input_delay 3.5 -clock clk -max [get_ports ch_data]
set_input_delay 0.0 -clock clk -min [get_ports ch_data]
