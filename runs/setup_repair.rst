Setup repair at placement
=========================

Until L1 the placement stage repaired only slew, capacitance and fan-out, so
the placed timing showed what synthesis had built. With the lanes' schedule
decoded ahead into registered selects and the register and control paths
shortened (commits up to ``151e609`` and ``f1fb8d5``), L1 still missed by
1.9 ns. Its worst paths were not long logic but long wires and unsized gates:

.. code-block:: text

   u_ingest.port_tone[2] -> ... -> u_cal_mem.macro/csb0        -1.907   (calibration hold-back)
   lanes[2].u_lane.u_cordic_v.point_pipe[1][15]/D              -1.726   (pipeline strung along a channel)
   u_ingest.wr_addr[1] -> rd_block -> ... -> mem[5] csb1       -1.035   (5 ns of buffers to twelve macros)
   u_ingest.port_tone[5] -> slot check -> u_request.tone[3]    -0.900

The hold-back compare and the two control paths were moved off the wires in
the RTL (commits ``f1fb8d5`` and ``91fcd38``). The flow now runs
``repair_timing -setup`` after the first legalization of the detailed
placement stage, which sizes and buffers the remaining wire-bound paths. L2
shows the repair alone: -1.907 to -0.237 ns for 1.1% more cell area, in 77 s.

Synthesis had been given 1.0 ns of extra setup margin on ``clk`` (commit
before L1), because without it it builds slow adders where it sees slack.
With the repair in place that margin pushed the outline to 6.968 mm2 in L3,
0.03 mm2 under the 7 mm2 limit. L4 takes it to 0.5 ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis margin
     - Setup repair
     - WNS (ns)
     - TNS (ns)
     - Outline (mm2)
   * - L1
     - 1.0 ns
     - no
     - -1.907
     - -169.7
     - 6.848
   * - L2
     - 1.0 ns
     - yes
     - -0.237
     - -2.7
     - 6.889
   * - L3
     - 1.0 ns
     - yes
     - +0.522
     - 0.0
     - 6.968
   * - L4
     - 0.5 ns
     - yes
     - +0.674
     - 0.0
     - 6.843

L4's worst paths are spread over the ingest multipliers, the output CORDIC,
a V CORDIC input and the Gram unit, each at about +0.7 ns. The placed
utilization is 65.9% of the rows outside the corridor, over the check's 65%,
and stays in the pending list. Hold is not meaningful before a clock tree.
Each figure is from one run at seed 1 on 4 threads; the placement swings by
up to 2 ns between seeds (record Placement settings), and the SRAM paths rest
on a typical-only model, so these slacks are estimates.
