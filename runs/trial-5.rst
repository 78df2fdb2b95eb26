Synthesis to global route at 2947717
====================================

Run ``trial-5`` built a clean clone of commit ``2947717`` from synthesis to
global route at 4 threads (synthesis and floorplan at 2), beside the
sign-off of ``full-4``, to see the register-array synthesis of ``5f6989f``
on a placed netlist. It was stopped in the hold repair of global route at
the end of the working session, so it reached no routed database.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``trial-5``
     - ``full-4``
   * - synthesis
     - 115,373 cells, 14,831 flops
     - 116,438 cells, 14,831 flops
   * - placement repair, setup at the placement estimate
     - -13.3 ps (1 endpoint)
     - +0.5 ps
   * - clock tree repair
     - setup -0.011 ps; 3,107 hold buffers (1,610 endpoints)
     - setup +0.1 ps; 2,415 hold buffers (1,438 endpoints)
   * - global route
     - no overflow (M2 35.95%, M3 27.51%); setup repaired from 893
       endpoints to -10.2 ps (19 endpoints) against a 10 ps margin;
       hold repair of 714 endpoints stopped
     - no overflow; setup +10.0 ps

``signoff run --only rtl`` with a scratch copy of the configuration whose
``odb`` names the clock-tree database (scan flops, lockups and clock-gate
clones in) took 561 s at 2 jobs::

   OPEN  rtl          5 of 6 items passed, 561 s
           fail registers: 457 of 15006 registers' next states differ from the RTL: u_regressor.row_terms[0], ...

The 47 macro inputs of ``full-4`` now match, and 457 registers are left,
against 1,389 on ``full-4``. Of these, 256 are ``u_regressor.row_terms``
bits behind ``row_select`` flops that synthesis merged, and the netlist
has 59 registers without an RTL partner (3 lockups, clock-gate clones, and
55 flops of the root table that synthesis moved behind a register), while
54 RTL registers, mostly constant carry bits, were removed.

The setup at placement and global route came out 14 and 20 ps worse than
in ``full-4``. One run does not show whether the synthesis change or the
placement's own spread is the cause.

The rtl misses by class
-----------------------

Three more runs of ``signoff run --only rtl`` at 2 jobs on the same
clock-tree database, and one on a new synthesis, sorted the 457 registers
into three causes.

- The root and slope tables of ``dpd_rsqrt``. Synthesis merges the
  register in front of them into the tables' read port and maps it as 55
  registers behind the tables (``segment_base``, ``segment_slope``), so
  ``seed_sum`` and ``seed_carry`` (69 registers) have no partner. A
  synthesis with ``-nordff`` keeps the register in front, and its
  floorplan netlist left 391 registers, none of them in ``dpd_rsqrt``.
- Two register bits that always load 1: bit 18 of ``u_solver.norm_tag``
  (the kind bit that ``SCALE_NORM_A`` and ``SCALE_CHOLESKY`` share) and
  bit 0 of each lane's ``imag_carry`` (the carry-in of the negated shared
  product). Synthesis replaces them by the constant. What they feed
  (``sum_q`` of the three lanes and the scale operands, 136 registers)
  is unmatched. The other 50 RTL registers that synthesis removed leave
  nothing unmatched.
- The one-hot tap select ``u_regressor.row_select``, 16 flops of which
  synthesis merges four and maps the rest as flops with a synchronous
  reset. The 256 ``row_terms`` bits behind it differ.

Each cause is now a ``[[retimed]]`` entry of the configuration with its
reason, and the synthesis is unchanged. The configuration of ``bdc417f``
on the same database gave::

   PASS  rtl          7 of 7 items passed, 955 s
           note: not a full proof: 1 of 46268 compare points rest on 20000 random cycles (u_regressor.u_terms.square_q[1])
           note: always X in the RTL's random cycles, so not compared there: coef_chain[0], coef_chain[1], coef_chain[2], coef_chain[3], coef_chain[4] and 787 more

The registers behind the three entries rest on 64 random runs of 20,000
cycles, which found no difference. The second note says that 792 signals
are never compared in those runs, because the RTL leaves them unknown.
