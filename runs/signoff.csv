name,figure,value
txbf,bench_station_cycles,17264
txbf,cell_area_um2,1.41998e+06
txbf,core_area_um2,6.83344e+06
txbf,die_area_um2,6.94582e+06
txbf,excepted_endpoints,396
txbf,exceptions,16
txbf,hold_slack_ns,0.083727
txbf,max_delays_ns,48.928
txbf,period_ns,8.928
txbf,power_mw,256.509
txbf,setup_slack_ns,0.201236
txbf,synth_cells,115711
txbf,timed_endpoints,74965
txbf,wire_length_um,6.03517e+06
