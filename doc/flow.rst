Proustite-TXBF layout flow
==========================

The layout of ``txbf`` is built by make in stages. Each stage is a session of
the router that reads the database of the stage before it and writes its own
into a folder of the same name under ``build/txbf``. A stage runs again only
when the hash of its inputs, its script or a layout setting changes. Every
stage leaves its log and its run time in seconds (``seconds``) in its folder.
The tools that run each step are named in the tools README (Tools,
Versions).

From the clock tree to the hand-off
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Stage
     - Command
     - Writes
   * - Clock tree
     - ``make cts``
     - ``cts/cts.odb``, with the trees of ``clk`` and ``pclk``, setup and
       hold repaired at the slow and fast corners, and ``skew.rpt``,
       ``latency.rpt``, ``setup.rpt`` and ``hold.rpt``
   * - Global route
     - ``make global-route``
     - ``global_route/global_route.odb`` after timing and antenna repair on
       the routed guides, and ``congestion.rpt``
   * - Detailed route
     - ``make route``
     - ``detail_route/detail_route.odb`` on met1 to met4, and
       ``route_drc.rpt`` with the router's remaining violations
   * - Routed repair
     - ``make route-eco``
     - ``route_eco_shift/route_eco_shift.odb`` with hold repaired in scan
       shift, then ``route_eco/route_eco.odb`` with timing repaired on the
       extracted wires, each routed again where it changed
   * - Routed figures
     - ``make route-report``
     - ``route_report/figures.txt`` with the routed slack, router violations
       and unrouted nets, which ``make check-route`` holds to the routing
       targets
   * - Fill
     - ``make finish``
     - ``final/final.odb`` and ``final.def`` with every gap of the rows
       filled, ``final.v`` and ``routed.def`` written before the fill
   * - GDS
     - ``make gds``
     - ``final/final.gds`` and ``gds.log``
   * - Hand-off views
     - ``make views``
     - the files of ``views/`` listed below

To run one stage again without a change to its inputs, delete its stamp and
call its command, for example ``rm build/txbf/final/stamp`` and then
``make finish``. The GDS has its own stamp (``final/gds_stamp``) and each
corner of the views one in its folder (``views/ss_100C_1v60/stamp``). Every
command builds what its stage needs first, so ``make gds`` on a fresh checkout
runs synthesis and every layout stage before it. Give ``BUILD=build/NAME`` to
keep a trial apart from ``build/txbf``.

Fill
~~~~

The fill stage reads ``route_eco.odb`` and closes every gap in the rows with
the kit's fill cells (``sky130_fd_sc_hd__fill_8``, ``_4``, ``_2`` and ``_1``),
then joins their supply pins to the grid and checks the placement. It places
no decap cells, because a decap cell beside ``and2_0`` breaks rule npc.2 of
the kit's DRC deck. Fill cells hold no logic, so the netlist ``final.v``,
which the equivalence check and the netlist simulations read, is written
before they go in. It keeps the tap cells, which the equivalence check drops
and the cell models accept. ``routed.def`` is the routed layout without the
fill, for the floorplan check.

GDS
~~~

``flow/gds.py`` merges ``final.def`` with the kit's cell GDS and the SRAM
GDS in KLayout, with the layer map of the platform's technology file, which it
reads at run time. It names every LEF file by its full path, because the
technology file finds its LEF relative to the DEF, and a DEF outside the
platform folder would then lose its signal vias with warnings only. The merge
fails when a via of the DEF's nets is missing from the GDS, when a cut layer
from li1 to met4 holds no signal via, or when a cell has no layout. The log
gives the vias by cut layer and the number of placed instances.

Hand-off views
~~~~~~~~~~~~~~

Each corner is written in a router session of its own with only that
corner's Liberty loaded, because with several corners loaded the fast model
would get the slow corner's clock-to-output. The timing model is written from
a copy of the functional constraints without ``set_driving_cell``, which the
model would otherwise count into every arc. The session then reads the full
constraints again for the clock report. The models keep the 5% derates of the
constraints and the 10% derate of the SRAMs.

