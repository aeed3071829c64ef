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

The ``clk`` domain leaves reset at the second rising edge of ``clk`` after
``rst_n`` rises, through its reset synchronizer. Rows sampled up to and at that
edge are dropped as well, and rows from the next edge on are taken.
``req_ready`` rises at that next edge, so a row sent in the cycle in which
``req_ready`` is first high is taken, and you can use ``req_ready`` as the sign
that the block accepts traffic again.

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

A request is accepted at a rising edge of ``clk`` at which ``req_valid`` and
``req_ready`` are both high, and ``req_slot`` is taken at that edge.
``req_valid`` may fall, and ``req_slot`` change, before it. Exactly one status
follows each accepted request, unless ``rst_n`` falls before that status has
been accepted. ``sts_valid`` rises at the edge after the one that accepts the
request, with EMPTY or STALE and no beats, or at the edge after the one that
accepts the beat with ``st_last``, with DONE or OVERWRITTEN. ``sts_valid``
stays high, with ``sts_slot`` and ``sts_code`` stable, until ``sts_ready``.
``req_ready`` is low from acceptance until the cycle after that status has been
accepted, so a request that waits while a status is pending is accepted only
afterwards.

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
   * - An APB write to a calibration word while the ingest reads a
       coefficient of the same antenna at the same edge
     - The write is held for that cycle and lands at the next edge at which
       the ingest reads no coefficient of that antenna; a read of the word
       itself at that edge returns the old word.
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

The APB slave runs on ``pclk``. The registers and the calibration memory are
in the ``clk`` domain, so the slave passes every access to ``clk`` through a
request and acknowledge handshake and waits for the answer. Writes always set
a whole 32-bit word, and there is no ``pstrb`` or ``pprot``.

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - Signal
     - Dir
     - Function
   * - ``apb_psel``, ``apb_penable``
     - in
     - Select and enable of the APB protocol
   * - ``apb_pwrite``
     - in
     - High for a write
   * - ``apb_paddr[11:0]``
     - in
     - Byte address, a multiple of 4
   * - ``apb_pwdata[31:0]``
     - in
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - Read data, valid while ``apb_pready`` ends a read
   * - ``apb_pready``
     - out
     - High for one cycle at the end of each access phase
   * - ``apb_pslverr``
     - out
     - Error, valid while ``apb_pready`` is high

Transfers
~~~~~~~~~

The slave takes the address, direction and write data in the setup phase and
keeps ``apb_pready`` low while the access is done in the ``clk`` domain. When
the answer has come back, ``apb_pready`` is high for one cycle with
``apb_pslverr`` low and, for a read, the data on ``apb_prdata``. At the end of
a write ``apb_prdata`` is zero. All three outputs come straight from
registers.

The length of a transfer depends on the phase of ``clk`` against ``pclk``.
Counted in ``pclk`` cycles from the setup phase to the cycle in which
``apb_pready`` is high, at 112 MHz and 40 MHz:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Cycles
   * - Register read or write
     - 7 or 8
   * - Calibration read or write
     - 7 or 8
   * - Refused access
     - 2, and up to 4 while the slave waits for the previous acknowledge

A calibration write also waits one cycle for every cycle in which the ingest
reads a coefficient of the same antenna (see Collisions). A dropped row reads
no coefficient. When a setup phase comes within 3 cycles of the end of the
previous transfer, the slave first waits for the previous acknowledge to fall,
so such a transfer takes up to 9 cycles and back-to-back reads take about 8.3
cycles each.

Errors
~~~~~~

An access ends with ``apb_pslverr`` when:

* its address is not mapped (0x044 to 0x7FC),
* its address is not a multiple of 4, or
* the slave sees the ``clk`` domain in reset when it would pass the access on
  (see Resets).

A refused access has no wait state, so ``apb_pready`` and ``apb_pslverr`` are
high in its first access-phase cycle, unless the slave is still waiting for the
previous acknowledge to fall (see Transfers) or waking from ``presetn`` (see
Resets). Its ``apb_prdata`` is zero and nothing reaches the ``clk`` domain. A
write to a read-only register is not an error. It ends normally and changes
nothing.

Resets
~~~~~~

A reset of one domain leaves the other running. An access that the slave has
passed on takes effect at most once between two ``clk`` resets, and it is never
answered with the data of another access.

The slave sees ``rst_n`` through a synchronizer on ``pclk``. The outcome of an
access depends on when its setup phase begins, with F the time at which
``rst_n`` falls and R the time at which it rises:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Setup phase
     - Outcome
   * - Before F - 4 pclk cycles
     - Passed on and served
   * - From F - 4 to F + 2 pclk cycles
     - Served, or refused with an error
   * - From F + 2 pclk cycles to R, when ``rst_n`` is low for at least 3
       pclk cycles, and in the first ``pclk`` cycle after R
     - Refused with an error
   * - Up to R + 2 ``clk`` cycles + 2 ``pclk`` cycles
     - Served, or refused with an error
   * - Later
     - Served

An access that has been passed on when ``rst_n`` falls is never refused. If
its answer has not come back, it is held with wait states until the ``clk``
domain has left reset, and then ends without error. A read returns a value that its register held at some time
during the transfer, which can be the reset value. A write can take effect
before the reset, after it, or both, so that afterwards its register holds
either the written value or its reset value. A calibration word holds the
written word in either case, because the memory is not reset.

