# Proustite-TXBF constraints shared by every mode

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM derate
# The SRAMs have a typical view only, so their own delays carry a 10% derate each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Slew limit
# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets. Hold them, and every other net, to 0.5 ns,
# the limit that the SRAM library gives its other inputs.
set_max_transition 0.5 [current_design]

# Clock crossing
# clk and pclk are asynchronous and meet only in the APB bridge: the request level, the held address, data and
# direction, the acknowledge level, the held read data and the clk-side reset state. Each level passes a two-flop
# synchronizer, and the held words are stable for at least two cycles of the receiving clock before they are read.
# Bound every path between the clocks by one clk period (8.928 ns), measured without clock latency, and leave hold unchecked.
set_max_delay 8.928 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.928 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
