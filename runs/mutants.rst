Mutants
=======

``signoff run signoff/tranent_dpd.toml --only mutants,coverage`` on commit
``9bc46c0`` (run ``mutants-4``) passed both bars: 26 of 30 mutants drawn
over all modules were caught (bar 85%), and 15 of 20 in control logic (bar
70%). Coverage passed in the same run.

Earlier runs fell short of the first bar. ``mutants-1`` (commit
``1d1f42b``) and ``mutants-3`` (CI of commit ``172775e``, with ``scan_en``
held at 0 by ``[[inserted]]``) caught 25 of 30, and ``mutants-2`` (commit
``9efa671``) 24 of 30. The RTL changes of commit ``9bc46c0`` redrew the
mutants in the scale path, so the low product bit that survived before is
no longer drawn. No test was weakened or removed between the runs.

Survivors of ``mutants-4``
--------------------------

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
