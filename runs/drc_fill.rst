Fill along the corridor
=======================

Sign-off of run R14 failed its DRC check on one rule::

   FAIL  drc   1,010 nwell.2a markers, all at x = 54.97 um

The markers stand in every row along the east edge of the steering corridor.
A placement blockage three sites wide keeps logic off that edge, where a met1
short had been seen next to the corridor's met2 routing blockage. The fill
stage runs after the blockage and left those three sites empty, so the nwells
of the cells on either side stood under the rule's 1.27 um apart.

The fill stage now drops every placement blockage before it fills the rows.
Fill cells carry only the supply rails on met1, so the short that the blockage
was made for cannot come back through them.

R14's routed database was filled again this way and its GDS written, and the
DRC check was run on it alone (``signoff run --only drc``, 2,909 s)::

   PASS  drc          3 of 3 items passed, 2909 s
           note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - Layout
     - nwell.2a markers
     - DRC check
   * - R14 as signed off
     - 1,010
     - fail
   * - R14 filled with the blockages dropped
     - 0
     - pass

Density was not checked, as the deck's note says. The whole sign-off of the
flow with this fix is recorded in the run table.
