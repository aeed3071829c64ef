# The base of eco_base.def with one cell moved by a site, 1 of 20 cells or 5%, over the 3% limit
VERSION 5.8 ;
DESIGN txbf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 22 ;
    - clkbuf_0_clk sky130_fd_sc_hd__clkbuf_16 + SOURCE TIMING + PLACED ( 40020 81600 ) N ;
    - clkbuf_leaf_0_clk sky130_fd_sc_hd__clkbuf_4 + SOURCE TIMING + PLACED ( 20240 40800 ) FS ;
    - u_output.main_beat\[0\]$_DFFE_PP0P_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 10120 10880 ) N ;
    - u_output.main_beat\[1\]$_DFFE_PP0P_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 10120 13600 ) FS ;
    - u_output.main_beat\[2\]$_DFFE_PP0P_ sky130_fd_sc_hd__sdfrtp_2 + PLACED ( 30360 10880 ) N ;
    - u_output.st_valid$_DFFE_PP0P_ sky130_fd_sc_hd__sdfrtp_2 + PLACED ( 30360 13600 ) FS ;
    - _102734_ sky130_fd_sc_hd__nand2_8 + PLACED ( 50600 10880 ) N ;
    - _134338_ sky130_fd_sc_hd__and2_4 + PLACED ( 51060 13600 ) FS ;
    - _153027_ sky130_fd_sc_hd__a221o_1 + PLACED ( 60720 16320 ) N ;
    - rebuffer20934 sky130_fd_sc_hd__buf_6 + SOURCE TIMING + PLACED ( 60720 19040 ) FS ;
    - hold100165 sky130_fd_sc_hd__clkbuf_1 + SOURCE TIMING + PLACED ( 10120 21760 ) N ;
    - output43983 sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 10120 24480 ) FS ;
    - input43884 sky130_fd_sc_hd__clkbuf_2 + SOURCE TIMING + PLACED ( 20240 27200 ) N ;
    - spare_0_0 sky130_fd_sc_hd__buf_4 + PLACED ( 12880 29920 ) FS ;
    - spare_0_2 sky130_fd_sc_hd__buf_8 + PLACED ( 18400 29920 ) FS ;
    - spare_tie_0 sky130_fd_sc_hd__conb_1 + PLACED ( 11040 29920 ) FS ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 32640 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 35360 ) FS ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 70840 10880 ) N ;
    - u_cal_mem.macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 50000 50000 ) R0 ;
    - FILLER_0_1 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 80960 10880 ) N ;
    - FILLER_0_2 sky130_fd_sc_hd__fill_1 + SOURCE DIST + PLACED ( 84640 10880 ) N ;
END COMPONENTS
END DESIGN
