Routing channels
================

The first full-size placement (P1) covered the channels between the store
macros with soft placement blockages, as the floorplan plan asks, and the read
channels with placement blockages of 50% maximum density. The picture and a
count of the cells in each channel showed that the global placer treats the
two kinds the other way round from what was meant: it fills the soft-blocked
routing channels and keeps the read channels almost empty.

.. list-table::
   :header-rows: 1

   * - Channel
     - Cells in P1
     - Cells in P2
   * - Middle channel, between the columns (20 um)
     - 2,257
     - 0
   * - East channel (20 um)
     - 1,766
     - 0
   * - South and north write edges
     - 232 and 256
     - 0 and 0
   * - Write channels
     - 743 and 478
     - 0 and 0
   * - Read channels (50% cap in P1, open in P2)
     - 19, 19 and 17
     - hold 377 of the 384 capture registers

In P1 most capture registers sat in the write channels, the outer write edges
and the east channel, away from the ``dout1`` pins that they must meet within
half a cycle. The channels also hold the port 0 controls and the port 1
address of every macro, so cells at their mouths would crowd the wires that
reach those pins.

Fix
---

The floorplan now takes the placement rows out of the routing channels, the
write channels and the outer write edges before the taps are placed, so that
no cell can stand there, and leaves the read channels open. The floorplan
check holds each channel free of rows and cells. The placeable area of the
outline plan already excluded these channels, so the outline did not change.

P2 used a netlist of later RTL, so its timing is not comparable with P1. What
went unchecked: no run has reached global routing, so the effect on congestion
at the channel mouths is still to be seen.
