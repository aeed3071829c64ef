# Proustite-TXBF scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Scan on
# Hold the scan enable and the test mode high, so that every flop loads its chain neighbour, every clock gate is
# open and both resets come straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Derates, drivers, loads and the clock crossing
source [file join [file dirname [info script]] txbf_common.sdc]

# Tester budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# clk domain
# Chains 0 to 15 run on clk and chain 16 on pclk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_in [get_ports [list rst_n ch_* st_ready req_valid req_slot* sts_ready {*}$clk_scan_in]]
set clk_out [get_ports [list st_valid st_data* st_last req_ready sts_valid sts_slot* sts_code* {*}$clk_scan_out]]
set_input_delay {*}$clk_outside -max 10.0 $clk_in
set_input_delay {*}$clk_outside -min 0.0 $clk_in
set_output_delay {*}$clk_outside -max 10.0 $clk_out
set_output_delay {*}$clk_outside -min 0.0 $clk_out

# Reset crossing
# scan_mode takes rst_n straight from its pin to the pclk side's copy of the clk-domain reset state as well.
# Bound that wire by one shift period (40 ns), measured without clock latency, as the functional mode bounds
# the crossing by one clk period, and leave its hold unchecked. rst_n keeps its hold and removal checks
# against clk.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks pclk]

# pclk domain
set pclk_in [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[16]}]
set pclk_out [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[16]}]
set_input_delay {*}$pclk_outside -max 10.0 $pclk_in
set_input_delay {*}$pclk_outside -min 0.0 $pclk_in
set_output_delay {*}$pclk_outside -max 10.0 $pclk_out
set_output_delay {*}$pclk_outside -min 0.0 $pclk_out
