Placement settings
==================

Runs P3 to P8 place one netlist (that of commit ``e5f31e4``) with the flow of
that commit and one setting changed at a time. P3 was run by ``.ci/run`` in a clean clone, and a
second run of the same inputs in another folder gave the same figures to the
last digit, so a run repeats exactly at a fixed seed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
     - Wire length (m)
     - Area added by repair
   * - P3
     - none (density 0.62, seed 1)
     - -2.382
     - -527.0
     - 6.88
     - 20.6%
   * - P5
     - seed 2
     - -3.951
     - -1431.8
     - 6.40
     - 19.3%
   * - P6
     - seed 3
     - -3.714
     - -1355.2
     - 6.45
     - 19.7%
   * - P7
     - density 0.55
     - -2.836
     - -1035.0
     - 6.43
     - 19.6%
   * - P8
     - density 0.70
     - -3.611
     - -1938.3
     - 5.94
     - 17.9%
   * - P4
     - units seeded in their soft regions
     - -4.718
     - -1135.7
     - 10.47
     - 32.9%

Wire length is the global placer's final half-perimeter figure (GPL-1018), and
the added area is its timing-driven repair (GPL-1013).

Seeds
-----

The three seeds spread WNS over 1.6 ns and TNS by a factor of 2.7, which is
more than any setting moved them. The density runs lie inside that spread, so
the flow keeps 0.62. A setting is judged over several seeds from now on.

Soft regions
------------

P4 starts every unit's cells inside a region drawn from the data flow: ingest
between the calibration macro and the channel input pins, the Gram unit beside
the macro field at mid height, the output stage at the north end of the south
third, request, APB and registers under the north pins, and one lane each in
the south strip, the north-west and the north band. Synthesis keeps the unit in
the register names only, so the other cells take the unit of most of their
neighbours on nets of up to 16 pins. Eight passes of that labelled 133,929
cells, which took under a second.

The wire length rose by half (10.47 m against 6.40 to 6.88 m), repair added a
third more area, and the worst path, inside a lane's CORDIC stage as in P3,
got slower. The lanes' 648-bit result buses all end in the output stage, so a
lane kept away from the south third pays in long result wires. The seeding
stays in the flow behind ``PLACE_REGIONS`` and is off.

Worst paths
-----------

In P3 the worst paths start at ``lanes[2].u_lane.slot_time[5]`` and end in the
lane's diagonal sums and CORDIC inputs. Of the 98 pins on the worst path, 48
belong to buffers that the placer's repair added on long nets of up to
0.19 pF, so the slot counter's loads are spread over much of the lane:

.. code-block:: text

   Startpoint: lanes[2].u_lane.slot_time[5]$_DFF_PP0_
   Endpoint: lanes[2].u_lane.diag_sum[16]$_DFFE_PP_
        1    0.188    0.431    0.387    6.557 ^ rebuffer61068/Y (sky130_fd_sc_hd__inv_8)
                                     -2.382   slack (VIOLATED)

In P2 the worst path ran inside ``lanes[1].u_lane.u_cordic_v`` (-3.656 ns), with
the same pattern of long buffered nets. A copy of the slot counter for each
group of loads, in the RTL, would shorten these nets more than any placement
setting tried here.

Timing-driven repair adds 18 to 21% of cell area while the clock is missed by
this much, which takes the placed utilization to 65.7% and fails the floorplan
check's limit of 65%. Both misses stand in the pending list.

Not checked: none of these runs has a clock tree, global routing or hold
repair, and the placer's density overflow is its own measure, not routing
congestion.
