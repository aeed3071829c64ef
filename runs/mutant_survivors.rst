Mutant survivors
================

The sign-off mutant check of the frozen RTL (``signoff run signoff/txbf.toml
--only mutants``, on three cores) catches 28 of the 30 mutants drawn over all
modules and 19 of the 20 drawn in control logic, and leaves three survivors:

.. code-block:: text

   note: survivor 9 (all): rtl/txbf_clock_gate.sv:10: lanes[0].u_lane.u_gate.test_enable inverted at pin SCE of u_output.u_clock_gate.u_gate
   note: survivor 12 (all): rtl/txbf.sv:70: scan_en stuck at 0 in 'scan_en | scan_mode', in the logic of lanes[0].u_lane.u_gate.test_enable
   note: survivor 104 (control): rtl/txbf_request.sv:151: bit 0 of a constant inverted in 'CHECK: begin', in the logic of u_request.overwritten

Each was first looked at for a test that would catch it, and then given to
the equivalence checker as a mutated copy of the RTL (Tools, Mutant proofs).

Mutant 104
----------

The mutated constant is the state code of the check arm in the logic of the
overwritten flag alone, so the flag is cleared in the idle state and held in
the check state. Every request passes through both states before the read
state, which is the first that sets the flag, and only the wait state reads
it. No test can therefore tell the mutant apart. ``make mutant-proofs``
proves unit ``txbf_request`` with this change equivalent to the RTL from one
cycle of reset, in 14 s on three threads. The same unit with the flag set in
the check state, which every served request would report as OVERWRITTEN, is
found different in 3 s, so the proof tells a real change apart.

Mutants 9 and 12
----------------

