Mutants
=======

``signoff run signoff/tranent_dpd.toml --only design,bench,mutants,coverage
-j 6`` on commit ``ed42714`` with the bench of ``762e5f4`` (run
``mutants-10``) caught 29 of 30 mutants over all modules (96.7%, bar 85%)
and 16 of 20 in control logic (80%, bar 70%), in 527 s. Its survivors 9,
99, 101, 102 and 105 are five of the six survivors of ``mutants-9``, the
last three under new numbers, and the sixth is no longer drawn. In the same
run the bench passed 17 of 17 items, with ``bench_chain_cycles`` 32,570 and
``bench_period_cycles`` 30,208, and coverage reached 98.5% of lines (1,983
of 2,014) and 96.6% of branches (762 of 789).

``signoff run signoff/tranent_dpd.toml --only mutants -j 4`` on the working
tree on top of ``06f3529`` (run ``mutants-9``) caught 29 of 30 mutants over
all modules (96.7%, bar 85%) and 15 of 20 in control logic (75%, bar 70%),
in 721 s. The same check before the bench changes below, with ``-j 3`` on
the working tree on top of ``39b4f46`` (run ``mutants-8``), caught 28 of 30
and 15 of 20 in 678 s, with the seven survivors of ``mutants-7``. The RTL,
the bench list in ``design.json`` and the sign-off configuration are the
same in both commits, so the draw is the same.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - All modules
     - Control logic
     - Survivors
   * - ``mutants-8``
     - working tree on top of ``39b4f46``, bench before the changes
     - 28 of 30 (93.3%)
     - 15 of 20 (75%)
     - 9, 20, 99, 101, 102, 103, 106
   * - ``mutants-9``
     - working tree on top of ``06f3529``, bench with the changes
     - 29 of 30 (96.7%)
     - 15 of 20 (75%)
     - 9, 99, 101, 102, 103, 106
   * - ``mutants-10``
     - ``ed42714`` with the bench of ``762e5f4``
     - 29 of 30 (96.7%)
     - 16 of 20 (80%)
     - 9, 99, 101, 102, 105
   * - sign-off of ``full-10``
     - ``a37636a``
     - 29 of 30 (96.7%)
     - 16 of 20 (80%)
     - 9, 99, 101, 102, 105

In all four runs the tool proved mutants 3 and 94 equivalent and set
aside mutant 5, a clock gate's test enable, by its rule for scan mode.

A fault in the abort status
---------------------------

