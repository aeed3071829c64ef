Proustite-TXBF specification
============================

Proustite-TXBF computes the transmit steering matrices of a 4x4 802.11n access
point. The PHY's channel estimator streams every uplink sounding into a store
of four station slots. When the MAC requests a slot, every tone of that slot is
read, its Hermitian Gram matrix is formed, and a rotation lane diagonalizes the
matrix with four sweeps of cyclic complex Jacobi. The output stage sorts the
eigenvectors by eigenvalue, makes the last element of each real and sends the
columns in ascending tone order.

The block is one flat level in sky130 (sky130hd cells and the sky130 SRAM
macros) with 13 memories, clocked at 112 MHz. This document is the plan: it
fixes the function, the number formats, the pipeline with its cycle numbers,
the clocking, the floorplan and the sizes derived from them. The ports and the
registers are listed in the interface description (Proustite-TXBF interface),
which also gives the outcome wherever two requests meet on one resource.

Data flow
---------

.. code-block:: text

   ch_* --> ingest --> store (12 macros) --> Gram --> lane 0 .. LANES-1 --> output --> st_*
              ^                 ^                                                 |
              |                 |                                                 v
        calibration memory   request <---------------- station done -------------+
              ^                 ^ |
   apb_* --> APB bridge --> registers       req_* / sts_*

Every unit except the APB slave runs on ``clk``. The APB slave runs on
``pclk`` and reaches the registers through a four-phase bridge.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Channel element on ``ch_row``
     - 12-bit I and 12-bit Q, two's complement, element k at bits [24k+23:24k], I above Q
   * - Calibration coefficient
     - 16-bit I in [31:16] and 16-bit Q in [15:0], two's complement with 14 fraction bits
   * - Calibrated element (store)
     - same as the channel element
   * - Lane word (Gram entries, eigenvalues, V)
     - 18-bit two's complement; for V, 1.0 is 2^16
   * - Angle
     - 16-bit binary angle, 2^15 is pi, wrapping modulo 2^16
   * - Steering element on ``st_data``
     - 10-bit I and 10-bit Q, 9 fraction bits (1.0 saturates to 511), element k at [20k+19:20k], I above Q

Rounding is always "add half an LSB, then shift right arithmetically", written
``round(x, n) = (x + 2^(n-1)) >> n``, and every saturation clamps to the range
of the result field. The reference model (``model/txbf_model``) holds the
bit-exact arithmetic, and every figure below comes from it.

Ingest and calibration
----------------------

Rows arrive one per cycle with ``ch_valid`` and no back-pressure. A row sampled
at the port on edge E0 goes through this pipeline:

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - E0
     - port registers sample the row, tone, antenna and slot
   * - E0 + 1
     - slot bookkeeping updated; the calibration macro (port 1) samples the coefficient address
   * - E0 + 2
     - coefficient captured beside the macro
   * - E0 + 3, E0 + 4
     - four complex multiplies, two register stages
   * - E0 + 5
     - rounded and saturated row registered
   * - E0 + 6
     - the three store macros of the row's antenna sample the write

Each element h is multiplied by the coefficient c of its tone and antenna:

.. code-block:: text

   re = h.I * c.I - h.Q * c.Q
   im = h.I * c.Q + h.Q * c.I
   out.I = sat12(round(re, 14))     out.Q = sat12(round(im, 14))

The calibration table is kept on the 40 MHz tone grid: the word for tone t and
antenna a is at address 4t + a. A 40 MHz station uses its tone number directly.
A 20 MHz tone is given the entry of the 40 MHz tone at the same subcarrier. The
20 MHz channel is the lower or upper half of the 40 MHz channel, as the slot's
configuration says, so its subcarriers lie 32 below or above those of the 40
MHz numbering. At the band edge the nearest 40 MHz tone is taken:

.. list-table::
   :header-rows: 1

   * - 20 MHz tone t
     - Lower primary
     - Upper primary
   * - 0 to 27
     - max(t - 2, 0)
     - t + 59
   * - 28 to 55
     - t - 1
     - min(t + 60, 113)

For example, 20 MHz tone 0 on the upper primary is subcarrier +4 and takes 40
MHz tone 59. A coefficient is read word by word when its row is at E0 + 1, so a
table reload during a sounding can give one tone old and new coefficients.
Firmware reloads the table between soundings.

