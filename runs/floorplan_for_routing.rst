Floorplan for routing
=====================

The first runs past placement built the clock tree and routed the design
globally on met1 to met4. Run R1 took the RTL of ``b6a129f`` with the flow
stages for the clock tree, global and detailed routing, and stopped at the
global route:

.. code-block:: text

   cts: WNS 0.338 ns, TNS 0.000 ns, hold 0.070 ns
   [INFO CTS-0901]  Latency 4809.2 - 5072.8 ps, skew 263.5 ps, largest slew at a register 200.7 ps
   [WARNING GRT-9012] 27% of the die asks for more than detailed routing can fill, up to 579%
   near (27.6, 1738.8) um.
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report, summed over tiles of 150 um, put the worst tiles
beside the turned calibration macro, which stood in the west strip at mid
height: the 40 um between the macro and the store field, and the ingest band
and corridor to its west. Every wire between the north band and the south
half of the strip had to pass there. The three read channels came next. A
probe with one lane (``LANES`` = 1, 77,571 cells) still put 11% of the die
over capacity with the hot tiles in the same places, so the floorplan, and
not the cell count alone, was at fault.

Each later run below places the same netlist and routes it globally once,
without timing repair, with the layer adjustments of the flow (0.5, 0.35,
0.2 and 0.2 on met1 to met4). R1's figures come from the flow's first global
route instead.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Die above capacity
     - Worst place
     - Overflow (sum of tile congestion)
   * - R1
     - calibration macro turned in the west strip at mid height
     - 27%
     - 579% at (28, 1739) um
     - 107,960
   * - R2
     - the turned macro in the north-west corner
     - 25%
     - 1552% at (483, 2608) um
     - 110,671
   * - R3
     - as R2, cells started in the soft regions of their units
     - 51%
     - 3812% at (649, 2774) um
     - 334,236
   * - R4
     - as R2, each lane's operand element picked in the lane
     - 18%
     - 642% at (662, 2774) um
     - 91,663
   * - R5
     - as R4, the macro upright above the west column, read port north
     - 14%
     - 396% at (662, 3229) um
     - 90,451
   * - R6
     - as R5, read port south onto a 40 um band of rows
     - 18%
     - 563% at (662, 3271) um
     - 95,132
   * - R7
     - as R6, the macro above the east column
     - 6%
     - 296% at (787, 2305) um
     - 59,976
   * - R8
     - as R7, cell density capped at 30% in the read channels
     - 14%
     - 839% at (1366, 2884) um
     - 103,111

Moving the turned macro to a corner (R2) moved the crowding with it. Soft
regions (R3) pulled each unit's cells apart from the nets that join them. The
output stage had selected a lane's whole 648-bit result before picking the
operand element, so the placer drew every lane's result to the output stage.
Picking the element in each lane first (R4) leaves 36 wires a lane. Standing
upright above the west column (R5, R6), the macro cut the north band off from
the strip and lay under the north pins. Above the east column (R7) the west
strip and the north band above the west column form one region, and the
pins on the north edge stand over cells. Capping the density in the read
channels (R8) pushed their cells into the north band, which then overflowed,
so the cap was dropped.

The flow keeps R7. Its remaining overflow lies in the three read channels,
where each channel carries the read data of four macros to the west. The die
is now as tall as the store column and the calibration macro need, 2.071 x
3.316 mm (6.867 mm2, 1.60:1), and the check of placed utilization passes
(64.5%, run R9 below).

R9 repeated R7 from the committed flow through the placed report and the CI
checks: WNS +0.560 ns, TNS 0, 185,071 placed cells, and every floorplan
check and fault case passes.

Smaller lanes and Gram unit
---------------------------

R10 placed the netlist of ``2ef28e7``, in which the lanes and the Gram unit
had become smaller (118,761 cells after synthesis against 138,873), on the
floorplan of R7. The same global route put 4% of the die over capacity
(30,734), nearly all of it in the read channels. The flow then built the tree
and routed it in detail with no violation and no net left open, the first
clean route of the block. Its routed report did not yet read the extracted
wires (the timer takes them only through SPEF), so its slack is not used.

The read channels were full of cells: of 12,844 instances in their rows,
5,456 were buffers of timing repair and about 2,400 other logic, beside the
384 capture registers. R11 keeps rows only along the middle 20 um of each read
channel. Its global route after placement has no crowded place left (2,083
in all, no tile above capacity), and the routed design has one short at the
corridor's edge. Timed on its extracted wires, one path failed by 1.43 ns:
from the calibration macro's port 0 read data, which comes after the falling
edge, to ``u_regs.bridge_rdata`` near the north pins. R12 adds a 20 um band of
rows above the calibration macro and anchors the 32 bits of
``u_regs.bridge_rdata`` there, beside their read pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route (flow)
     - Router violations
     - WNS (ns)
     - Hold (ns)
     - Die (mm2)
   * - R10
     - crowded places left, congestion accepted
     - 0
     - not read from extraction
     - not read from extraction
     - 6.867
   * - R11
     - no crowded place after placement
     - 1
     - -1.433
     - +0.068
     - 6.867
   * - R12
     - overflow accepted, cleared by the detailed route
     - 0
     - +0.166
     - +0.103
     - 6.946

Timing here is the flow's own reading: extraction with the kit's nominal
rules at both corners, slow cells for setup and fast cells for hold. The
sign-off extracts each corner with its own rules. The detailed route of R12
took 92 s on 4 threads, and the flow from the floorplan to the routed report
about 6 minutes.

Not done here: R2 to R9 were not routed in detail, apart from R2, whose
detailed route gave up after three rounds with 715,472 violations in 639 s.
Each run is one seed.
