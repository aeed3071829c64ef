First synthesis at full size
============================

This is the first synthesis of the whole design with every unit in place,
at commit ``0a5e649`` with ``LANES`` = 3 as the RTL sets it. It was run with

.. code-block:: text

   git clone <repository> clean && cd clean && make synth

on 4 threads, in 44 s of wall time. The tools, their settings and the log
lines behind the figures below are given in Tools (sections Synthesis and
Log excerpts).

Cells
-----

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - Logic
     - 101,462
     - 727,426
   * - Inverters
     - 13,945
     - 62,050
   * - Buffers
     - 3,514
     - 34,179
   * - Flops
     - 19,526
     - 396,000
   * - Clock gates
     - 27
     - 529
   * - Ties
     - 2
     - 8
   * - SRAM macros
     - 13
     - 3,699,000
   * - All
     - 138,489
     - 4,919,192

The standard cells take 1.22 mm2 in 138,476 cells. The specification plans
about 80,000 cells in 0.9 mm2, so the netlist is 1.73 times the planned count.
A second run of the same commit with ``LANES`` = 1 gave 75,847 cells, so each
rotation lane takes about 31,300 cells against the 13,000 planned, and the
three lanes hold 68% of the standard cells. The flops are 18,859 ``dfxtp``,
647 ``dfrtp`` and 20 ``dfstp``, all with a scan twin of the same drive.

Timing
------

Synthesis estimates, with wires, clock tree and port buffers of a layout,
that the 8.928 ns clk period is missed by 0.76 ns. With ideal clocks and
wires by fan-out alone the worst setup slack is -3.47 ns and the total
-7,181 ns. The latest paths run inside a rotation lane, from the slot counter
into the CORDIC's input registers, and inside the Gram unit, from a trace
scale register through the scaling shifter into ``g_data``. With one lane the
estimate meets the period with 0.02 ns to spare. Hold is not timed at this
step, and timing through the SRAMs rests on their typical-only Liberty, so
these figures are estimates.

Clock gates
-----------

Synthesis added 21 gates to the 6 that the RTL places (one per lane, the Gram
unit, the output stage and the ingest multipliers). It ties the test enable of
every gate that it adds to 0, which would stop those registers during scan
shift. The synthesis script moves these pins to ``test_enable``, and the gate
query then lists all 27 as ``sdlclkp`` cells with SCE on ``scan_en`` and
``scan_mode``:

.. code-block:: text

   \lanes[0].u_lane.u_gate.u_gate   sky130_fd_sc_hd__sdlclkp_4   test_enable   scan_en scan_mode
   clockgate$_1                     sky130_fd_sc_hd__sdlclkp_1   test_enable   scan_en scan_mode
   check_gates: 27 gates, 0 without a test enable
   check_gates: PASS

On the case netlist with a ``dlclkp`` and an ``sdlclkp`` whose SCE is tied
low, the query fails as it should:

.. code-block:: text

   check_gates: plain_gate is a sky130_fd_sc_hd__dlclkp_1, not an sdlclkp
   check_gates: tied_gate takes SCE from constant, not from scan_en and scan_mode alone
   check_gates: FAIL: 2 of 3 clock gates lack a test enable

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of the netlist with the RTL, scan held off
     - proved in 49 s
   * - Early sign-off on the netlist
     - partial pass: lock, sdc, constrained and exceptions pass; the scan
       exceptions wait for the chains
   * - Early sign-off on a stitched placement of the same RTL
     - partial pass: lock, placement taps, sdc, constrained and exceptions
       pass, and every exception matches a path
   * - Crossings and structure on that placement
     - pass, with the resets, the bridge's levels and held words, and ten
       constant bits of ``st_data`` listed
   * - Equivalence of that placement (17 chains) with the RTL
     - proved in 60 s

Higher effort
-------------

The estimated miss came from many deep paths across the lanes and the Gram
unit, not from one path, so the same commit was synthesized again at the
highest effort short of the longest search. That took 2 min 17 s of wall time
instead of 44 s, and it is now the setting of ``make synth``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Default effort
     - High effort
   * - Cells
     - 138,489
     - 134,186
   * - Logic, inverters and buffers
     - 118,921
     - 114,618
   * - Flops
     - 19,526
     - 19,526
   * - Standard-cell area (um2)
     - 1,220,192
     - 1,182,707
   * - Estimated miss of the clk period (ns)
     - 0.76
     - 0.02
   * - Worst and total setup slack, ideal clocks (ns)
     - -3.47 / -7,181
     - -3.37 / -5,181
   * - Equivalence with the RTL
     - proved in 49 s
     - proved in 55 s

The latest path of the estimate now runs from the request unit's slot
register to the ``sts_slot`` port, whose budget is 4.0 ns. The clock gates
and their test enables are unchanged.

Register check
--------------

Sign-off's register check compares the netlist with the RTL flop by flop,
after pairing them by name. On a stitched placement of commit ``0a5e649`` it
found 56 registers whose next states differ, all in the valid pipelines of
the seven CORDIC instances (``valid_pipe`` and ``valid_gain``). The
equivalence checker proves the same netlist equal to the RTL, so the fault is
in the pairing: synthesis numbers the stages of the one-bit unpacked array
``valid_pipe`` from the other end than the RTL reader, and so each stage was
paired with another.

Numbering the bits of every unpacked array over the whole array, as the RTL
reader does, mended the valid pipelines but broke the arrays of words: 207
registers differed, in the lanes' ``load_word`` and the Gram unit's ``sums``.
The synthesis keeps its usual numbering, and the valid pipelines are listed
as retimed in the sign-off configuration, so that what they feed rests on
the check's random runs. On a stitched placement of commit ``d0475c8`` the
register check then passed in 1,594 s (1,241 of 59,467 compare points rest
on the random cycles), with the structure and crossings checks. Declaring
``valid_pipe`` as a packed vector in the CORDIC would let the entry go.

.. list-table::
   :header-rows: 1

   * - Array numbering, entry
     - Registers that differ
   * - By element, no entry
     - 56
   * - Over the whole array, no entry
     - 207
   * - By element, valid pipelines listed
     - 0

Open
----

The estimate still misses the clk period by 0.02 ns, and the cell count is
1.68 times the plan, mostly in the lanes. Neither has been taken through
routing yet.