Slots and soundings
-------------------

Each slot has a configuration register (``SLOT_CFG``) with its bandwidth (114
tones at 40 MHz or 56 tones at 20 MHz) and, at 20 MHz, the primary position.
The slot keeps its own copy of that configuration, taken when a sounding
starts, and uses the copy for the calibration mapping, for completion and for
the tone count of a request. Firmware may therefore write the register for the
next station at any time.

The bookkeeping follows the rows as they are sampled at the port, one cycle
after E0:

* A row with tone 0 and antenna 0 starts a sounding: the slot takes its
  configuration copy, its row count becomes 1 and it is neither complete nor
  stale.
* A row of a slot with an open sounding and a tone below the slot's tone count
  N is written and counted. When the count reaches 4N the slot is complete,
  its stamp is set to the current time base and its age is cleared.
* A row whose tone is N or more is dropped and not counted. A row (other than
  a start row) for a slot with no open sounding is dropped too, so a stray row
  never changes a complete sounding.

Rows are counted as they are sampled, not as they are written, because the MAC
may request a slot in the cycle in which its last row arrives. The write still
lands at E0 + 6 and the first read of a request comes later (see below).

A time base counts ticks of ``TICK_DIV`` + 1 cycles in 16 bits and wraps. Each
complete slot has a 16-bit age counter that counts ticks and saturates at
0xFFFF, so a wrap of the time base never makes an old sounding look fresh.

Store
-----

The store is twelve ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. A store word
is addressed by {slot, tone} (slot in addr[8:7], tone in addr[6:0]). Macro m
holds bits [32(m mod 3)+31 : 32(m mod 3)] of antenna row m/3, so a calibrated
row is written to the three macros of its antenna through port 0 without a
read-modify-write.

A tone read drives port 1 of all twelve macros with one address. The macros
give read data after the falling edge, so each macro's 32 bits are captured at
the next rising edge by registers beside its read pins, and a second register
stage carries the 384 bits to the Gram unit. A read issued at edge Ra reaches
the Gram unit's input at Ra + 2.

The macro model leaves a read undefined when port 0 writes the address that
port 1 reads at the same edge. The request unit decides each read one cycle
ahead and drives it from registers, because its select reaches all twelve
macros. It compares the read with the write that the macros will sample at the
same edge, which the ingest holds in its E0 + 4 stage, and delays a read that
would meet that write by one cycle. The store asserts that a read and a write
of one address never meet at one edge.

Requests and status
-------------------

``req_ready`` is high when no request is in progress. A request accepted at
edge R is checked against the slot's state as it stands with every row sampled
up to edge R, and the result is registered at R + 1:

* EMPTY if the slot is not complete (never sounded since reset, a sounding
  still arriving, or one cut short);
* STALE if its age exceeds ``AGE_LIMIT``;
* otherwise the slot is read. Its tone count N is latched with the request.

EMPTY and STALE are reported on the status port from R + 1 with no output.
Otherwise the sequencer reads tones 0 to N-1, the first no earlier than edge R +
7 and each following one at least 4 cycles after the previous. A row sampled
at edge R is written at R + 6, so every row that reached the port up to R is in
the store before the first read. Tone t goes to lane t mod ``LANES``, and the
sequencer reads a tone only while that lane has room for it (three tones: a
load buffer and two rotation streams). A row sampled for the slot being read at
edges R + 1 up to the edge of the last tone read marks the response
OVERWRITTEN.

When the last column of the station is accepted on the steering port at edge
A, the status is DONE, or OVERWRITTEN if so marked, from A + 1. ``req_ready``
stays low until the status has been accepted.

.. list-table:: Status codes
   :header-rows: 1

   * - ``sts_code``
     - Name
     - Meaning
   * - 0
     - DONE
     - every column of the slot was sent
   * - 1
     - STALE
     - the slot's age exceeds ``AGE_LIMIT``; nothing was sent
   * - 2
     - EMPTY
     - the slot holds no complete sounding; nothing was sent
   * - 3
     - OVERWRITTEN
     - every column was sent, but a row for the slot arrived while it was read

Gram unit
---------

For the calibrated uplink matrix H (row a is AP antenna a, column k is station
antenna k) the unit forms the downlink Gram matrix over the AP antennas,
G = conj(H) H^T:

