Mutants
=======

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
--------------------------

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

Earlier runs
------------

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
