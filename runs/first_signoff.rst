First sign-off
==============

Run R13 is the first whole sign-off of the routed block. A clean clone of
``fde6d84`` built the layout to GDS and the hand-off views and ran every check
of ``signoff run signoff/txbf.toml`` in both modes with ten jobs (``make
signoff THREADS=4 SIGNOFF_JOBS=10``, 4,426 s in all). The netlist has 116,247
cells after synthesis; the route had no router violation and no open net.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 361 pins over; worst u_regs.bridge_rdata[24]$_DFFE_PP_/SCE 1.678 ns (at most 0.5)
   FAIL  slack        40 of 48 items passed
           fail setup/shift/ss_100C_1v60: -10.035 ns (at least 0), rst_n to u_apb.u_clk_ready_sync.stage1$_DFF_PP0_/D
           fail removal/shift/ss_100C_1v60: -0.91128 ns (at least 0), rst_n to u_reset_clk.u_sync.stage2$_DFF_PN0_/RESET_B
           fail hold/shift/ff_n40C_1v95: -0.074451 ns (at least 0), scan_in[0] to u_regs.wdata[13]$_DFFE_PP_/SCD
   ERROR rtl          0 of 1 items passed
           error run: [[retimed]] registers: '*.u_cordic*.valid_gain' matches no register of the RTL
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/npc.2: 30 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for txbf: run once with --record, and commit it
   SIGNOFF FAIL txbf (not signed off): 24 passed; failed: rtl, drc, slack, electrical, record

Every functional timing check passes at the three corners: setup +0.071 ns at
ss_100C_1v60, hold +0.133 ns at ff_n40C_1v95, port skew within 0.32 ns of the
mean arrival of ``clk`` (limit 0.5 ns). The static drop is 0.06% on each rail
with the supplies on the 122 met5 pin shapes of each net, and the workload
dissipates 260 mW at tt_025C_1v80. The misses and their causes:

* Slew. The APB read registers stand in the band above the calibration macro,
  far from the scan enable's buffer tree, and the repair of the routed design
  did not yet fix slew. The routed repair now runs ``repair_design`` first.
* Scan shift. The flow repaired hold only with the functional constraints,
  in which the scan inputs and the resets are not clocked, so their hold and
  removal in shift were never repaired; and ``rst_n`` reaches the pclk side's
  copy of the reset state in shift, where it met the functional clk-to-pclk
  bound of 8.928 ns on top of its 10 ns input delay. A first repair pass now
  reads the shift constraints and repairs hold, and the shift constraints bound
  that wire by one shift period (40 ns).
* RTL check. The smaller CORDIC has no ``valid_gain`` register, and its name
  was still listed as retimed.
* DRC. Every npc.2 marker is an ``and2_0`` abutting ``buf_1``, ``o21ai``,
  ``a21boi`` or ``and3b``. Each legalization now leaves a site on both sides of
  ``and2_0``, as it does for the tie cell.
* Record. The run was not recorded; the next whole run is made with
  ``--record``.

The project's own clock-tree check also failed, because it held every
register of ``clk`` to 179 ps of skew, sign-off's window for port registers;
the tree spread over 0.766 ns at ss_100C_1v60 and 0.271 ns at ff_n40C_1v95,
with insertion delays of 6.70 to 7.47 ns and 2.44 to 2.71 ns. The specification
now sets a limit of a tenth of the period (0.893 ns). Equivalence of the final
netlist, the scan shift through all 17 chains, the four-state run and the
floorplan check of the final layout passed.

Second run
----------

Run R14 repeated it on a clean clone of ``eb58e81``, whose RTL is that of
``f128f64`` (115,741 cells after synthesis), with the changes above and the
run recorded (``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record``).
The route has no router violation and no open net. A CI run of the same commit
reproduced the routed figures exactly (WNS +0.199 ns, hold +0.144 ns on the
flow's extraction).

.. code-block:: text

   FAIL  electrical   11 of 19 items passed
           fail slew/func/ss_100C_1v60: 273 pins over; worst antbuf101231/A 1.694 ns (at most 0.5), ANTENNA_83/DIODE 1.694 ns (at most 0.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew45888/X 361.1 fF (at most 353.4)
   PASS  slack        48 of 48 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/nwell.2a: 1010 of 'nwell.2a : min. nwell spacing (merged if less) : 1.27um' at (54.97, 1667.58) in txbf, ...
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL txbf (not signed off): 26 passed; failed: drc, electrical

Every timing check now passes in both modes at the three corners: functional
setup +0.130 ns at ss_100C_1v60 and hold +0.141 ns at ff_n40C_1v95, and in
scan shift hold +0.139 ns at ff_n40C_1v95. The slew misses lie behind the
antenna repair's buffers and diodes and on a few long nets; the repair on the
routed wires does not look at them while setup and hold are met. A first try
that repaired them there (``1c9f336``) left 47 of 149 misses and cost 1.2 ns
of setup after its route, so it was taken back, and the misses stay open.

The npc.2 markers are gone. Every nwell.2a marker lies at x = 54.97 um, the
corridor's east edge: the placement blockage of three sites that keeps cells
off the met2 blockage (``e1428ac``) also kept the fill out, and the nwells on
either side of the empty gap stand closer than 1.27 um. The fill stage has to
drop the placement blockages before it fills. Equivalence of the final
netlist, the scan shift through all 17 chains, the four-state run, the route
check, the floorplan check of the final layout (56.3% of the rows) and the
clock-tree check (``clk`` skew 0.576 ns at ss_100C_1v60 and 0.201 ns at
ff_n40C_1v95, limit 0.893 ns) pass. The whole ``make signoff`` took 3,860 s.
