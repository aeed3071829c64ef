--- a/constraints/txbf_func.sdc
+++ b/constraints/txbf_func.sdc
@@ -35,14 +35,15 @@
 
 # Channel input
 set channel_in [get_ports {ch_valid ch_row* ch_tone* ch_ant* ch_slot*}]
-set_input_delay {*}$clk_outside -max 3.5 $channel_in
+set_input_delay {*}$clk_outside -max 4.6 $channel_in
 set_input_delay {*}$clk_outside -min 0.0 $channel_in
 
 # Steering output
-set_input_delay {*}$clk_outside -max 3.5 [get_ports st_ready]
+# st_ready takes the output budget too, because the PHY drops its retiming flop on that signal as well.
+set_input_delay {*}$clk_outside -max 4.5 [get_ports st_ready]
 set_input_delay {*}$clk_outside -min 0.0 [get_ports st_ready]
 set steering_out [get_ports {st_valid st_data* st_last}]
-set_output_delay {*}$clk_outside -max 3.5 $steering_out
+set_output_delay {*}$clk_outside -max 4.5 $steering_out
 set_output_delay {*}$clk_outside -min 0.0 $steering_out
 
 # Request and status