The extraction stops on a layout with opens or shorts. To look at the clock
trees and the timing of a layout that is still being routed, give
``EXTRACT_ARGS=-allow_connection_faults``, and note that views made so are no
hand-off.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File in ``build/txbf/views``
     - Contents
   * - ``txbf.odb``, ``txbf.def``
     - The routed and filled database, as ``final/final.odb`` and
       ``final/final.def``
   * - ``txbf.gds``
     - The layout, as ``final/final.gds``
   * - ``txbf.lef``
     - The abstract, with every used layer blocked over the die
   * - ``txbf_ss_100C_1v60.lib``, ``txbf_tt_025C_1v80.lib``,
       ``txbf_ff_n40C_1v95.lib``
     - Timing models of the functional mode, one for each corner
   * - ``txbf_ss_100C_1v60.spef``, ``txbf_tt_025C_1v80.spef``,
       ``txbf_ff_n40C_1v95.spef``
     - Parasitics extracted with the kit's maximum, nominal and minimum rules
   * - ``txbf.v``
     - The final netlist, as ``final/final.v``
   * - ``txbf_func.sdc``, ``txbf_shift.sdc``
     - The constraints of each mode as plain SDC, written after the clock
       tree (see Delivered constraints)
   * - ``ss_100C_1v60/`` and the other corner folders
     - The session's log, ``skew.rpt``, ``latency.rpt`` and
       ``arrivals.tsv`` with the clock arrival at every register
   * - ``func/``, ``shift/``
     - The log of the session that wrote the mode's constraints

Delivered constraints
~~~~~~~~~~~~~~~~~~~~~

The constraints under ``constraints/`` give the port budgets from the mean
clock arrival at the registers through a helper of the sign-off tool, which
they source from its installation. A timing session of the chip team has no
such file, so the views hold each mode's constraints written out again. A
router session reads the final database with the three corners and their
SPEF files, reads the mode's constraints with the clock tree marked as built,
and writes them with ``write_sdc``. Every port delay then names the clock pin
of the register that is nearest the mean arrival at all three corners
(``-reference_pin``), and the file holds plain SDC commands only. The writer
names the slow library on every ``set_driving_cell`` and repeats the SRAM
derates for each corner, so those library names and the repeats are left out.
On the layout of run R14, a plain session with the slow corner's SPEF and the
delivered ``txbf_func.sdc`` gave a worst setup slack of +0.074 ns and a worst
hold slack of +0.571 ns at ss_100C_1v60, against +0.073 ns and +0.571 ns in
the views session with ``constraints/txbf_func.sdc``.

``make check-views`` reads each delivered SDC in a plain timing session
(``sta`` with the kit's Liberty, the SRAM Liberty and ``txbf.v``, nothing
else) at the slow and at the fast corner, and writes its logs into
``check_views/``. It fails when a command of the file is no SDC constraint
command (``source`` or ``set``, for example), when the reading stops on an
error, on every warning that the reading gives, since the timer only warns of
a constraint whose object it cannot find and goes on without it, and when no
clock is defined. ``make check-views-faults`` shows it refusing the two cases
``tests/cases/sdc_source_missing.sdc``, which sources a missing file, and
``tests/cases/sdc_unknown_port.sdc``, which names a port that the block does
not have.

Revisions
~~~~~~~~~

The project delivers two revisions of the layout, the base in ``build/txbf``
and the I/O ECO in ``build/txbf_eco``, which holds the same ``final/`` files
and a patched copy of the constraints in ``build/txbf_eco/constraints``.
``make views`` takes the layout from ``BUILD`` and the constraints from
``CONSTRAINTS_DIR``, so either of these builds the ECO's views:

.. code-block:: text

   make views-eco
   make views BUILD=build/txbf_eco CONSTRAINTS_DIR=build/txbf_eco/constraints

