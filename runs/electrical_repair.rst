Slew and capacitance repair
===========================

Sign-off of run R14 failed its electrical check: 273 pins over the 0.5 ns slew
limit at ss_100C_1v60, 35 at tt_025C_1v80 and 19 at ff_n40C_1v95, and one
output at 361.1 fF against 353.4 fF::

   slew/func/ss_100C_1v60   273 pins over; worst antbuf101231/A 1.694 ns (at most 0.5)
   capacitance/func/ss_100C_1v60   1 pins over; worst load_slew45888/X 361.1 fF (at most 353.4)
   slew/func/tt_025C_1v80   35 pins over; worst _161107_/B2 1.135 ns (at most 0.5)

Causes
------

The 277 nets behind those pins were sorted by their driver, loads and place in
sign-off's own database and parasitics of R14:

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Cause
   * - Steering outputs
     - 50
     - the smallest buffer (``buf_1``, put in by the hold repair or the port
       buffering) drives each ``st_`` port's 20 fF from the die's edge
   * - Tie nets
     - 39
     - one ``conb_1`` per group of SRAM mask pins, up to 450 um away
   * - Scan enable
     - 1
     - ``test_enable`` (an ``or2_1`` into five clock gates); the repair leaves
       a net alone whose value case analysis fixes
   * - Long nets
     - 179
     - two places: the APB read and write nets of the calibration macro's port
       0 edge (72 pins) in the 20 um band above it, routed round the macro
       (0.38 pF on nets of 250 um, up to 1.694 ns, some behind an antenna
       buffer and diode), and address and data nets that run along the
       channels of the macro field to several store macros on one driver
       (139 of the pins over the limit are store macro pins)
   * - Antenna diodes and buffers
     - 7
     - a diode or antenna buffer added after the last repair
   * - Clock
     - 1
     - one leaf of the ``clk`` tree

The earlier attempt, a ``repair_design`` in every round of the routed repair
(``1c9f336``), left 47 of 149 misses of the flow's own reading and cost 1.2 ns
of setup, so it was taken back.

Fixes
-----

- The global route stage gives every tied pin its own tie cell beside it.
- It repairs slew and capacitance on the guides with 20% margins, with the
  test inputs' case analysis lifted, once after the route, again after the
  hold repair and again after the antenna repair, so that neither the hold
  buffers nor the diodes are left over the limit.
- The output ports are buffered with ``buf_4``.
- The band above the calibration macro is 40 um wide and the one below it 20
  um, within the same outline.
- The routed repair and report extract the slow corner with maximum RC and the
  fast one with minimum RC, with the kit's via resistances, as sign-off does,
  and the route report counts the slew and capacitance misses, which the route
  check holds to ``signoff/pending``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slew misses at ss (flow's extraction)
     - Worst slew (ns)
     - WNS / hold (ns)
   * - R14
     - before
     - 149 (nominal RC), 273 in sign-off
     - 1.694 (sign-off)
     - +0.199 / +0.144
   * - R15
     - all fixes above, long nets at twice the width, and ``repair_design`` in
       each round of the routed repair
     - 75
     - not read
     - -17.167 / +0.114
   * - R16
     - R15 without the routed ``repair_design`` and the wide nets, and a buffer
       in the nearest read band for each group of store macro pins
     - 793 at the guides' estimate before repair, against 156 without the
       buffers; stopped in global route
     - 2.20 (guides)
     - not reached
   * - R17
     - R16 without the read-band buffers (the flow as committed)
     - 58
     - 0.65
     - +0.009 / +0.086
   * - R18
     - R17 with every signal net over 700 um held to met3 and met4 (211 nets)
     - 106 after two rounds of the routed repair; stopped
     - not read
     - -1.160 / +0.083
   * - R19
     - R17 with only the nets to two or more macro pins over 700 um held to
       met3 and met4 (126 nets)
     - 81 after three rounds; stopped
     - not read
     - -0.565 / +0.082

In R15 the routed ``repair_design`` strung buffers along the routed wires of
the long nets (chains of ``wire`` and ``load_slew`` buffers), and setup went
from -0.526 ns after the detailed route to -7.931, -12.681 and -17.167 ns over
three rounds. In R16 the read-band buffers drove the store macros' write-edge
pins across the macro from the far side, and the repair that followed inserted
20,419 buffers. Holding nets to met3 and met4 crowded those layers and cost
setup in R18 and R19 without clearing the store nets.

After R20
---------

Sign-off of R20 counted 127 pins at ss_100C_1v60 (worst 0.735 ns). Beside
the store address pins, the constant outputs ``st_data[60]`` to ``[69]``
stood at up to 0.65 ns behind the smallest buffer from synthesis, which the
port buffering leaves out. Swapping those buffers for ``buf_4`` in detailed
placement (``cba52d0``) changed the placement enough that the repair on the
guides strung about twenty of the smallest buffers on the net from
``u_ingest.wr_valid`` towards the store, and the routed report of the CI run
of ``3863690`` read -0.952 ns of setup against R20's +0.009 ns. The swap was
taken back. It belongs after the placement, on the routed database.

What is left
------------

In R17, 50 of the 58 misses are store macro address pins (``addr0``), up to
0.65 ns, on nets of about 930 um with five macro pins that run along the
middle channel, and 8 are other nets up to 0.58 ns. A buffer would need a place
in the channels, which hold no rows. The class stays open in
``signoff/pending``. Sign-off of the flow as committed is recorded in the run
table.
