Mutants
=======

``signoff run signoff/tranent_dpd.toml --only mutants`` on commit
``9efa671`` (run ``mutants-2``) caught 24 of 30 mutants drawn over all
modules, against a bar of 85%, and 15 of 20 in control logic, which passes
its bar of 70%. The tool's lines::

   FAIL  mutants      1 of 2 items passed, 345 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

An earlier run on commit ``1d1f42b`` (``mutants-1``) caught 25 of 30. The
CI run of commit ``172775e`` (the same RTL) with ``scan_en`` held at 0 by ``[[inserted]]``
(``mutants-3``) set mutant 5 aside and caught 25 of 30 (83%)::

   OPEN  mutants      1 of 2 items passed, 288 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
           equivalent, 1 set aside)

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Why no run fails
   * - 5
     - test enable of a solver clock gate stuck at 0
     - scan_en is 0 in every run. The configuration now holds it at 0 by
       ``[[inserted]]``, so the next run sets such mutants aside.
   * - 9
     - reset value of ``search_active`` in ``dpd_delay_search`` inverted
     - the lanes are lent to an idle search until the first search ends,
       and nothing uses them before that
   * - 20
     - reset value of ``valid_q`` in ``dpd_obs_capture`` inverted
     - a capture can start only after ``CONTROL.ENABLE`` is written, which
       the core reset clears, so the first observation sample after a
       reset is never captured
   * - 25, 30
     - the back-substitution readiness term ``gen_ready`` in ``dpd_solver``
     - the term lets a back-substitution step start in the cycle its
       operand arrives from the scale path; without it the step waits one
       cycle, which changes the cycle count and not the coefficients, and
       no run checks the exact count
   * - 29
     - bit 5 of the scale path's sum stuck at 1
     - no case makes bit 5 reach a result; the likely reason, not measured,
       is that the shifts after the sum are large in every case

The control survivors are ``fail0`` of the search (99), the reset value of
``known_q`` in ``dpd_coef_out`` (101), a broadcast copy term (102), and two
pending flags of the coefficient scaling (104, 107).

What follows
------------

Mutants 9 and 20 change only the state before the first use. For 25, 29 and
30 no better test was written in this run. A case with very small diagonal
entries (a reference just strong enough for a nonzero seventh-order term)
would bring shifts below 16 into the scale path and may catch 29. Until the
bar is met, the item stands in ``signoff/pending``.
