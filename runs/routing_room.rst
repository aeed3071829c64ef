Routing room
============

The clean clone of ``831d5e7`` (P15) places the netlist with the new Gram
unit, 180,702 placed cells in 1.601 mm2. Its floorplan check fails placed
utilization, and the trial global route after placement puts 29% of the die
over what detailed routing can fill:

.. code-block:: text

   check_floorplan: FAIL placed_utilization: placed cells take 66.3% of the rows
   outside the corridor (at most 65%: 55% at the floorplan and up to 10 points of repair)
   [INFO GRT-9011] Tightest area (483.0, 2304.6) (510.6, 2332.2) um: 900% of what
   detailed routing can fill; 29.4% of the die is above 100%.

Synthesis gives 1.18 mm2 of cells, 1.31 mm2 with the scan twins, against the
plan's 0.9 mm2, and timing repair in placement adds another 21% while clk is
missed by 2.4 ns. The outline keeps the cells at 55% of the placeable area as
the floorplan target asks, so the placed rows are two thirds full.

P16 tries the largest outline under the 7 mm2 limit, with the cells at 50% of
the placeable area:

.. list-table::
   :header-rows: 1

   * - Run
     - Die (mm2)
     - Placed rows
     - Global-route overflow (tracks)
     - Die above 100%
     - WNS (ns)
   * - P15, cells at 55%
     - 6.721
     - 66.3%
     - 251,610
     - 29.4%
     - -2.366
   * - P16, cells at 50%
     - 6.968
     - 59.8%
     - 168,124
     - 17.5%
     - -2.851

A second trial route with lighter layer adjustments (0.45, 0.35, 0.1 and 0.1)
gave 31.1% and 17.9% of the die over capacity for the same two placements, so
the finding does not rest on the adjustments. Even at the 7 mm2 limit a sixth
of the die stays over capacity on met1 to met4.

The floorplan keeps 55%, the target of the requirements, and the placed
utilization miss stands in the pending list. The routing room has to come from
fewer cells: the lanes hold two thirds of the cells at 2.4 times their planned
size, and closing the placed timing would also remove most of the 21% that
repair adds.

Not checked: the trial route is not the flow's routing, and no run has a
clock tree or detailed routing. P16 has one seed only.
