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