Mutant 9 opens the output stage's clock gate whenever ``scan_en`` and
``scan_mode`` are low, and closes it to its functional enable while either
is high. Mutant 12 leaves every clock gate to its functional enable while
``scan_en`` is high and ``scan_mode`` low. Both change only whether a gate
is open while its enable is low. In those cycles the registers with their
own enables hold, and the pipelines without one (the CORDIC stages, the Gram
unit's rows and sums) take data that no valid bit marks. So, by reasoning, no
output changes, and no test at the ports can catch either mutant. The testbench's scan run
holds ``scan_mode`` high, where mutant 12 leaves the gates open and mutant 9
gives the output stage's gate its functional enable, and it passes either
way. The lane's unit bench also passes with its gate held open. These agree
with the reasoning but prove nothing.

The proofs tried on mutant 9 and on its parts are these, the first four by
the equivalence checker:

.. list-table::
   :header-rows: 1

   * - Proof
     - Budget
     - Result
   * - Unit ``txbf_output`` with SCE of its gate inverted (mutant 9)
     - 900 s, three threads
     - no answer: no relation between the registers found
   * - The same
     - 3,600 s, three threads
     - no answer: no relation between the registers found
   * - The CORDIC alone behind a gate opened by its input valid and a count
       of operations in flight, outputs held at 0 while not valid, SCE
       inverted
     - 900 s, three threads
     - no answer: no relation between the registers found
   * - A two-stage pipeline of the same form
     - 120 s
     - equivalent in under a second
   * - The CORDIC behind a gate as above, as a miter of the two RTL copies
       in SymbiYosys with ABC's ``pdr`` and the gate as a latch
     - 1,200 s
     - no answer: 21 frames reached

The checker proves the small pipeline, whose data stages are equal only
while their valid bits are set, but does not find that relation through the
ten stages of the CORDIC, and the open model checker that was tried in its
place found no inductive proof either. The proof of mutant 12 needs the same
relation in every lane, the Gram unit and the output stage, and was not run.
Both mutants therefore stay survivors, and they are not listed in
``tests/cases/mutant_proofs.toml``, whose proofs must end with a verdict.

Clock gate checks
-----------------

Both mutants change only whether a gated clock runs, so only a test that
watches the gated clocks can catch them. The sign-off testbench may not do
that. A probe of ``dut.u_output.u_clock_gate``, placed in it for a trial and
not kept, fails the sign-off design check, which CI runs:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 3 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/txbf_tb.sv:190 dut.u_output

The checks therefore stand in a bench of their own, ``txbf_gate_tb`` in
``tests/gates``. It runs the testbench unchanged as an instance and watches
the six clock gates of the three-lane design: the ingest multipliers, the
Gram unit, each lane and the output stage. At every rising edge of ``clk`` a
gated clock must pulse exactly when its gate's functional enable, or
``scan_en | scan_mode`` at the ports, was high before the edge
(Specification, Scan and clock gating). The clock must stop while its unit is
idle in use, and run on every edge while either test input is high. Every
gate must also close at least once in every run, and in the scan run be
opened at least once by the test enable alone, so that no gate passes a run
untested.

No bench run raised ``scan_en`` without ``scan_mode`` before. The scan run
now starts with 32 idle cycles of ``scan_en`` high and ``scan_mode`` low, and
goes on from the next reset as before. The testbench judges no port in those
cycles, because the chains of a netlist shift in them.

``make gate-sim`` runs all twelve runs of the bench with these checks in the
simulator, in about 20 s, and CI runs it after the sign-off groups (Tools,
Testbench in the simulator). You can read each gate's counts at the end of a
run's log:

.. code-block:: text

   gates: output gate, 30047 edges, closed on 26817, opened by the test enable on 0, 0 errors
   GATES PASS

To show that the checks fail, each mutant was applied to a copy of the RTL at
commit ``e77e6fc``. Mutant 9 is written as ``.test_enable (!test_enable)`` on
the output stage's gate, which inverts SCE of that gate alone, and mutant 12
as ``1'b0 | scan_mode`` in the top. ``make gate-sim`` gives:

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs passed
     - Failing checks
   * - As written
     - 12 of 12
     - none
   * - Mutant 9
     - 0 of 12
     - The output gate pulses with both enables low (26,817 edges of the
       workload run), and in the scan run stays closed on the 31,522 edges
       where only the test enable is high
   * - Mutant 12
     - 11 of 12
     - The scan run: all six gates stay closed on the 32 edges of ``scan_en``
       alone

.. code-block:: text

   ERROR: tests/gates/txbf_gate_monitor.sv:43: output gate: 1 gated clock pulses with enable 0 and test enable 0
   gates: output gate, 30047 edges, closed on 26817, opened by the test enable on 0, 26817 errors
   ERROR: tests/gates/txbf_gate_monitor.sv:43: ingest gate: 0 gated clock pulses with enable 0 and test enable 1
   gates: ingest gate, 34317 edges, closed on 13, opened by the test enable on 30704, 32 errors

The testbench itself passes every run with either mutant. The sign-off
mutant check runs only the bench that ``design.json`` names, so it still
lists both as survivors.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before
     - After
   * - 9
     - survives, no answer from the checker
     - caught by every run of ``make gate-sim``, still a survivor of the
       sign-off check
   * - 12
     - survives, not proved
     - caught by the scan run of ``make gate-sim``, still a survivor of the
       sign-off check
   * - 104
     - survives the mutant check, proved equivalent
     - unchanged

The run of ``signoff run signoff/txbf.toml --only bench,coverage,mutants -j
3`` at ``e77e6fc``, whose scan run holds the cycles of ``scan_en`` alone,
takes 16 minutes and gives the same survivors as the run at ``5bd5ad5``
below:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 388 s
   PASS  coverage     4 of 4 items passed, 389 s
   PASS  mutants      2 of 2 items passed, 967 s
           note: survivor 9 (all): rtl/txbf_clock_gate.sv:10: lanes[0].u_lane.u_gate.test_enable inverted at pin SCE of u_output.u_clock_gate.u_gate
           note: survivor 12 (all): rtl/txbf.sv:70: scan_en stuck at 0 in 'scan_en | scan_mode', in the logic of lanes[0].u_lane.u_gate.test_enable
           note: survivor 104 (control): rtl/txbf_request.sv:151: bit 0 of a constant inverted in 'CHECK: begin', in the logic of u_request.overwritten
   figures: bench_station_cycles=17264

Its mutants are again 28 of 30 and 19 of 20 caught, and its coverage is again
99.835% of lines and 99.795% of branches. The twelve runs take 15.3 s in
all.

The gate-level simulation was not run, since the netlists were not rebuilt,
so the cycles of ``scan_en`` alone have not yet been tried on a shifting
netlist. The clock gate bench runs in the simulator only, not in Verilator.
It names the three lanes' gates, so it must follow a change of the lane
count, and it does not watch the register-level gates that synthesis adds.

Earlier run
-----------

The run of ``signoff run signoff/txbf.toml --only
lock,design,bench,coverage,mutants -j 3`` at ``5bd5ad5``, whose bench holds
the stall run's sweep check, gives the same survivors and bars in 16 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 373 s
   PASS  coverage     4 of 4 items passed, 380 s
   PASS  mutants      2 of 2 items passed, 958 s
   figures: bench_station_cycles=17264

Its mutants are 28 of 30 and 19 of 20 caught, and its coverage is 99.835% of
lines (1,210 of 1,212) and 99.795% of branches (487 of 488), the line and
branch left being the saturation of y in the CORDIC. The CORDIC's unit bench
takes that branch in 172 of its 20,000 operations.
