Proustite-TXBF integration notes
================================

Proustite-TXBF (top module ``txbf``) is the transmit-beamforming steering
generator of the access point. It is one flat block in sky130, with
sky130hd cells and 13 ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, on a die of
2,082.88 x 3,334.72 um. Its west edge, the long one, abuts the PHY. Signals
use met1 to met4, and met5 carries only the block's supply straps, which stand
for the chip grid. These notes give you what the chip needs to place, clock,
supply and test the block. The function and the ports' behaviour are in the
specification and the interface description (Proustite-TXBF specification,
Proustite-TXBF interface).

Revisions
---------

The block is delivered in two revisions from the same RTL. The base revision
is the layout that the flow builds. The I/O ECO revision is a change of that
routed layout for the chip's next floorplan, in which the PHY drops its
boundary retiming flops and moves its transmit mapper.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base
     - I/O ECO
   * - Steering output pins
     - south third of the west edge
     - north third of the west edge, same order
   * - Channel input delay
     - 3.5 ns
     - 4.6 ns
   * - Steering output delay
     - 3.5 ns
     - 4.5 ns
   * - Clock trees, clock gates, macros, power grid
     - as built
     - unchanged from the base
   * - Build folder
     - ``build/txbf``
     - ``build/txbf_eco``

Every other pin and budget below holds for both revisions unless its row
says otherwise. The figures are those of the base in layout run R67 (version 1.1).

Hand-off views
--------------

Each revision's ``views/`` folder holds what you integrate. The flow guide
(Proustite-TXBF layout flow, Hand-off views) describes how each file is made.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Use
   * - ``txbf.gds``
     - The layout for the chip's GDS
   * - ``txbf.lef``
     - The abstract for placement and routing, with every used layer
       blocked over the die
   * - ``txbf.odb``, ``txbf.def``
     - The routed and filled database
   * - ``txbf.v``
     - The final netlist, with the scan chains stitched. It holds the tap
       cells (``sky130_fd_sc_hd__tapvpwrvgnd_1``), which have no Liberty
       view, so a timing session reads them as empty boxes.
   * - ``txbf_ss_100C_1v60.lib``, ``txbf_tt_025C_1v80.lib``,
       ``txbf_ff_n40C_1v95.lib``
     - Timing models of the functional mode
   * - ``txbf_ss_100C_1v60.spef`` and the other two corners
     - Parasitics for flat timing with ``txbf.v``
   * - ``txbf_func.sdc``, ``txbf_shift.sdc``
     - The constraints of the functional and the scan shift mode, in plain
       SDC

The SDC files name no file outside themselves. Each port delay counts from
the clock pin of one register of the block, the one nearest the mean clock
arrival at all three corners (``-reference_pin``), so the budgets below hold
wherever the chip's clock tree puts the block's insertion delay. You can read
either file with the kit's cell and SRAM Liberty and ``txbf.v`` alone, and
``make check-views`` does exactly that at the slow and the fast corner.

Pins
----

The west-edge pins follow the PHY's boundary port list, which the flow keeps in
``flow/phy_boundary.txt``. Every west pin is a met3 shape of 0.8 x 0.3 um at
the die edge, and every north pin a met2 shape of 0.14 x 0.49 um. The east and
south edges carry no pins. Positions are from the routed layout of run R67.

.. list-table::
   :header-rows: 1
   :widths: 16 9 24 51

   * - Group
     - Pins
     - Edge and position
     - Order
   * - Channel input
     - 108
     - West, middle third, y = 2,176.34 down to 1,157.70 um at a 9.52 um
       pitch (both revisions)
     - North to south: ``ch_valid``, ``ch_slot[1:0]``, ``ch_ant[1:0]``,
       ``ch_tone[6:0]``, then the elements of ``ch_row`` from element 0 to
       3. Within element k the I and Q bits alternate from the top,
       ``ch_row[24k+23]``, ``ch_row[24k+11]``, ``ch_row[24k+22]`` and so on
       down to ``ch_row[24k]``.
   * - Steering output, base
     - 83
     - West, south third, y = 1,090.38 down to 309.74 um at a 9.52 um pitch
     - North to south: ``st_valid``, ``st_ready``, ``st_last``, then the
       elements of ``st_data`` from element 0 to 3. Within element k the I
       and Q bits alternate from the top, ``st_data[20k+19]``,
       ``st_data[20k+9]`` and so on down to ``st_data[20k]``.
   * - Steering output, I/O ECO
     - 83
     - West, north third, within the span of y = 3,029.68 down to
       2,239.52 um that the floorplan keeps free for them
     - As in the base
   * - Request and status
     - 10
     - North, x = 59.11 to 146.05 um
     - West to east: ``req_valid``, ``req_ready``, ``req_slot[1:0]``,
       ``sts_valid``, ``sts_ready``, ``sts_slot[1:0]``, ``sts_code[1:0]``
   * - APB
     - 81
     - North, x = 155.71 to 928.51 um
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
   * - Clocks and resets
     - 4
     - North, x = 938.17 to 967.15 um
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
   * - Scan
     - 36
     - North, x = 976.81 to 1,314.91 um
     - ``scan_en``, ``scan_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
   * - Supplies
     - 244 shapes
     - met5 straps across the core (see Supplies)
     - ``VGND`` and ``VPWR`` in pairs

