Proustite-TXBF design review
============================

The plan was reviewed against the requirements before any design work, by
reading and arithmetic only, in three separate hunts: ordinary operation,
limits and mode changes, and budgets. A second review of the plan added DR-13
and DR-14, and the first global routes of the layout showed DR-15. Each row
below is a fault shown with a failing case. The plan and the specification
were changed as the fix column says, and the last column names the test or run
of this project that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Six rotation streams of 19 tones need 18,240 cycles. With a Gram unit
       at 8 cycles a tone and the first read at R+6, the last stream starts
       late enough that its four output beats alone reach 18,300 cycles.
     - serious
     - Gram unit at one tone every 4 cycles, first read at R+7, each stream
       starts when its tone arrives; the rotation slot is shortened below 40
       cycles if that is not enough. The limit stays.
     - bench run ``workload``; the model's station schedule
   * - DR-2
     - Two store columns leave about 554 um of a 2.0 mm die, less than the
       calibration macro's 683 um width.
     - serious
     - The calibration macro is turned 90 degrees in the west strip, with met5
       straps over its horizontal ring; the outline comes from a scripted
       macro plan at 55% of the placeable area. Replaced by DR-15.
     - floorplan and power-grid run with its picture; ``signoff --early`` on
       the placed design; the CI floorplan check (orientation, keep-outs,
       utilization)
   * - DR-3
     - With the store field flush against the east edge, the east column's
       read port cannot be reached, and facing side pins share no channel.
     - serious
     - A routing channel along the east edge and one between the columns,
       columns mirrored so that the busier side faces the middle.
     - global route of the placed design with no overflow
   * - DR-4
     - Scaling each tone by its largest diagonal leaves no headroom: the
       equal-element channel has eigenvalues four times its diagonal, and most
       Rayleigh tones would overflow.
     - serious
     - The per-tone shift is taken from the trace, which bounds every entry
       and eigenvalue.
     - the model's accuracy study; the equal-element tone of bench run ``workload``
   * - DR-5
     - A 20 MHz tone numbered from 0 gets the 40 MHz entry of the same number,
       62 subcarriers away on the upper primary.
     - serious
     - A configuration register per slot holds bandwidth and primary
       position; ingest maps a 20 MHz tone to the 40 MHz entry at the same
       subcarrier.
     - bench run ``bw20``, with a calibration phase that rises with frequency
   * - DR-6
     - If every row marks its slot valid, a cut sounding, a short sounding
       after a long one, or a request after power-up returns tones that were
       never written, reported DONE; a wrap of the time base makes an old
       slot fresh.
     - serious
     - Tone 0, antenna 0 starts a sounding; the slot is complete at 4N rows;
       an incomplete slot is EMPTY; each slot has a saturating age counter.
     - bench runs ``slots`` (after reset, short after long, age across a wrap of the time base) and ``resets`` (cut sounding)
   * - DR-7
     - An APB access cut by a reset of either domain can be acknowledged late
       and complete the next access with its data, or be executed twice.
     - serious
     - The error is decided before the request is raised, a raised request is
       held until acknowledged, the clock-side reset clears its synchronizer
       and serves a still-raised request once.
     - bench run ``apb_resets``
   * - DR-8
     - A clock gate without a test input, added by synthesis, stops its
       registers shifting.
     - serious
     - Synthesis maps its gates to ``sdlclkp`` with the test enable on SCE.
     - the gating-cell query in CI; the scan shift simulation
   * - DR-9
     - A request accepted at R for the slot whose tone 0 row is sampled at R
       would read at R+6, on the edge of that row's write.
     - minor
     - First read at R+7; the store's interlock keeps every later same-address
       write and read apart.
     - bench run ``collide``
   * - DR-10
     - A calibration reload during a sounding gives one tone old and new
       coefficients, reported DONE.
     - minor
     - The interface description states the word-by-word outcome; firmware
       reloads between soundings.
     - bench run ``reload``
   * - DR-11
     - The base router is free to fill the ECO corridor with channel-input
       nets, leaving too few tracks for the 83 moved nets.
     - minor
     - A routing blockage on met2 and met4 over the corridor in the base,
       removed by the ECO script; width sized with 30% spare tracks.
     - base congestion map; the ECO's count of rerouted base nets
   * - DR-12
     - A lane with an odd share of tones has a last tone with no partner.
     - minor
     - A stream starts and finishes on its own tone.
     - bench run ``bw20`` at three lanes; the model's schedule at four lanes
   * - DR-13
     - The last row of a sounding is sampled at R and the request is accepted
       at R+1. If the slot becomes complete only when that row is written, the
       check finds it incomplete and refuses the request as EMPTY, although
       the first read would find every row stored.
     - serious
     - Rows are counted, and the slot completed and stamped, as they are
       sampled at the port; the check of a request accepted at R covers every
       row sampled up to R. The first read stays at R+7.
     - bench run ``collide`` (the last row of a sounding and the request for its slot at one edge)
   * - DR-14
     - Firmware writes a slot's configuration for the next station while the
       slot still holds a complete sounding of the other bandwidth. A request
       then reads the wrong number of tones and reports DONE; a change during
       a read can pass the end test.
     - serious
     - Each slot copies its configuration at its start row and uses the copy
       for mapping, completion and reads; the tone count is latched when a
       request is accepted.
     - bench run ``slots`` (configuration rewritten before a request)
   * - DR-15
     - The turned calibration macro leaves 40 um of the west strip beside it,
       and every wire between the north band and the south half of the strip
       crosses there. A global route of the placed design puts 27% of the die
       over capacity (layout run R1). Above the west column the macro cuts the
       north band off from the strip and lies under the north pins (R6, 18%).
     - serious
     - The calibration macro stands upright above the east column, its read
       port facing a band of rows above the column and its APB read registers
       in a band above it; the die is as tall as the column and the macro
       need. The output stage picks each lane's operand element in the lane's
       own result, so that 36 bits a lane, not 648, travel to its CORDIC. The
       read channels keep rows only along their middle, for the capture
       registers.
     - global and detailed route in CI (layout run R12: no router violation,
       no open net); the CI floorplan check (orientation and place of the
       calibration macro, rows in the channels)
