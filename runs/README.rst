Runs
====

Each row is one run of the layout flow at full size. Timing is read at
placement at ss_100C_1v60 with the functional constraints, estimated wires and
ideal clocks, so hold is not yet meaningful. Overflow is the global placer's
final density overflow, because no run has reached global routing yet, and no
run has been routed, so there is no router DRC count. Area is the die, then the
placed standard cells without taps. The SRAM timing rests on a typical-only
model, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow and netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - P1
     - flow before ``5d6b36a``, soft channel blockages; netlist of the RTL
       of 16:15, 139,545 cells
     - detailed placement
     - -7.27
     - -1765.1
     - 0.61
     - 0.099
     - not routed
     - 6.766, 1.573
     - Routing channels
   * - P2
     - ``5d6b36a``, channels without rows; later RTL, 180,573 placed cells
     - detailed placement
     - -3.656
     - -1356.0
     - 0.506
     - 0.099
     - not routed
     - 6.754, 1.570
     - Routing channels
   * - P3
     - ``e5f31e4`` in a clean clone by ``.ci/run``, seed 1
     - detailed placement
     - -2.382
     - -527.0
     - 0.606
     - 0.100
     - not routed
     - 6.688, 1.583
     - Placement settings
   * - P4
     - as P3, units seeded in their soft regions
     - detailed placement
     - -4.718
     - -1135.7
     - 0.348
     - 0.099
     - not routed
     - 6.688, 1.737
     - Placement settings
   * - P5
     - as P3, seed 2
     - detailed placement
     - -3.951
     - -1431.8
     - 0.397
     - 0.099
     - not routed
     - 6.688, 1.565
     - Placement settings
   * - P6
     - as P3, seed 3
     - detailed placement
     - -3.714
     - -1355.2
     - 0.471
     - 0.100
     - not routed
     - 6.688, 1.570
     - Placement settings
   * - P7
     - as P3, placement density 0.55
     - detailed placement
     - -2.836
     - -1035.0
     - 0.609
     - 0.100
     - not routed
     - 6.688, 1.566
     - Placement settings
   * - P8
     - as P3, placement density 0.70
     - detailed placement
     - -3.611
     - -1938.3
     - 0.352
     - 0.099
     - not routed
     - 6.688, 1.542
     - Placement settings