.. code-block:: text

   G[i][j] = sum over k of conj(H[i][k]) * H[j][k]

Only the diagonal (real) and the six entries above it are kept. Every entry and
every eigenvalue of G is bounded by its trace, which can be four times its
largest diagonal entry, so the tone is scaled by its trace T before it enters a
lane. With s = bitlength(T) - 16 (0 for T = 0), each entry becomes round(x, s)
for s > 0 and x << -s otherwise, so that the scaled trace lies in [2^15, 2^16).
The scaled entries fit the 18-bit lane word with a margin of more than the
CORDIC gain. The scale is not passed on: the output does not depend on it.

The unit accepts one tone every 4 cycles and has a fixed latency. It sends each
tone to its lane as 16 lane words: the four diagonal entries, then the real and
imaginary parts of G01, G02, G03, G12, G13 and G23.

Rotation lanes
--------------

Each lane diagonalizes one tone by four sweeps of cyclic complex Jacobi, with
the pivots (0,1), (0,2), (0,3), (1,2), (1,3), (2,3) in each sweep, 24 rotations
in all, and accumulates the eigenvectors in V, starting from the identity.

CORDIC
~~~~~~

Every angle and every rotation comes from one CORDIC definition, shared by the
lanes and the output stage. The operands are 18-bit lane words, extended by two
guard bits, and the angle is 16 bits. In vectoring mode, a vector with a
negative x is first negated and pi is added to the angle; in rotation mode, an
angle outside [-pi/2, pi/2) first negates the vector and adds pi to the angle.
Then 14 iterations follow, i = 0 to 13:

.. code-block:: text

   up = (y < 0)            in vectoring mode
   up = (z >= 0)           in rotation mode
   if up:   x, y, z = x - (y >> i), y + (x >> i), z - A[i]
   else:    x, y, z = x + (y >> i), y - (x >> i), z + A[i]

with A[i] = round(atan(2^-i) / pi * 2^15), that is 8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3, 1. The gain of 1.6468 is then taken out by
x * (2^-1 + 2^-3 - 2^-6 - 2^-9 - 2^-13), each term an arithmetic shift, and the
guard bits are removed by round(x, 2) with saturation to 18 bits. Vectoring
returns the magnitude in x and the angle of the input vector, added to the
input angle, in z. Rotation returns the input vector turned by z.

Jacobi rotation
~~~~~~~~~~~~~~~

One rotation on pivot (p, q) with b = G[p][q]:

.. code-block:: text

   (r, phi)      = vector(b.re, b.im)
   (m, two_theta) = vector(G[p][p] - G[q][q], 2r)
   theta = two_theta >> 1                         (arithmetic, signed)
   S = G[p][p] + G[q][q]
   G[p][p] = (S + m) >> 1        G[q][q] = (S - m) >> 1        G[p][q] = 0
   for each j not in {p, q}, in ascending order:
       x = G[p][j], y = G[q][j]                   (conjugated where j is below the diagonal)
       y = rotate(y, phi)
       (x.re, y.re) = rotate((x.re, y.re), -theta)
       (x.im, y.im) = rotate((x.im, y.im), -theta)
   for each row r:
       w = rotate(V[r][q], -phi)
       (V[r][p].re, V[r][q].re) = rotate((V[r][p].re, w.re), -theta)
       (V[r][p].im, V[r][q].im) = rotate((V[r][p].im, w.im), -theta)

This is the rotation G' = J^H G J, V' = V J with J = D R, where D multiplies
index q by exp(-i phi) so that G[p][q] becomes real and non-negative, and R is
the real rotation by theta that zeroes it. The new diagonal comes from the
magnitude of the second vectoring, so it needs no further CORDIC pass.

Schedule
~~~~~~~~

The next rotation of a tone needs the G that this one produces, so the
rotation loop cannot be pipelined away. A lane therefore holds two tones and
alternates rotation slots between them. Each lane has two CORDIC pipelines of
10 cycles, one for the chain of G and one for the updates of V. The chain of
one rotation (the two vectorings, then the rotations of G that the next pivot
needs) takes 3 x 10 + 6 = 36 cycles, so each rotation of a tone has a slot of
P = 36 cycles, and the other tone's rotation runs half a slot (18 cycles)
later in the same hardware. The updates of V are off the loop and lag by up
to one slot, so a stream spends one more slot after its 24th rotation before
it hands its tone over. A lane therefore returns one tone every 25 x 36 / 2 =
450 cycles when both streams are busy, and takes 870 cycles from a tone's
arrival in an idle lane to its result.