Every west pin but one stands on the 9.52 um pitch. ``ch_row[81]`` is one met3
track (0.68 um) north of its place on the pitch, at y = 1,329.74 um. The north
pins stand at a 9.66 um pitch and are the same in both revisions.
The exact coordinates of each revision are those of its ``txbf.lef``. Buses
run from the high bit to the low bit in each group. ``st_data[69:60]``, the Q
part of element 3, is always 0, because the output stage turns every column so
that element 3 is real.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. The
SDC applies them to the reference register named above. Every input is
driven by ``sky130_fd_sc_hd__buf_2`` and every output loaded with 20 fF in the
block's timing, and every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Interface
     - Ports
     - Base
     - I/O ECO
   * - Channel input
     - ``ch_*``, input delay
     - 3.5 ns
     - 4.6 ns
   * - Steering output
     - ``st_valid``, ``st_data``, ``st_last``, output delay
     - 3.5 ns
     - 4.5 ns
   * - Steering output
     - ``st_ready``, input delay
     - 3.5 ns
     - 4.5 ns
   * - Request and status
     - ``req_*``, ``sts_*``, input and output delay
     - 4.0 ns
     - 4.0 ns
   * - APB
     - ``apb_*`` against ``pclk``, input and output delay
     - 11.0 ns
     - 11.0 ns
   * - Every port in scan shift
     - against the 40 ns scan clocks, input and output delay
     - 10.0 ns
     - 10.0 ns

In the functional mode ``rst_n`` and ``presetn`` are asynchronous. Each is
released through a synchronizer of its own domain, and the wire from its pin
is bounded by one ``clk`` period (8.928 ns) without hold, as are the scan
ports, which move data only in scan shift. Hold ``scan_en`` and ``scan_mode``
low in functional use.

Clocks
------

``clk`` runs at 112 MHz (8.928 ns) and ``pclk`` at 40 MHz (25 ns),
asynchronous to each other. Both enter on the north edge, and each has its
own tree inside the block. The chip's tree must treat the block's clock pins
as sinks with the insertion delay below, so that the chip's registers on the
block's ports see the clock edge when the block's registers do. The table is
from the routed layout of run R67. Its ss and ff rows are the routed
clock-tree check (``build/txbf/final/clock_tree.txt``), which does not cover
tt, so the tt rows are read in the same way from that corner's view
(``build/txbf/views/tt_025C_1v80/arrivals.tsv``). The figures run from the pin
to the rising-edge flip-flops, with the SRAM clock pins and clock gates left
out, and each register's insertion is taken midway between its early and late
arrival, which carry the 5% derates. The clock trees are still being reworked,
so take the figures of a later layout from its own ``final/clock_tree.txt``,
which ``make clock-tree`` writes, and from its tt view.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 18 18 18

   * - Clock
     - Corner
     - Registers
     - Insertion, least to largest (ns)
     - Mean (ns)
     - Skew (ns)
   * - ``clk``
     - ss_100C_1v60
     - 17,871
     - 6.194 to 6.598
     - 6.408
     - 0.404
   * - ``pclk``
     - ss_100C_1v60
     - 87
     - 1.550 to 1.593
     - 1.561
     - 0.044
   * - ``clk``
     - tt_025C_1v80
     - 17,871
     - 3.409 to 3.625
     - 3.539
     - 0.216
   * - ``pclk``
     - tt_025C_1v80
     - 87
     - 0.840 to 0.886
     - 0.861
     - 0.046
   * - ``clk``
     - ff_n40C_1v95
     - 17,871
     - 2.245 to 2.382
     - 2.332
     - 0.137
   * - ``pclk``
     - ff_n40C_1v95
     - 87
     - 0.553 to 0.587
     - 0.570
     - 0.034

The sign-off run of R67, which extracts and times the layout itself, reads a
later mean arrival at the registers and checks the port registers against it.
Its means are 6.619, 3.674 and 2.417 ns on ``clk`` and 1.584, 0.880 and
0.583 ns on ``pclk`` at ss, tt and ff. The skew limit of the specification is
a tenth of the ``clk`` period (0.893 ns) at the slow and the fast corner.

Supplies
--------

The block's supply nets are ``VPWR`` and ``VGND``, and its pins are its met5
straps. The SRAMs' own supply pins (``vccd1`` and ``vssd1``) are joined to
them inside the block. The straps are horizontal, 1.6 um wide, at a 27.2 um
pitch, and run across the core from x = 10.12 to 2,072.76 um. Each pitch holds
one ``VGND`` and one ``VPWR`` strap, 3.4 um apart from centre to centre, with
``VGND`` below. There are 122 straps of each net, the lowest centred at
y = 24.48 um (``VGND``) and 27.88 um (``VPWR``), the highest at 3,315.68 um and
3,319.08 um. Below them lie met4 straps of 1.6 um at a 27.2 um pitch and the
met1 rails. Since met5 is the kit's top metal, the chip's met5 grid must land
on these straps at the same pitch and places.

