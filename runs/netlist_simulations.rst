Netlist simulations
===================

The scan shift and unknown-output simulations were run on a placement made for
them alone, by ``make report THREADS=3`` in a clean export of commit
``5b1c7ec`` with ``BUILD`` set to ``build/sims`` (178,076 placed cells, WNS
-5.045 ns at placement). Its chain list holds 20,068 scan flops: 16 chains of
1,249 or 1,250 on ``clk`` and one of 81 on ``pclk``, none on a falling edge.
Both simulations then ran on the same placement after a trial clock tree (27
levels and 3,453 buffers on ``clk``, 6 levels on ``pclk``), built only for
this check and not part of the flow, because a routed netlist will carry such
a tree. The commands are described in Tools (Netlist simulations), and every
run used 3 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Result
     - Wall time
   * - ``make scan-sim``
     - placed
     - 17 chains pass, 0 mismatches, 0 misplaced flops
     - 15 s
   * - ``make xcheck``
     - placed
     - 13 checks pass, no unknown control output in 20,172 ``clk`` and
       7,203 ``pclk`` cycles
     - 11 s
   * - ``make scan-sim``
     - placed, with the trial clock tree
     - 17 chains pass
     - 14 s
   * - ``make xcheck``
     - placed, with the trial clock tree
     - 13 checks pass
     - 11 s
   * - ``make scan-sim-faults``
     - placed, three faulty copies
     - all three faults found
     - 56 s
   * - ``make xcheck-faults``
     - placed, three faulty copies
     - all three faults found
     - 40 s

The scan run loads 1,314 bits into each chain (the longest chain and 64
more), captures once and unloads a second pattern, so about 2,600 shift
cycles at 40 ns. Most of each wall time is compilation.

.. code-block:: text

   scan: 1511 bits of the functional state unknown before the load
   scan: chain 0 PASS, 1250 flops on clk, 0 mismatches, 0 misplaced, capture changed 467 and left 48 unknown
   scan: chain 16 PASS, 81 flops on pclk, 0 mismatches, 0 misplaced, capture changed 3 and left 0 unknown
   scan: 512 captured bits unknown
   scan: 17 passed, 0 failed

The unknown-output run resets both domains for 100 ns from an unknown start,
writes and reads registers, sends 8 rows of a sounding to slot 1, is refused
twice with EMPTY, loads the 456 calibration words over APB, sends a 20 MHz
sounding and takes its 224 beats and DONE status with ``st_ready`` toggling at
random.

.. code-block:: text

   xcheck: PASS request of slot 1 (sts_valid 1 sts_slot 01 sts_code 00 after 9058 cycles)
   xcheck: PASS steering beats (224 beats, st_last on beat 224)
   xcheck: PASS clk control outputs known (20172 cycles, 0 with an unknown output)
   xcheck: PASS pclk control outputs known (7203 cycles, 0 with an unknown output)
   xcheck: 13 passed, 0 failed

Faults
------

Each fault is a copy of the placed netlist or of the chain list, and its run
must fail on exactly the named chains or check.

.. list-table::
   :header-rows: 1

   * - Fault
     - Seen
   * - Scan inputs of two flops swapped, in chains 2 and 9
     - chains 2 and 9 fail from the first pattern bit due out (shift 1,249)
   * - Flops 100 and 101 of chain 5 exchanged, length kept
     - chain 5 fails with 0 mismatches at ``scan_out`` and 60 misplaced
       bits in the read of the flops by position
   * - Last flop of chain 12 left out of the chain list
     - chain 12 fails, 62 mismatches
   * - ``RESET_B`` of the register behind ``sts_valid`` tied high
     - ``sts_valid`` unknown from the first watched cycle (125.0 ns)
   * - The same for ``st_valid``, with ``st_ready`` low after reset
     - ``st_valid`` unknown from 125.0 ns
   * - The same for ``sts_code[1]``
     - ``sts_code`` unknown from 125.0 ns

.. code-block:: text

   scan: chain 5 position 100 after 1282 shifts holds 1, expected 0
   scan: chain 5 position 101 after 1282 shifts holds 0, expected 1
   scan: chain 5 FAIL, 1250 flops on clk, 0 mismatches, 60 misplaced, capture changed 227 and left 3 unknown
   xcheck: at 125.0 ns req_ready 0 sts_valid x sts_slot 00 sts_code 00 st_valid 0 st_last 0

A first form of the ``st_valid`` fault was not found, because ``st_ready``
was held high and the register loaded a known value at the first edge. The
bench now holds ``st_ready`` low for 16 cycles after ``rst_n`` rises. A tied
reset on the ``apb_pready`` register is not found either: that register has no
enable and loads a known value at every ``pclk`` edge, so it is not a useful
fault and is not in the list.

What stays unknown and what was not checked
-------------------------------------------

Every unknown captured bit of the scan run was traced, with a value dump of
the capture cycle, to the 832 data outputs of the 13 SRAM models. The kit's
model sets its outputs unknown one time unit after every rising edge and
gives data only for a read, so the store capture registers and the logic
behind them capture unknowns in a capture cycle. The capture check therefore
asks only that each chain captures some functional value. The captured
values are not compared with a reference.

The simulations check chain order and length and the reset of the control
outputs. They do not check timing: cells switch at unit delay on flops and
latches and zero delay elsewhere. With zero delay on the flops as well, the
scan run on the clock-tree netlist gave the same result in this simulator,
but the rules keep the unit delay so that they do not depend on the order in
which the simulator takes events of one time step. No routed netlist exists
yet, so neither simulation has run on one.