A stream starts as soon as its tone is in the load buffer and the half-slot
offset from the other stream allows, and never waits for a partner tone, so a
lane with an odd share of tones finishes its last tone alone. A load buffer
takes the next tone while both streams work, and a result buffer holds a
finished tone until the output stage takes it. A stream that finishes while
the result buffer is full waits, and the request unit sends a lane a tone only
while it has room for it.

Output stage
------------

The output stage takes the tones of a station in ascending order, tone t from
lane t mod ``LANES``. For each tone it sorts the four columns of V by their
eigenvalue, the final diagonal of G, in descending order (equal eigenvalues
keep their column order). For each column c it takes (mag, psi) = vector(V[3][c])
and turns elements 0 to 2 by -psi, so that element 3 becomes (mag, 0), real and
non-negative. Each part is rounded to the steering format by sat10(round(x, 7)).

Four beats leave per tone, one column each, with ``st_last`` on the last beat
of the station. ``st_ready`` feeds only a two-entry skid buffer, so the path
from that pin is one register deep.

Accuracy
--------

The reference model was compared with a double-precision eigendecomposition
(``numpy.linalg.eigh`` of conj(H) H^T, columns in descending order, element 3
made real) over 2,000 random Rayleigh tones at a realistic scale (I and Q of
each element normal with a sigma of 256), 2,000 scaled to full input scale,
and the equal-element channel at full scale in 64 phases. The figures are
from ``python3 model/accuracy.py``, whose output the model keeps beside it.

.. list-table::
   :header-rows: 1

   * - Measure, after rounding to 10 bits
     - Median
     - 99%
     - Largest
   * - Sine error of the principal column, full-scale tones
     - 1.3e-3
     - 2.1e-3
     - 6.0e-3
   * - Sine error of every column whose eigenvalue gap exceeds 1% of the trace
     - 1.5e-3
     - 5.5e-3
     - 1.2e-2
   * - Eigenvalue error, as a share of the trace
     - 
     - 
     - 7.3e-4

