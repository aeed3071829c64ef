Proustite-TXBF interface
========================

This is what is seen at the ports and registers of Proustite-TXBF, complete
enough to verify the block from. The function behind it is in the
specification (Proustite-TXBF specification).

Ports
-----

Every port except the APB group is timed against ``clk``. The budgets are
those of the specification's targets, counted from the mean clock arrival at
the registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Main clock, 112 MHz
   * - ``rst_n``
     - in
     - async
     - Reset of the ``clk`` domain, active low, released through a synchronizer
   * - ``pclk``
     - in
     - 
     - APB clock, 40 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - Reset of the ``pclk`` domain, active low
   * - ``scan_en``, ``scan_mode``
     - in
     - 
     - Scan shift enable; test mode (opens clock gates, bypasses reset synchronizers). Both 0 in use.
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - 
     - Scan chains 0 to 15 on ``clk``, chain 16 on ``pclk``
   * - ``ch_valid``
     - in
     - clk
     - A channel row is on ``ch_row``; no back-pressure
   * - ``ch_row[95:0]``
     - in
     - clk
     - Four complex elements, element k (station antenna k) at [24k+23:24k], I above Q, 12 bits each
   * - ``ch_tone[6:0]``, ``ch_ant[1:0]``, ``ch_slot[1:0]``
     - in
     - clk
     - Tone number (0 to N-1), AP antenna of the row, station slot
   * - ``st_valid``, ``st_ready``
     - out, in
     - clk
     - Steering output handshake; a beat moves when both are high
   * - ``st_data[79:0]``
     - out
     - clk
     - One column, element k (AP antenna k) at [20k+19:20k], 10-bit I above 10-bit Q
   * - ``st_last``
     - out
     - clk
     - Marks the last column of a station
   * - ``req_valid``, ``req_ready``, ``req_slot[1:0]``
     - in, out, in
     - clk
     - Steering request for a slot
   * - ``sts_valid``, ``sts_ready``
     - out, in
     - clk
     - Status handshake, one status per request
   * - ``sts_slot[1:0]``, ``sts_code[1:0]``
     - out
     - clk
     - Slot of the request; DONE (0), STALE (1), EMPTY (2), OVERWRITTEN (3)
   * - ``apb_*``
     - 
     - pclk
     - APB slave, 12-bit byte address, 32-bit data (see APB)

Channel input
-------------

The PHY sends a sounding as 4N rows, one per cycle with ``ch_valid`` high, in
any order of tones and antennas, starting with tone 0 of antenna 0, which
opens the sounding. N is 114 or 56 as the slot's configuration says when that
row arrives. A row is written to the store six cycles after it is sampled, but
it counts towards completion at once: the slot is complete, and can be
requested, in the cycle after its last row is sampled.

A row is dropped, neither written nor counted, when its tone is N or more,
when it is not a start row and its slot has no open sounding, or while
``rst_n`` is low. Rows can be sent in every cycle, to any slot, including the
slot being read (see Collisions).

Steering output
---------------

A served request sends 4N beats, four per tone in ascending tone order. The
beats of a tone are the eigenvectors of the tone's downlink Gram matrix,
ordered by descending eigenvalue, each scaled so that element 3 is real and
non-negative. ``st_last`` is high on the last beat of the station.
``st_valid``, ``st_data`` and ``st_last`` stay stable while ``st_valid`` is
high and ``st_ready`` is low. ``st_ready`` may be low for any time; the block
stops reading the store and rotating tones until there is room again.

Request and status
------------------

A request is accepted in a cycle where ``req_valid`` and ``req_ready`` are
both high. Exactly one status follows each accepted request: EMPTY or STALE
from the cycle after acceptance, with no beats, or DONE or OVERWRITTEN after
the beat with ``st_last`` has been accepted. ``sts_valid`` stays high, with
``sts_slot`` and ``sts_code`` stable, until ``sts_ready``. ``req_ready`` is low
from acceptance until the cycle after that status has been accepted, so a
request that waits while a status is pending is accepted only afterwards.

Collisions
----------

The cases where two requests meet on one address or resource, and their
outcome:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A request accepted at edge R and the last row of its slot sampled at
       the same edge or earlier
     - The slot is complete for the check at R+1, and the request is served
       with every row; the first read comes at R+7, after that row's write at
       R+6.
   * - The last row of a sounding is a tone 0 row, sampled at the edge R at
       which the request for its slot is accepted
     - The request is served. The row is written at R+6 and the first read,
       of tone 0, comes at R+7, so it returns the new row.
   * - A start row (tone 0, antenna 0) of a slot sampled at or before the
       edge at which a request for that slot is accepted
     - The slot has an open sounding at the check, and the request ends EMPTY.
   * - A row for the slot being read, sampled after the acceptance edge up to
       the edge of the last tone read
     - Every beat is still sent. The status is OVERWRITTEN. Each tone read
       returns the old or the new row of each antenna, whichever was written
       before the read.
   * - A store write and a tone read of the same address at the same edge
     - The read is held for one cycle and follows the write, so it returns the
       new row. Reads and writes of different addresses proceed together.
   * - An APB write to a calibration word that the ingest reads at the same
       edge
     - The write is held for one cycle; the ingest reads the old word.
   * - A calibration reload during a sounding
     - Each row is calibrated with the coefficient word held at its read,
       one cycle after the row is sampled. A tone whose words are rewritten
       between its rows can therefore be calibrated with old and new
       coefficients on different antennas, and the status is still DONE.
       Firmware should reload between soundings.
   * - ``SLOT_CFG`` written while the slot holds or receives a sounding
     - The slot keeps the configuration that it copied at its start row.
       The new value applies from the next start row of the slot.
   * - A request while a status waits
     - ``req_ready`` stays low until the status has been accepted; the order of
       requests is the order of acceptance.
   * - Requests for the same slot in sequence
     - Each is checked and read afresh; a slot can be read any number of
       times while it is complete and not stale.

APB
---

(This section is being written.)

Registers
---------

(This section is being written.)
