# Proustite-TXBF functional mode

# Clocks
create_clock -name clk -period 8.928 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup 0.27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Scan off
# Hold the scan enable and the test mode low, so that every clock gate follows its enable and both resets pass their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Derates, drivers, loads and the clock crossing
source [file join [file dirname [info script]] txbf_common.sdc]

# Resets
# Both resets are asserted asynchronously and released through a synchronizer in their own domain.
# Bound the pin-to-synchronizer wire by one clk period (8.928 ns) and leave hold unchecked.
set_max_delay 8.928 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Scan ports
# Scan data moves only while scan_en is high, which this mode holds low, and the shift mode gives these ports
# their tester budget. Bound their wires here by one clk period (8.928 ns) and leave hold unchecked.
set_max_delay 8.928 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 8.928 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Channel input
set channel_in [get_ports {ch_valid ch_row* ch_tone* ch_ant* ch_slot*}]
set_input_delay {*}$clk_outside -max 3.5 $channel_in
set_input_delay {*}$clk_outside -min 0.0 $channel_in

# Steering output
set_input_delay {*}$clk_outside -max 3.5 [get_ports st_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports st_ready]
set steering_out [get_ports {st_valid st_data* st_last}]
set_output_delay {*}$clk_outside -max 3.5 $steering_out
set_output_delay {*}$clk_outside -min 0.0 $steering_out

# Request and status
set mac_in [get_ports {req_valid req_slot* sts_ready}]
set_input_delay {*}$clk_outside -max 4.0 $mac_in
set_input_delay {*}$clk_outside -min 0.0 $mac_in
set mac_out [get_ports {req_ready sts_valid sts_slot* sts_code*}]
set_output_delay {*}$clk_outside -max 4.0 $mac_out
set_output_delay {*}$clk_outside -min 0.0 $mac_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$pclk_outside -max 11.0 $apb_in
set_input_delay {*}$pclk_outside -min 0.0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -max 11.0 $apb_out
set_output_delay {*}$pclk_outside -min 0.0 $apb_out