``CONSTRAINTS_DIR`` is ``build/txbf_eco/constraints`` by default when
``BUILD`` is the ECO's folder, and ``constraints`` otherwise.
``make views-base`` and ``make views-eco`` also run ``make check-views`` on
their revision. The fill and GDS rules belong to the base, whose constraints
are those of ``constraints/``. With any other ``CONSTRAINTS_DIR`` the final
files are only read, and ``make eco`` builds them. ``make views-eco`` stops
with a message when one of them is missing.

Clock tree check
~~~~~~~~~~~~~~~~

``make clock-tree`` reads ``arrivals.tsv`` of the slow and the fast corner
and writes ``final/clock_tree.txt``. The latency of a register is its clock
arrival midway between the early and the late arrival, after extraction and
with the clocks propagated. The flip-flops of the rising edge of a clock are
its registers, while clock gates and the SRAM clock pins are left out, as
sign-off leaves them out of the mean arrival. The insertion delay is given as
the least, mean and largest latency, and the skew is the largest latency
less the least.

The check holds the skew of ``clk`` and ``pclk`` to a tenth of the ``clk``
period, 0.893 ns, the limit of the Proustite-TXBF specification (Clocks and
timing budgets). It fails when a skew is over the limit,
and when a report is missing, has a line that it cannot read or has no
register of a clock. ``make clock-tree-faults`` shows that a limit of 1 ps, a
cut line and an unknown clock each make it fail.

Sign-off
--------

``make signoff`` builds the design from its sources to the GDS and the
hand-off views and then runs every check:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Passes when
   * - ``signoff run signoff/txbf.toml``, output in ``build/txbf/signoff``
     - its last line is ``SIGNOFF PASS`` (``SIGNOFF OPEN`` fails here)
   * - ``make equiv-final`` on ``final/final.v``
     - the final netlist is proved equal to the RTL
   * - ``make scan-sim`` and ``make xcheck`` on ``final/final.v``
     - the shift through every chain and the four-state run pass
   * - ``make check-route``
     - the routed figures meet the routing targets, with the rows of
       ``signoff/pending`` allowed
   * - ``make check-final``
     - the floorplan and scan check passes on ``routed.def``, with the rows
       of ``signoff/pending`` allowed
   * - ``make clock-tree``
     - the skew of both clocks is within 0.893 ns at both corners
   * - ``make check-views``
     - both delivered SDC files read without an error or a warning at the
       slow and the fast corner

Every step runs even when one before it failed, except that the steps on the
layout are left out, and counted as failed, when the layout did not build.
The run ends with ``signoff: PASS`` or with ``signoff: FAIL`` and the steps
that failed. With another ``BUILD``, the sign-off configuration is copied to
``$(BUILD)/txbf.toml`` with its files pointed into that folder. A whole
sign-off run takes much of the machine's memory, so start one at a time.

Settings
--------

These settings of the last stages are in ``flow/finish.mk``, each of them
``export NAME ?= value`` so that the command line can override it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Value
   * - ``FILL_CELLS``
     - ``fill_8``, ``fill_4``, ``fill_2`` and ``fill_1``
   * - ``CELL_GDS``, ``SRAM_GDS``
     - the kit's GDS of the cells and of the SRAM macro
   * - ``LAYER_TECH``
     - the platform's KLayout technology file, for its layer map
   * - ``KLAYOUT_PYTHON``
     - a Python with the ``klayout`` module, by default ``$PYTHON_EXE``
   * - ``TYPICAL_LIB``
     - the kit's typical Liberty (tt, 25 C, 1.80 V)
   * - ``RCX_DIR``
     - the folder of the kit's extraction rules
   * - ``EXTRACT_ARGS``
     - empty, so that opens and shorts stop the extraction
   * - ``CLOCK_SKEW_LIMIT``
     - 0.893 ns
   * - ``CONSTRAINTS_DIR``
     - the constraints of the revision, by default ``constraints``, or
       ``build/txbf_eco/constraints`` for the ECO's folder
   * - ``BASE_BUILD``, ``ECO_BUILD``
     - the folders of the two revisions, ``build/txbf`` and
       ``build/txbf_eco``
   * - ``SIGNOFF_JOBS``
     - the parallel jobs of the sign-off run, by default ``THREADS``