The 10-bit LSB is 2.0e-3, so the principal column is within about one LSB.
No tone had its columns out of order by more than 1e-3 of the trace, the
equal-element channel (the plan's DR-4 case, eigenvalues 16|h|^2, 0, 0, 0)
gives the flat principal column exactly, nothing saturated, and the largest
lane word was 65,539 of 131,071. An all-zero tone gives a fixed but arbitrary
unitary matrix rather than the identity, because the CORDIC's angle of the
zero vector is not zero. It is the same in the model and the RTL.

Station time
------------

``station_cycles`` counts from the edge at which the request is accepted to the
edge at which the last column is accepted, with ``st_ready`` held high. The
limit is 480 x ceil(N / ``LANES``) + 60 cycles, which is 18,300 for 114 tones on
three lanes, the station that the bench's workload run measures. The model's
schedule gives the figure cycle by cycle from the latencies of the units.

APB bridge and registers
------------------------

The APB slave runs on ``pclk``. All registers and the calibration window live
in the ``clk`` domain. An access to an unmapped address ends at once with an
error. For any other access the slave decides ``apb_pslverr`` when it would
raise the request, which is at once unless it still waits for the previous
acknowledge to fall, and an access that finds the ``clk`` domain in reset then
ends with an error. Otherwise the slave holds address, data and direction and
raises a request level, which crosses through a two-flop synchronizer. The
``clk`` side performs the access, keeps the read data in a register and raises
an acknowledge level, which crosses back. The slave then ends the transfer
with ``apb_pready``, lowers the request and waits for the acknowledge to fall
before it raises the next request.

Once raised, the request stays raised until its acknowledge arrives. The
``clk``-side reset clears that side's synchronizer and acknowledge, and a
request that is still raised when the reset ends is served once after the
release. No register has a side effect on read, and a write after the reset
sets the value that the reset had cleared, so an access cut by a reset of
either domain takes effect exactly once or not at all.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. A reset of one domain leaves the other domain
running.

While ``rst_n`` is low, channel rows are dropped, ``req_ready``, ``sts_valid``
and ``st_valid`` are low, every register of the ``clk`` domain returns to its
reset value and every slot is marked empty. The macros keep their contents.
APB accesses are refused as the reset table of the interface description
gives (Proustite-TXBF interface, Resets).

While ``presetn`` is low, ``apb_pready`` is low and the ``clk``-domain
registers keep their values.

Scan and clock gating
---------------------

Scan is full scan with mux-D flops: 16 chains in the ``clk`` domain and one in
the ``pclk`` domain, so no chain crosses a clock domain. The chains are
stitched by placement and never end on a synchronizer's first stage.
``scan_mode`` opens every clock gate and bypasses the reset synchronizers, so
that the tester drives both resets from the pins.

Every clock gate is a ``sky130_fd_sc_hd__sdlclkp`` with the test enable
(``scan_en`` or ``scan_mode``) on SCE. The gates are one per lane, one for the
Gram unit, one for the output stage and one for the ingest multipliers, and
synthesis adds register-level gates of the same kind.

Unit interfaces
---------------

The units meet through these signals, all on ``clk`` unless stated. "Pulse"
means high for one cycle.

.. list-table::
   :header-rows: 1

   * - Signals
     - From, to
     - Behaviour
   * - ``cal_rd_enable``, ``cal_rd_addr``
     - ingest, calibration macro port 1 and registers
     - Coefficient read of the row at E0, sampled by the macro at E0 + 1. A
       dropped row reads none. The registers see it in the same cycle, to hold
       back a port 0 write of the same antenna by one cycle.
   * - ``wr_valid``, ``wr_ant``, ``wr_addr``, ``wr_data``
     - ingest, store
     - Register outputs of E0 + 5. The macros of antenna ``wr_ant`` sample them at E0 + 6.
   * - ``wr_next_valid``, ``wr_next_addr``
     - ingest, request
     - Register outputs of E0 + 4: the write that the macros will sample one
       edge after the next.
   * - ``row_valid``, ``row_slot``
     - ingest, request
     - The port registers: a row was sampled at the last edge.
   * - ``slot_complete_next``, ``slot_bw40_next``, ``slot_age_next``
     - ingest, request
     - Slot state as it will be after the next edge, that is, with the row in
       the port registers counted. The age leaves out a completion at that
       edge, so the request judges it only for a slot that is complete now
       (``slot_complete``). The request registers its check from these.
   * - ``slot_complete``, ``slot_open``, ``slot_rows``, ``slot_stamp``, ``slot_age``, ``time_now``
     - ingest, registers (``slot_complete`` also request)
     - Slot state for ``SLOT_STATE``, ``SLOT_AGE`` and ``TIME``; 9-bit row
       counts and 16-bit stamps and ages, slot s at the s-th field.
   * - ``rd_valid``, ``rd_addr``, ``rd_lane``
     - request, store
     - Register outputs. A tone read sampled by all twelve macros at the next
       edge. The request decides it a cycle ahead and holds it back while the
       next write (``wr_next_valid``) goes to its word, so a read never meets
       the write of its address at one edge.
   * - ``h_valid``, ``h_tone``, ``h_lane``, ``h_data``
     - store, Gram
     - One tone, two edges after its read; antenna row a at [96a+95:96a], as
       written. At most one in 4 cycles.
   * - ``g_valid[l]``, ``g_tone``, ``g_data``
     - Gram, lane l
     - A pulse with one scaled tone (16 lane words, word n at [18n+17:18n]).
       The lane takes it into its load buffer, which the request's credit
       count guarantees to be free.
   * - ``lane_credit[l]``
     - lane l, request
     - Pulse when a stream hands its finished tone to the result buffer, which
       frees room for one more tone. Each lane starts with three credits.
   * - ``res_valid[l]``, ``res_tone``, ``res_data``; ``res_take[l]``
     - lane l, output
     - The result buffer: eigenvalues in words 0 to 3, then V column-major,
       entry (r, c) as re and im in words 4 + 2(4c + r) and 5 + 2(4c + r).
       Held until the pulse ``res_take``.
   * - ``station_start``, ``station_tones``
     - request, output
     - Pulse at R + 1 of a request that is served, with its tone count N.
   * - ``station_done``
     - output, request
     - Pulse when the column with ``st_last`` is accepted.
   * - ``bridge_req``, ``bridge_addr``, ``bridge_wdata``, ``bridge_write``
     - APB slave (``pclk``), registers
     - Request level, and the held access, which has no reset and is stable
       while the request is high.
   * - ``bridge_ack``, ``bridge_rdata``
     - registers, APB slave
     - Acknowledge level, and the read data, stable while the acknowledge is high.

Clocks and timing budgets
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Mode
   * - ``clk``
     - 8.928 ns (112 MHz)
     - 0.27 ns, 0.05 ns
     - functional
   * - ``pclk``
     - 25 ns (40 MHz), asynchronous to ``clk``
     - 0.27 ns, 0.05 ns
     - functional
   * - both
     - 40 ns (25 MHz)
     - 0.27 ns, 0.05 ns
     - scan shift

The clock trees are built from the clock pins, and the SRAM clock pins are
sinks of the ``clk`` tree like its registers. Both limits of the trees come
from budgets at ss_100C_1v60:

* Skew. A register stage has the period less the uncertainty (0.27 ns) and
  the flop's own clock-to-output and setup time (about 1.4 ns for
  ``sky130_fd_sc_hd__sdfrtp_1``), 7.26 ns. A tenth of the period (0.893 ns)
  is given to the tree, which leaves 6.37 ns of logic for the deepest stage.
  The skew of each tree, the spread of the arrival at its registers, is held
  to 0.893 ns at the slow and the fast corner, and the registers on port
  paths lie within 2% of the period or 300 ps of the mean arrival.