This one-line fault in the status register of ``dpd_solver`` is not one of
the drawn mutants::

   old: end else if (phase == PHASE_COEF_WRITE && write_index == 4'd15) begin
   new: end else if (!(phase == PHASE_COEF_WRITE && write_index == 4'd15)) begin

The register then loads the status and residual of a sent update in every
cycle but the last coefficient write, and never takes its abort branch. A
sent chain still reports the right ``STATUS`` bits and ``RESIDUAL``, because
nothing that they are loaded from changes in that last cycle and the
sequencer takes them once, as the solve ends. A chain whose solve aborts
reports no ``PIVOT_FAIL``, and in place of 0 the residual left from the
last solve that summed one. Only such a chain shows the fault: a chain
whose delay search fails does not, because the sequencer reports that
failure without the solver.

Case ``pivot`` holds two chains whose solve aborts with ``PIVOT_FAIL``,
chain 32 at a diagonal and chain 33 at pivot 9 of the factor, and a regular
chain after them (Tranent-DPD reference model, Test cases).
``test=cond`` runs it after the ``cond`` case and a core reset, and checks
``STATUS``, ``RESIDUAL`` and the absent stream of each chain as for every
withheld chain. ``test=silent`` runs its two cases through the same task.
The bench of the working tree on top of ``c0b4b16``, built by
``scripts/bench_random.py``, passed ``test=cond`` and ``test=silent`` from
register seeds 1 to 3 (run ``bench-pivot``), ``test=cond`` in 6 to 7 s a
run. With the fault written into a copy of ``dpd_solver`` (run
``fault-1863``), all three ``test=cond`` runs failed with::

   BENCH FAIL cond: chain 32 was not withheld

With chain 32 also taken out of that copy's case, ``test=cond`` from the
start of zeros failed at chain 33 in the same way, so each of the two
chains shows the fault.

``signoff run signoff/tranent_dpd.toml --only
lock,design,bench,mutants,coverage -j 8`` on the same working tree (run
``mutants-11``) passed 17 of 17 bench items in 25.5 s of simulation and
caught 29 of 30 and 16 of 20 mutants, with the survivors of ``mutants-10``.
Coverage reached 99.2% of lines (1,997 of 2,014) and 97.8% of branches
(772 of 789), against 98.5% and 96.6% in ``mutants-10``.

``SATURATION`` is the solver's other abort, and the bench has no chain that
saturates an accumulator, because none can: no entry exceeds about 2^38.57
(Tranent-DPD reference model, Behaviour the plan leaves open). A fault that
acts only once an accumulator saturates therefore shows at no output.

Survivors of ``mutants-10``
---------------------------

The mends of ``ed42714`` rewrote the reset branch of ``known_q`` in
``dpd_coef_out`` as ``if (stream_reset)``, so survivor 101 of ``mutants-9``
is no longer drawn. Each control mutant drawn after it moved down one
number, and number 110 is a new one, the index compare of entry 8's buffer
gate in ``dpd_coef_out`` stuck at 1, which was caught. The check was
repeated with ``--only mutants -j 3`` on the RTL and bench of ``32011bc``,
which are those of ``mutants-9`` (run ``mutants-9r``, 844 s). It gave the
draw, verdicts and survivors of ``mutants-9``, and its ``mutants.csv``
agrees with that of ``mutants-10`` in the change text of every entry, line
numbers aside, once that one mutant is taken out.

.. list-table::
   :header-rows: 1

   * - ``mutants-10``
     - ``mutants-9``
     - Change in ``mutants.csv`` of ``mutants-10``
   * - 9
     - 9
     - ``rtl/dpd_delay_search.sv:309: bit 0 of a constant inverted in 'if
       (!walk_run) begin', in the logic of u_delay_search.code_q``
   * - 99
     - 99
     - ``rtl/dpd_delay_search.sv:517: u_delay_search.fail0 inverted``
   * - 101
     - 102
     - ``rtl/dpd_solver.sv:1668: 'control_3.copy && (control_3.buffer !=
       1'(b)) && (control_3.index == 4'(e))' stuck at 0, in the logic of
       u_solver.broadcast_copy_hit``
   * - 102
     - 103
     - ``rtl/dpd_solver.sv:1594: u_solver.coef_u_pending stuck at 0 in
       'coef_u_pending <= 1'b0;', in the logic of u_solver.coef_u_pending``
   * - 105
     - 106
     - ``rtl/dpd_solver.sv:1765: the case match for 'if (settle_ready)
       begin' stuck at 1, in the logic of u_solver.sigma_pending``

The solver's lines are one further down than in ``mutants-9`` because of
the comment added above the lane-ownership assertion. The broadcast term's text
does not name its entry, but in the mutated netlists of both runs it drives
the clock enable of ``u_solver.buffers[1].entries[14]``. Neither the delay
search nor the solver's logic changed in ``ed42714``, so the arguments of
the section on ``mutants-9`` below still hold for all five, and no check was
added.

Mutant 105
^^^^^^^^^^

``sigma_pending`` requests the one scale-path op of a solve that forms
``sigma_m`` from the normalized energy and the root of ``E[16][16]``. The
design sets it as the settle phase ends without a failure flag, and it is
served after every other scale-path op, in the first free issue slot of the
solve. ``sigma_m`` is read only as the factor of the 16 ``SCALE_COEF_V`` ops.

The mutant takes the ``PHASE_SETTLE`` branch of the phase case in every
phase, for ``sigma_pending`` alone. The flag is then set in the cycle after
any cycle in which ``settle_ready`` holds with no failure flag, which is
whenever the lanes, the root unit and the scale path are all empty. That is
most of the passes phase and all of the idle phase. There the mutant issues
a sigma op every seventh cycle. The flag is set, the op issues in the same
cycle, the next cycle is the spacing cycle, the result arrives five cycles
after the issue, and ``settle_ready`` holds again in the cycle after.

In the cycle before the flag is set, no sum is due within ``MAC_LATENCY``
cycles and nothing is in flight in the scale path. No lane result or pending
op can therefore be ready in the issue cycle or in the spacing cycle behind
it, and the extra op delays nothing.

The last extra op before a solve issues by the first cycle of the settle
phase at the latest, so its result has arrived by the sixth. ``settle_ready``
cannot hold before the seventh cycle, because the last pass's sums land in
its fifth and then need the root unit and the scale path. In the bench the
phase lasts 22 cycles in every chain, and the last extra result arrives in
its fifth.

The root of ``E[16][16]`` and the normalized energy are loaded only from a
pass result, before the solve. Every sigma op from the start of the solve to
its last coefficient op therefore writes the value that the design's own op
writes. The extra ops of the other phases write ``sigma_m`` while nothing
reads it, and the next solve's own op writes it again before its use. No
ring register shows ``sigma_m``, the scale path's activity or a cycle count
of the solver. The extra ops need the failure flags clear, as the design's
own does, so an aborted chain sees none once a flag is set.

Two runs outside the repository back this. A copy of the bench that prints
every change of every output port was built with the mutated netlist of
``mutants-10`` and run through all 12 runs from zeros and from all ones
(run ``trace-10``). With ``+signoff_mutant=105`` the trace was the same line
for line as that of the unmutated netlist, and so were those of mutants 9,
99, 101 and 102. A copy of the RTL with the mutation written into
``dpd_solver`` and probes on the solver was run with the unchanged bench
(run ``probe-105``). Over the 12 runs the mutant issued 128,484 extra sigma
ops in 26 solves, 90,559 of them in the passes phase and 35,759 in the idle
phase. The cycle of every phase change, coefficient write and
``solve_done``, and ``sigma_m`` at every ``SCALE_COEF_V`` issue, were the
same as on the unmutated RTL. None of the 1,794 sigma results of the solve
phase changed ``sigma_m``, and no op was ready in a spacing cycle behind an
extra issue. The probes of the workload run printed::

   PROBE_SUMMARY sigma_issues by phase idle 3714 passes 17226 settle 0 solve 345 coef_wait 5 coef_write 10 abort 0
   PROBE_SUMMARY spacing_blocked 0 settle_blocked 0 root16_outside_passes 0
   SETTLE cycles 22 last sigma result in cycle 4

Bench changes
-------------

Mutant 20 (the reset value of ``valid_q`` in ``dpd_obs_capture`` inverted)
is now caught by ``test=rephase``. The run holds the divided clocks with a
``div_sync`` pulse in every second cycle from inside a core reset until the
capture is armed, so that the observation domain has had no edge since the
reset ended. It then releases the clocks with a valid sample of the chain
at the first ``clk_obs`` edge, where the observation port is still in reset,
and presents the chain's capture from the second edge. The mutant starts
the half at the first edge and sends other coefficients::

   BENCH FAIL rephase: chain 5 coefficient 0 is 11160231, expected 11710207

``test=ring`` gained three checks of the ring. Two held writes to one
register are executed in frame order. A write and a read of one register,
held together while ``clk_core`` is stopped, return the written value. A
disagreeing ``div_sync`` pulse is moved over a ``STATUS`` clear in 16 steps,
and the read-back ``PHASE_ERROR`` must go from cleared to kept exactly once.
Each check was seen to fail on a faulty copy of the RTL built outside the
repository: a ring node that does not move its second held word forward
(``CHAIN_MASK_LO after two held writes reads 11110001``), a register file
that drops a ``CHAIN_MASK_HI`` write for 400 ns (``read held behind its
write returned d51b378e, written eae4fe5e``), a ``STATUS`` clear that lasts
1,000 cycles (``16 cleared, 0 kept``) and a register file that drops
``PHASE_ERROR`` events for 400 ns inside the sweep (``a pulse 69.3 ns after the clear's
command byte was kept, from one at 105.4 ns lost``). The cases that these
checks cover are in the interface specification's table of requests that
meet.

All 12 bench runs pass on the RTL from the tool's start state and from all
ones, in about 18 s for the 12. ``test=ring`` and ``test=rephase`` also pass
with seeds 2 to 9. ``signoff run signoff/tranent_dpd.toml --only
bench,coverage -j 4`` on the same tree passed 17 of 17 bench items, with
``bench_chain_cycles`` 32,570 and ``bench_period_cycles`` 30,208, and
covered 98.5% of lines (1,983 of 2,014) and 96.6% of branches (762 of 789).

Survivors of ``mutants-9``
--------------------------

No test can tell these six from the design, so no check was added for them.
The bench may not reach inside ``dut``, and assertions in ``rtl/`` are left
out of the mutant runs, so an assertion on an internal signal would not
count either. The reasoning below rests on the plan's schedule and is
backed by two runs outside the repository. A copy of the bench that prints
every change of every output port gave the same trace, line for line, for
each of the six and for the unmutated netlist in all 12 runs. Probes on
the RTL in all 12 runs gave the figures quoted in the table.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port, register or cycle count shows it
   * - 9
     - ``code_q`` of the search's Booth walk is 001, not 000, while
       ``walk_run`` is low
     - The idle code only forms terms whose ``term_first`` is set and
       whose ``term_valid`` is clear. ``power_valid`` stays low while
       ``power`` holds such a term, and the next term is either idle or the
       first digit of a lane, whose ``term_first`` clears the kept part. No
       peak, fraction or status is formed from it, whatever the data.
   * - 99 (control)
     - ``fail0`` inverted at every reader, so the stored bit toggles on every
       edge of the search's gated clock after it is written
     - ``fail0`` is written at the fraction of half 0 and read at the
       fraction of half 1, a fixed 6 x 129 = 774 cycles later (774 in every
       search of every run), with the gated clock running throughout. After
       an even number of toggles the read value is the written one. The
       next search writes it again before its use.
   * - 101 (control)
     - ``known_q`` in ``dpd_coef_out`` is 1 during ``smp_reset``
     - It differs only in the first ``clk_smp`` cycle after ``smp_reset``
       falls. ``coef_valid`` can rise there only if ``stream_request_q``
       and ``stream_served_q`` differ, and both are held at 0 by their
       resets. ``stream_request_q`` toggles only when a complete set is
       copied, which needs a capture after the reset and so ``clk_smp``
       edges, also when ``div_sync`` pulses hold the divided clocks.
   * - 102 (control)
     - ``broadcast_copy_hit`` of entry 14 of buffer 1 stuck at 0
     - A copy into buffer 1 comes from an even column ``j`` and writes index
       ``j - 1`` at most, so entry 14 of buffer 1 would need column 16.
       Columns end at 15, and copies into buffer 1 reach index 13 at most in
       every run. The term is 0 in the design as well.
   * - 103 (control)
     - ``coef_u_pending`` holds for one cycle, then clears whether or not the
       op was issued
     - The coefficient op is issued in the cycle after the flag is set in
       the design too, because the back-substitution and scaling schedule
       does not depend on the data. Over all runs the flag was high for 16
       single cycles a chain and never waited. If it waited once, the mutant
       would lose a coefficient and the chain would hang.
   * - 106 (control)
     - ``sigma_pending`` is set whenever ``settle_ready`` holds without a
       failure flag, in any phase, not only when the settle phase ends
     - The extra sigma ops issue only in the cycle after one with nothing in
       flight, so with ``MAC_LATENCY`` of 4 no other op can become ready
       in the spacing cycle behind them. Their results write only
       ``sigma_m``. The last sigma op of a chain before its coefficient
       ops is the design's own, issued as the solve starts, and later extra
       ops compute the same value, because the root of ``E[16][16]`` does
       not change during the solve. In the settle phase ``settle_ready``
       ends the phase in the same cycle, so no extra op can delay it.

Earlier runs
------------

``signoff run signoff/tranent_dpd.toml --only mutants -j 3`` on commit
``f2d1330`` with the testbench's exact cycle-budget check (run
``mutants-7``) caught 28 of 30 mutants over all modules (93.3%, bar 85%)
and 15 of 20 in control logic (75%, bar 70%), in 789 s. The same check
before the change (run ``mutants-6``) gave 26 of 30 and 15 of 20 in 875 s.

The workload run now compares ``FIGURE chain_cycles`` and ``FIGURE
period_cycles`` exactly with the measured figures of the plan's cycle budget
(32,570 and 30,208 cycles), because the solver's schedule does not depend
on the data. This catches mutants 26 and 30, which make a back-substitution
step wait one cycle for its operand (32,574 cycles). If an RTL change moves
the schedule, the plan's table and the two figures in the testbench change
together. The bench passed all 12 runs with the check in place.

Survivors of ``mutants-7``
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each of these was run through all 12 bench runs, and its output was the same
line for line as that of the unmutated design, including the cycle at which
each coefficient set was accepted. Those cycles are counted on ``clk_smp``,
so a shift of one ``clk_core`` cycle could hide there. No behaviour that the
interface specification lets the ports show was found for them, so no test
was added.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the ports do not show it
   * - 9
     - constant in the idle branch of the search's Booth digit register
       ``code_q``
     - the term built from the idle code enters ``power`` one cycle before
       the walk's first digit, and ``term_first`` discards it there
   * - 20
     - reset value of ``valid_q`` in ``dpd_obs_capture`` inverted
     - a capture needs ``CONTROL.ENABLE``, which the reset clears, and
       ``valid_q`` follows the port one ``clk_obs`` edge after
       ``obs_reset`` falls
   * - 99 (control)
     - ``fail0`` of the search inverted
     - the stored bit toggles every search cycle, and the fixed schedule
       between its write (end of half 0) and its use (end of half 1) has
       the right parity; a chain that fails in half 0 alone is still
       withheld
   * - 101 (control)
     - reset value of ``known_q`` in ``dpd_coef_out`` stuck at 1
     - it differs only in the first ``clk_smp`` cycle after the reset,
       when the same reset has cleared the stream request
   * - 102 (control)
     - a broadcast copy term
     - it disables entry 14 of buffer 1, whose copy needs an even column
       of at least 15, and columns end at 15
   * - 103 (control)
     - ``coef_u_pending`` held for one cycle only
     - the solver's fixed schedule always serves the flag in that cycle
   * - 106 (control)
     - the settle-phase match in ``sigma_pending``
     - the extra sigma operations write the same ``sigma_m`` while the
       scale path is idle

``mutants-1`` to ``mutants-5``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/tranent_dpd.toml --only mutants`` on commit
``22f5c9c`` (run ``mutants-5``, after the half-rate regressor, the new
search squarer and the new root) passed both bars: 26 of 30 mutants drawn
over all modules were caught (86.7%, bar 85%), and 15 of 20 in control
logic (75%, bar 70%). One mutant of each draw was proved equivalent, and
the tool set aside and redrew five that change only a RAM's idle pins,
unused reads or scan mode. Coverage was not rerun on this commit.

The same check on commit ``9bc46c0`` (run ``mutants-4``) gave the same
counts, with coverage passing in that run.

Earlier runs fell short of the first bar. ``mutants-1`` (commit
``1d1f42b``) and ``mutants-3`` (CI of commit ``172775e``, with ``scan_en``
held at 0 by ``[[inserted]]``) caught 25 of 30, and ``mutants-2`` (commit
``9efa671``) 24 of 30. The RTL changes of commit ``9bc46c0`` redrew the
mutants in the scale path, so the low product bit that survived before is
no longer drawn. No test was weakened or removed between the runs.

Survivors of ``mutants-5``
^^^^^^^^^^^^^^^^^^^^^^^^^^

Survivors 20, 26 and 30 are the mutants 20, 25 and 31 of ``mutants-4``
below, redrawn at the same places. The new ones are 9, a constant in the
idle branch of the search's Booth digit register (``code_q`` while
``walk_run`` is low), and in control logic 99 (``fail0`` of the search),
101 (the reset value of ``known_q`` in ``dpd_coef_out``), 102 (a broadcast
copy term), 103 (``coef_u_pending``) and 106 (the ``settle_ready`` term of
``sigma_pending``). They were not analysed further in this run, and no
better test for them has been written yet.

Survivors of ``mutants-4``
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Why no run fails
   * - 9
     - reset value of ``search_active`` in ``dpd_delay_search`` inverted
     - the lanes are lent to an idle search until the first search ends,
       and nothing uses them before that
   * - 20
     - reset value of ``valid_q`` in ``dpd_obs_capture`` inverted
     - a capture can start only after ``CONTROL.ENABLE`` is written, which
       the core reset clears, so the first observation sample after a
       reset is never captured
   * - 25, 31
     - the back-substitution readiness term ``gen_ready`` in ``dpd_solver``
     - the term lets a back-substitution step start in the cycle its
       operand arrives from the scale path; without it the step waits one
       cycle, which changes the cycle count and not the coefficients, and
       no run checks the exact count
   * - 99, 101, 102, 104, 107 (control)
     - ``fail0`` of the search, the reset value of ``known_q`` in
       ``dpd_coef_out``, a broadcast copy term, and two pending flags of the
       coefficient scaling
     - not analysed in this run

Mutant 5, a clock gate's test enable stuck at 0, was set aside by the tool
because ``scan_en`` is held at 0 by ``[[inserted]]``.
