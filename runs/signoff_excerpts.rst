Sign-off excerpts
=================

Short excerpts of the sign-off runs behind the README's figures. No whole run
of ``signoff`` has been made yet, because no routed layout exists.

RTL, bench and mutants
----------------------

``signoff run signoff/txbf.toml --only lock,design,bench,mutants -j 8`` at
``303ee6f``, 8 min 49 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 124 s
   PASS  mutants      2 of 2 items passed, 528 s
   figures: bench_station_cycles=17264
   SIGNOFF PARTIAL txbf (not signed off): 4 passed; not run: coverage, gatesim, ...

Five survivors are listed in that run; the README gives the reasoning for
each.

Early sign-off of the placed design
-----------------------------------

``make early`` on the placed DEF of layout run L4 (``93dad4c``, in the
project's own build); the clean-clone CI run of ``e25c68d`` gave the same
items (placement 111 s, the rest 187 s), with lock not applicable in the
clone:

.. code-block:: text

   note: an early run on build/txbf/report/placed.def, with ideal clocks and no parasitics
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 105 s
   PASS  exceptions   3 of 3 items passed, 171 s
   PASS  constrained  19 of 19 items passed, 172 s
   PASS  sdc          21 of 21 items passed, 173 s
   figures: timed_endpoints=87720 exceptions=14 excepted_endpoints=392 max_delays_ns=8.928

Equivalence of the placed netlist
---------------------------------

``make equiv-final FINAL_NETLIST=build/txbf/report/placed.v`` on layout run
L4 (the clean-clone CI run proved the same in 59 s):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, scan_mode=0;
   control_rule: off; boxes, compared at their pins alone: 13
   67 s, exit 0

Not run
-------

Hold, parasitics, clocks, electrical, routing, antennas, power grid and IR
drop, DRC, LVS, gate-level simulation and coverage need a routed layout and
were not run.
