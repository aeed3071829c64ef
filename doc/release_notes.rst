Release notes
=============

Version 1.0
-----------

Version 1.0 delivers both revisions of ``txbf``: the base, whose steering
bus stands in the south third of the west edge, and the I/O ECO revision,
which moves that bus to the north third and takes the PHY's later budgets.
It is built from commit ``640dd97``, and the commits after it up to the tag
``v1.0`` change only records and documents. It is made from the best routed
databases, and neither revision is signed off. What stays open is listed
below and in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - 
     - Base
     - I/O ECO
   * - Sources
     - commit ``640dd97``, which builds R31's routed DEF
     - commit ``640dd97``, which builds E16's final DEF
   * - Routed database
     - layout run R31, ``make signoff`` in a clean clone of ``25de153``
     - ECO run E16, ``make signoff-eco`` in a clean clone of ``6aa08fd``,
       on a base built there from the same inputs as R31
   * - Sign-off
     - ``SIGNOFF OPEN``: 28 checks pass, electrical open
     - ``SIGNOFF OPEN``: 27 checks pass (the lock check had nothing to
       compare in the clone), slack and electrical open
   * - Setup at ss_100C_1v60
     - +0.096 ns
     - -0.273 ns from ``st_ready`` (70 endpoints), open
   * - Hold at ff_n40C_1v95
     - +0.130 ns (functional), +0.092 ns (scan shift)
     - +0.130 ns (functional), +0.092 ns (scan shift)
   * - Slew over 0.5 ns at ss_100C_1v60
     - 121 pins, open
     - 103 pins, open
   * - Disturbed instances
     - 
     - 308 of 196,856 (0.156%)
   * - Clock trees against the base
     - 
     - every cell, place and sink unchanged; insertion of 20 sinks changed
       by up to 25.5 ps at ss_100C_1v60 against a 20 ps tolerance, open

Build each revision and its views with ``make views-base`` and ``make eco``
followed by ``make views-eco``. ``make signoff`` builds both and runs the
sign-off command and the project's own checks on each.

Open items
----------

* Slew. Store write data pins on nets of 1.0 to 1.3 mm miss the 0.5 ns limit
  by up to 0.13 ns at ss_100C_1v60 in both revisions, with a few longer nets
  (worst 0.957 ns). The drivers are strong, so the wire itself is slow.
* ECO timing. ``st_ready`` misses its 4.5 ns budget by 0.27 ns at
  ss_100C_1v60. Its load enable now reaches the beat registers through
  shallow trees, but those registers are clocked 0.63 ns ahead of the mean
  arrival from which the budget counts, and the tree is frozen for the ECO.
* ECO clock trees. Coupling from the ECO's rerouted nets moves the sinks of
  two clock gates of the output stage by up to 25.5 ps at ss_100C_1v60,
  above the comparison's 20 ps tolerance.
* Clock insertion. 6.2 to 6.7 ns at ss_100C_1v60, under the 7.0 ns budget
  but about three quarters of the period.

Not run
-------

``signoff run`` with ``--release`` was not run on either configuration.
The release bars are meant for revisions that pass, and they fail every open
item, which both revisions still have. The whole sign-off of the base was
not run again on ``640dd97``. Its layout inputs are those of R31 but for the
global route stage's guard, which only counts cells. The base built in E16's
clean clone gives R31's flow figures, and ``640dd97`` builds the same routed
DEF, and the same final DEF of the ECO as E16. The bench changed since
R31, and its sign-off checks (bench, coverage, mutants and the gate-level
runs) passed on it in E16 and in partial runs on R31's netlist.
The DRC deck's density rules were not run, and the static drop was computed
with ideal supplies on the met5 straps.