The static IR drop limit of the specification is 3% on each rail, with 6 mW
for each active SRAM. The drop of the chip's grid up to the met5 straps and
the block's own drop from the straps to its cells add, so the 3% is shared
between the two levels. The block's sign-off holds its own part to the whole
3%. The sign-off run of R67 measured 0.059% (1.07 mV) at tt_025C_1v80, for
256.7 mW of the workload, about 143 mA at 1.80 V, so the chip's grid must keep its drop up to the straps
within the remaining 2.94% on each rail. The block's figure is an estimate,
because it rests on the SRAMs' power (see Estimates and what is not checked).
It was computed with ideal supplies on every one of the 122 straps
of each net, so a strap that the chip leaves unfed, or feeds from one end
only, gives a larger drop than that.

Scan and test mode
------------------

The block is full scan with mux-D flops in 17 chains: chains 0 to 15 on
``clk`` (1,116 or 1,117 flops each) and chain 16 on ``pclk`` (81 flops),
17,948 of the block's 17,958 flops in run R67. The other ten are the two
stages of each of the five synchronizers, which stay out of the chains. No
chain crosses a clock domain. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. The order of the base's flops is listed in
``build/txbf/scan_stitch/chains.txt`` (chain, position from ``scan_in``,
clock, instance, cell).

For test, hold ``scan_mode`` high. It opens every clock gate and bypasses both
reset synchronizers, so that the tester drives ``rst_n`` and ``presetn``
straight from the pins. ``scan_en`` high shifts the chains. Scan shift is
timed at 25 MHz (40 ns) on both clocks, with every port budgeted at 10 ns in
and out, and ``txbf_shift.sdc`` gives those constraints. No capture mode is
constrained, and the hand-off holds no test patterns.

Results
-------

These are the sign-off figures of run R67 on the base and of run E67 on the
I/O ECO, which starts from R67's database, both in one clean clone of
``5ef6ddb``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Base, R67
     - I/O ECO, E67
   * - Setup, functional, ss_100C_1v60
     - +0.163 ns
     - -0.365 ns, from ``st_ready``, open
   * - Hold, functional, ff_n40C_1v95
     - +0.118 ns
     - +0.119 ns
   * - Setup of the output ports, ss_100C_1v60
     - +2.373 ns (``sts_code[1]``, the worst output)
     - +1.140 ns (``st_valid``, the worst output)
   * - Scan shift timing, every corner
     - pass, hold +0.099 ns at ff_n40C_1v95
     - pass, hold +0.099 ns at ff_n40C_1v95
   * - Port registers from the mean arrival of ``clk``, ss_100C_1v60
     - at most 0.248 ns (limit 0.5 ns)
     - at most 0.249 ns
   * - Static IR drop
     - 0.059% (1.07 mV)
     - 0.059% (1.07 mV)
   * - DRC, LVS, antennas, routing
     - pass
     - pass
   * - Slew and capacitance
     - no miss at any corner
     - no miss at any corner
   * - Logic, clock trees and outline as in the base
     - not applicable
     - pass (``frozen``), 0.237% of the instances disturbed; the project's
       comparison finds the output stage's spare registers 46.3 ps later at
       ss_100C_1v60, over its 20 ps tolerance
   * - Delivered SDC of both modes in a plain session, ss and ff
     - every command applied (``make check-views``), with the tap cells
       read as empty boxes
     - every command applied (``make views-eco``)

The base is signed off (``SIGNOFF PASS``). The I/O ECO is not, and what is
still open is listed in the project's overview (Proustite-TXBF, Status).

Estimates and what is not checked
---------------------------------

The SRAMs have a typical Liberty only, which stands in at every corner with a
10% derate on the macros' own delays. Every timing figure of a path that
touches a macro, in sign-off and in the three timing models alike, rests on
it and is an estimate. So are the power and the IR drop, which take the
macros' power from that Liberty and 6 mW for each macro. In run R67 the worst
setup path, from ``u_ingest.coefficient[2][25]`` to
``u_ingest.elements[2].product_ii_high[12]``, touches no macro. The slew
check holds the macros' address and write-mask pins to the SDC's 0.5 ns,
because their Liberty allows only 0.04 ns, which no cell can drive.

The block does not check its density with the chip's fill, because the DRC
deck's density rules were not run, and it does not judge the current density
of its grid. The IR drop was computed with ideal supplies on every met5 strap,
not with the chip's bumps.

Rebuilding the views
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make views-base``
     - Builds the base from the sources to the GDS and its views in
       ``build/txbf/views``, and reads both SDC files in a plain session
   * - ``make eco``, then ``make views-eco``
     - Builds the I/O ECO's layout in ``build/txbf_eco`` from the routed
       base, then its views from that layout and its patched constraints
       in ``build/txbf_eco/constraints``
   * - ``make check-views``
     - Reads the delivered SDC files of ``BUILD`` again
   * - ``make signoff``
     - Builds the base and runs the sign-off command and the project's own
       checks