* Insertion. The chip balances the block's insertion delay against its own
  tree, so the block's part of the clock path is not shared with the
  register at the other end of a port path. The 5% derates take the late
  launch and the early capture from both ends, about a tenth of the
  insertion delay from every port path. The tightest port is the I/O ECO's
  channel input, which leaves 4.06 ns inside the block. A tenth of that
  (0.41 ns) is given to the derates, so no register's insertion delay may
  exceed 4.0 ns at ss_100C_1v60, which keeps 0.06 ns in hand. The port
  budgets themselves count from the mean arrival.

The present tree is built by the tree builder from the ``clk`` pin and
misses this limit by about 2.7 ns. A tree that meets it has these parts,
which trials have shown but not yet closed with the rest of the flow (record
Clock tree):

* The clock wire is priced at the slow corner's extracted resistance and
  capacitance (0.277 ohm/um and 0.166 fF/um on met3 and met4), not at the
  typical values of the kit's layer table, so that the stages that the tree
  builder sizes are those that sign-off reads.
* A trunk of the strongest clock buffers runs from the pin to a root at the
  registers' centre, and the unit clock gates stand round that root, so that
  every way from the pin has the same depth and the ungated branches need no
  stacked buffers to match the gated ones.
* The stages nearest the sinks are strong enough that a signal wire which
  the I/O ECO routes beside them cannot move a sink's arrival by the
  clock-tree comparison's 20 ps: no ``clkbuf_4`` in the tree and every clock
  gate ``sdlclkp_4``. Spacing alone does not do it, since a rule of double
  spacing on the clock nets still left 41 ps (record Clock tree).

Setup is timed at ss_100C_1v60 and hold at ss_100C_1v60 and ff_n40C_1v95,
with 5% derates on cells and nets, early and late, and 10% on the SRAMs,
whose Liberty is typical only, so every figure through a macro is an
estimate. Every port is driven by ``sky130_fd_sc_hd__buf_2`` and loaded with
20 fF. The port budgets count from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
     - Left inside the block at ``clk``
   * - Channel input
     - 3.5 ns
     - 
     - 5.16 ns into the port registers
   * - Steering output
     - 3.5 ns (``st_ready``)
     - 3.5 ns
     - 5.16 ns from a register to the pin
   * - Request and status
     - 4.0 ns
     - 4.0 ns
     - 4.66 ns
   * - APB (``pclk``)
     - 11 ns
     - 11 ns
     - 13.73 ns
   * - Every port in scan shift
     - 10 ns
     - 10 ns
     - 29.73 ns

