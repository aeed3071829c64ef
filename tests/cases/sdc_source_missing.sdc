# Delivered SDC that sources a helper left out of the hand-off

create_clock -name clk -period 8.928 [get_ports clk]
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_propagated_clock [get_clocks clk]
source port_budget_helper.tcl
set_input_delay 3.5 -clock clk -max [get_ports ch_valid]
set_input_delay 0.0 -clock clk -min [get_ports ch_valid]
