# Proustite-TXBF sign-off limits, from the specification's targets
# Corners are the kit's defaults: ss_100C_1v60 (setup and hold), tt_025C_1v80, ff_n40C_1v95 (hold).

kind = "block"
kit = "sky130hd"
cells = 160000                 # ceiling: twice the planned 80,000 placed cells

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "met4"             # met5 belongs to the chip grid

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0   # each SRAM taken as active

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.928              # 112 MHz
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0               # 40 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.27]

# Scan shift: both clocks at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

# Channel input from the PHY
[[timing.port]]
name = ["ch_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

# Steering output to the PHY
[[timing.port]]
name = ["st_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Request and status with the MAC
[[timing.port]]
name = ["req_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# Tester in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# Throughput: a 114-tone station with three lanes
[[goal]]
figure = "bench_station_cycles"
max = 18300

# Outline, fixed at RTL freeze: the placed cells take 55% of the placeable area
[[goal]]
figure = "die_area_um2"
max = 6950000
