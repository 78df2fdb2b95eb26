Clock trees, third structure
============================

Run ``cts-3`` built the trees of commit ``4398a5a`` on the placed database
of ``place-5`` and repaired setup and hold against them in the flow's clock
stage. Its global route used ``flow/tcl/route_layers.tcl``. The figures are
from ``scripts/clock_report.py`` at SS (mode func, placement parasitics),
from ``scripts/cross_ratio.py`` at both corners and from a TT session for
the clock-pin slew. Detailed routing was not run on this database.

Where the time went
-------------------

On ``cts-2`` the latest ``clk_core`` sink took 447 ps. The port's driving
cell and four trunk buffers took 117 ps, because each ``BUFx16f`` stage
costs about 22 ps and its 55 um of wire only about 6. The mux added 35 ps.
From the root to the flop it was 205 ps over the root buffer, one branch
repeater, the branch, the region, the gate and the leaf, and the latest path
ran out to a branch at (211, 35) and back to a region at (180, 52), near the
origin. The delay buffers then pulled every region up to that branch.
Stronger leaves and gates alone changed nothing. Removing a level, taking
the long wires off loaded nets and widening the wires did.

Structure
---------

- The trunk has two ``BUFx16f`` stages about 110 um apart, on a triple-width,
  double-spacing rule.
- Each clock gate (``ICGx5``) drives its flops itself and is cloned for
  every group of up to 20 flops within 20 um (117 gates, 823 clones).
- 75 ``BUFx16f`` regions of up to 16 loads within 50 um sit on eight
  ``BUFx24`` branches. The branches are clustered by Manhattan distance, and
  each branch more than 30 um from the root has its own head buffer beside
  the root driving one triple-width wire.
- Each SRAM clock pin has a ``BUFx16f`` leaf of its own.
- The ``clk_core`` tree has 333 buffers, against 1,253 on ``cts-2``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Target
     - ``cts-2``
     - ``cts-3``
   * - ``clk_core`` insertion (ps)
     - 350
     - 370 to 447
     - 292.9 to 343.6
   * - ``clk_smp`` insertion (ps)
     - 420
     - 417 to 437
     - 350.1 to 372.4
   * - ``clk_obs`` insertion (ps)
     - 420
     - 388 to 459
     - 335.2 to 376.6
   * - ``clk_core`` skew over the tree (ps)
     - 80
     - 76.9
     - 50.7
   * - Cross-ratio skew, slow and fast (ps)
     - 80
     - 45.3 and 35.1
     - 61.8 and 35.7
   * - Clock-pin slew at TT (ps)
     - 60
     - 33.8
     - 37.1
   * - Hold buffers after the repair
     - -
     - 2,844
     - 1,633

The lines of ``clock_report.py``::

   clock      sinks      min      max  limit    skew  limit
   clk_core   14456    121.6    343.6    350    50.7     80
   clk_smp      118    350.1    372.4    420    22.3     80
   clk_obs       67    335.2    376.6    420    41.5     80
   clk_core root branch: 7 registers at 121.6 to 121.7 ps, out of the skew figure
   clock_report: PASS, every domain within its insertion and skew limits

and of ``cross_ratio.py``::

   cross_ratio: PASS, 2264 pairs timed, every skew within 80 ps

The repair after the tree started from a setup WNS of -78.6 ps on 454
endpoints and a hold WNS of -93.5 ps on 1,013 endpoints, and ended at
+0.07 ps and +0.01 ps in 569 s. A single trunk stage would save about 6 ps
more but leaves 106 ps of slew at the mux input over one 214 um wire, so
two stages stay.

Global route
------------

With the clock nets held to M4 to M7, global routing had no overflow on
any layer (950,968 um of wire). The flow's incremental repair was skipped
in this run. Insertion read from the global route was a little below the
placement estimate:

.. list-table::
   :header-rows: 1

   * - Parasitics, SS (ps)
     - ``clk_core``
     - ``clk_smp``
     - ``clk_obs``
   * - Placement estimate
     - 298.0 to 348.5
     - 354.9 to 377.1
     - 340.4 to 381.9
   * - Global route
     - 290.2 to 339.4
     - 343.4 to 360.2
     - 328.8 to 372.7

Still open
----------

The ``clk_core`` margin is 6.4 ps at SS. The triple-width rule passed the
global router, but the detailed router has not been run on it, and only a
double-width rule is known to route clean on this kit. Whether every clock
net stayed on M4 to M7 was not checked net by net.