Every input of the channel, request and steering interfaces goes straight
into a register, and every output comes straight from one, so that each
budget holds a pin-to-register wire and no logic. There are two exceptions.
``st_ready`` passes the skid buffer's load logic, its fan-out and the beat
registers' data select, and takes the steering output's budget for that
path. ``st_data[69:60]`` are constant and come from tie cells, so they carry
no edge and no budget. The only paths between the
clocks are those of the APB bridge. They are synchronized or held stable by
the handshake, and are bounded by a maximum delay of one ``clk`` period
instead of being timed against either clock.

Floorplan
---------

The floorplan is computed by script from the macro plan and the synthesized
cell area. The west edge, which abuts the PHY, is the long one.

* The twelve store macros stand in two columns of six on the east side,
  ordered by the 32-bit slice that they hold, so that each write channel
  carries one slice of the calibrated row to the four macros that take it.
  Macros are flipped in pairs so that the read edges (``dout1``) of two macros
  face each other across a read channel of 60 um, and their write edges face
  each other across write channels of 40 um. A read channel has placement rows
  only along its middle 20 um, which hold the capture registers, so that the
  rest is left to the read data of its four macros on their way west. The columns are mirrored so that the busier port 0 side (ten pins,
  ``clk0`` among them) of both faces the 20 um channel between them, where one
  clock route serves both columns, and a 20 um channel runs along the east
  edge for the port 1 side pins. The channels have no placement rows, except
  where the middle channel meets the two write channels and the outer
  channels. The write address pins of each macro lie at the end of its side
  next to its write edge, so they stand in four groups along the middle
  channel, and a ``buf_12`` in each group's rows drives the group's pins of
  each address bit. The rest of those rows is blocked, so that neither the
  placer nor the repair fills them, and the repair leaves the feeds' own nets
  alone, since the nearest free rows lie across a macro (run R36: a repair
  buffer 465 um away put 1.19 ns on a feed's net). Without the feeds each
  address bit ran about 930 um along the channel to five macros and broke the
  slew limit (run R20). A ``buf_4`` was too weak for a group's 0.14 pF (run
  R39: 0.81 ns).
* Each write channel has a band of rows along its middle, under the west
  column, which holds one ``buf_8`` for each write data bit. A bit reaches
  four macros whose pins stand on both sides of the channel and 250 to 600 um
  apart across the middle channel, 0.6 to 1.0 mm from the west strip. Driven
  from the strip, such a net carried about 0.22 pF of wire, and its far pins
  broke the 0.5 ns slew limit behind a ``clkbuf_16`` (``net37746`` of run R31,
  0.55 and 0.57 ns in sign-off). The buffer stands beside the bit's west
  column pins and drives all four, so the strip's driver sees one pin. The
  rest of the band is blocked like the feed rows. The buffers are put in on
  the routed design, because placed ahead of the global route they set off a
  runaway of its repair (run R34). The third slice's macros
  face the south and north channels, 2.8 mm apart, and keep the repair's
  buffering.
* Each constant output (``st_data[69:60]``, the imaginary part of the real
  last element) is driven by a tie cell beside its pin. A tie cell has no
  timing arc, so the pin carries no edge, where a buffer from synthesis drove
  it at up to 0.66 ns.
* The calibration macro stands upright (R180) above the east column, with its
  read port facing south onto a 20 um band of rows above the column, and its
  APB port (72 pins) facing north onto a 40 um band of rows that holds the APB
  read registers beside the read pins. With the widths the other way round,
  the APB port's wires went round the macro and broke the slew limit (run
  R14). The macro gives read data after the falling
  edge, so these registers must be within a short wire of it. The die is as
  tall as the column and this macro need. Turned and standing in the west
  strip, the macro cut the strip in two, and above the west column it cut the
  north band off from the strip and lay under the north pins (layout runs R1
  to R7 of the Floorplan for routing record).
* Ingest lies beside the channel-input pins, the Gram unit on the west side
  of the macro field at mid height, the output stage and the steering
  register bank in the south third of the west strip. Request, APB and
  registers lie near the north pins, and the lanes fill the rest of the west
  strip and the north band.
* A corridor along the west edge from the south third to the north third is
  kept at low placement density, seeded with spare cells, and covered by a
  routing blockage on met2 and met4. The 83 steering nets with 30% spare need
  108 vertical tracks. Met2 gives 1.63 usable tracks per um and met4 1.00, so
  the corridor is 41 um wide, rounded up to 44.16 um of sites. The I/O ECO
  removes the blockage and routes the moved nets through it.