While ``presetn`` is low, and for 4 ``pclk`` cycles after it rises,
``apb_pready`` is low. An access cut by ``presetn`` gets no ``apb_pready``,
because the bus master is reset with it. In the ``clk`` domain it takes effect
once or not at all. A cut read changes nothing, and a cut write may have set
its register or word. The ``clk``-domain registers keep their values through
``presetn``.

An access whose setup phase begins in those 4 cycles is taken at the end of
them, and the ``rst_n`` table applies to it as if its setup phase began then.
If it is refused, it ends in the first cycle after them. If it is served, it
has more wait states, about 10 cycles in all at 112 MHz and 40 MHz when it
starts in the first ``pclk`` cycle after ``presetn`` rises.

Registers
---------

Every register is 32 bits wide at a word-aligned offset and lives in the
``clk`` domain. Bits that a table does not list read as 0 and ignore writes.
Writes to read-only registers are ignored and end without error. Reading a
register never changes anything. ``rst_n`` returns every register to its
reset value, and ``presetn`` leaves them unchanged. The per-slot registers are
repeated for slots s = 0 to 3 at a stride of 4 bytes.

.. list-table::
   :header-rows: 1
   :widths: 22 24 10 44

   * - Offset
     - Name
     - Access
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 0x54584246
   * - 0x004
     - ``PARAMS``
     - RO
     - ``LANES`` (0x00000003 as planned)
   * - 0x008
     - ``AGE_LIMIT``
     - RW
     - 0x00000400
   * - 0x00C
     - ``TICK_DIV``
     - RW
     - 0x000000FF
   * - 0x010 + 4s
     - ``SLOT_CFG[s]``
     - RW
     - 0x00000001
   * - 0x020 + 4s
     - ``SLOT_STATE[s]``
     - RO
     - 0x00000000
   * - 0x030 + 4s
     - ``SLOT_AGE[s]``
     - RO
     - 0x00000000
   * - 0x040
     - ``TIME``
     - RO
     - 0x00000000
   * - 0x044 to 0x7FC
     - unmapped
     - 
     - Every access ends with an error
   * - 0x800 + 4w
     - ``CAL[w]``, w = 0 to 511
     - RW
     - None (unknown after power-up)

ID (0x000)
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [31:0]
     - ``ID``
     - RO
     - 0x54584246
     - Block identifier, "TXBF" in ASCII

PARAMS (0x004)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [2:0]
     - ``LANES``
     - RO
     - ``LANES``
     - Number of rotation lanes, 1 to 4 (3 as planned)

AGE_LIMIT (0x008)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [15:0]
     - ``LIMIT``
     - RW
     - 0x0400
     - A request for a slot whose age exceeds this number of ticks ends STALE

TICK_DIV (0x00C)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [15:0]
     - ``DIV``
     - RW
     - 0x00FF
     - The time base ticks once every DIV + 1 ``clk`` cycles. A new value
       takes effect after the next tick.

SLOT_CFG[s] (0x010 + 4s)
~~~~~~~~~~~~~~~~~~~~~~~~

The slot copies its configuration at its next start row (see Collisions), so
you can write it for the next station at any time.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [0]
     - ``BW40``
     - RW
     - 1
     - 1 for a 40 MHz sounding (114 tones), 0 for 20 MHz (56 tones)
   * - [1]
     - ``UPPER``
     - RW
     - 0
     - At 20 MHz, 1 when the primary channel is the upper half of the 40 MHz
       channel

SLOT_STATE[s] (0x020 + 4s)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [8:0]
     - ``ROWS``
     - RO
     - 0
     - Rows counted in the slot's open or last sounding, up to 4N
   * - [9]
     - ``OPEN``
     - RO
     - 0
     - A sounding has started and is not yet complete
   * - [10]
     - ``COMPLETE``
     - RO
     - 0
     - The slot holds a complete sounding and can be requested
   * - [31:16]
     - ``STAMP``
     - RO
     - 0x0000
     - Value of ``TIME`` when the slot's last sounding completed, kept while a
       new one is open

SLOT_AGE[s] (0x030 + 4s)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [15:0]
     - ``AGE``
     - RO
     - 0x0000
     - Ticks since the slot's last sounding completed, or since reset if none
       has, held at 0xFFFF

TIME (0x040)
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [15:0]
     - ``TIME``
     - RO
     - 0x0000
     - Time base, one count per tick, wrapping at 16 bits

CAL[w] (0x800 + 4w)
~~~~~~~~~~~~~~~~~~~

Word w = 4t + a holds the calibration coefficient of 40 MHz tone t and
antenna a. Words 456 to 511 are not read by the ingest but can be written and
read back. The memory has no reset. It keeps its contents through both resets
and is unknown after power-up, so you must load the whole table before the
first sounding.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [15:0]
     - ``Q``
     - RW
     - none
     - Imaginary part, two's complement with 14 fraction bits
   * - [31:16]
     - ``I``
     - RW
     - none
     - Real part, two's complement with 14 fraction bits