Signals route on met1 to met4. The power grid has met1 rails, met4 straps and
met5 straps, 1.6 um wide at a pitch of 27.2 um. The met5 straps are the
block's supply pins and cross the vertical met4 ring of every macro.

Pins
~~~~

The west-edge pins follow the PHY's boundary port list, kept once in the
flow as a file that the pin script reads: the channel input in the middle
third, the steering output in the south third, and the north third empty in
the base revision. Request, status, APB, clocks, resets and scan pins are on
the north edge. The east and south edges carry no pins.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - 13 macros of 683.1 x 416.54 um
     - 3.70 mm2
   * - Standard cells after synthesis (layout run R14, 115,741 cells)
     - 1.041 mm2, and 1.154 mm2 with their scan twins
   * - Standard cells as placed, with scan, port buffers, spare cells and repair, taps left out (R14)
     - 1.358 mm2 in 151,234 cells
   * - Placeable area (outline less macros, halos, channels and corridor, R14)
     - 2.506 mm2, and 2.465 mm2 less the taps
   * - Utilization of the cells as placed (R14), target 55%
     - 55.1%
   * - Utilization at the floorplan, synthesized cells with their scan twins (R14)
     - 46.8%
   * - Outline (layout run R13)
     - 2.083 x 3.335 mm, 6.946 mm2, 1.60:1, under the 7 mm2 limit

Utilization is the cells' share of the placeable area less the taps, and the
55% target applies to the cells as placed: the cell area after detailed
placement, with the port buffers, the spare cells and the placement repair,
taps left out. The placeable area is derived as the floorplan script derives
it. From the core (2,062.64 x 3,312.96 um, 6.833 mm2) it takes away the union
of the 13 macros, each grown by its 5 um halo, the routing channels (the 20 um
channels between the columns and along the east edge, the 30 um channels at
the south and north ends of the field, the two write channels, and each read
channel outside its middle 20 um band of rows) and the 44.16 um corridor along
the west edge. The feed rows in the middle channel count as channel. That
leaves 2.506 mm2. The taps take one 0.46 um site in every
28 um of row (1.64%), so 2.465 mm2 is left for the cells. The target is given
to a whole percent, and the floorplan check holds the placed share to it at
that precision.

The outline is set by the height of the store column with the calibration
macro above it. The column and the macro need 3.313 mm of core height, and the
1.6:1 aspect then gives the width. The floorplan script sizes the outline for
the synthesized cells with their scan twins, which take 46.8% of the
placeable area, and placement then brings the cells to 55.1%. The cells are 1.2 times
the plan's 0.9 mm2, because each rotation lane holds two CORDIC pipelines (the
G chain and the V updates) and the two streams' G and V with the load and
result buffers. Three lanes are kept, because a 114-tone station must take at
most 18,300 cycles (Station time), and two lanes would take about 26,100.

I/O ECO
-------

The I/O ECO is the revision for the chip floorplan in which the PHY drops its
boundary retiming flops and moves its transmit mapper. Both revisions are
delivered. The ECO has the base's RTL and these changes:

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO
   * - Channel input delay
     - 3.5 ns
     - 4.6 ns, which leaves 4.06 ns inside the block
   * - Steering output delay
     - 3.5 ns
     - 4.5 ns, which leaves 4.16 ns inside the block
   * - ``st_ready`` input delay
     - 3.5 ns
     - 4.5 ns
   * - Steering pins (``st_valid``, ``st_ready``, ``st_data[79:0]``,
       ``st_last``)
     - south third of the west edge
     - north third of the west edge, in the same order

The PHY also drops its retiming flop on ``st_ready``, so ``st_ready`` gets the
steering output's budget of 4.5 ns. This is the tighter reading of the change
and the one that the ECO is held to. Note that the path from ``st_ready`` is
one register deep but not short: in the netlist it reaches the output stage's
beat registers through about a dozen cells, most of them a fan-out tree.

The clock trees, clock gates, macros and power grid are those of the base. At
most 3% of the base's instances, fill left out, may be added, resized, moved
or removed, and a new flop must join an existing clock leaf and scan chain.
The ECO adds no flop. The moved nets are routed through the corridor on met2
and met4 once its blockage is removed, with repeaters in the corridor. The
Proustite-TXBF layout flow (I/O ECO) describes how the ECO is built and
checked.
