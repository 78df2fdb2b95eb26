First full sign-off run
=======================

Run ``full-1`` was ``make signoff`` in a fresh clone of commit ``3bc9d30``
at 8 threads: the flow from synthesis to GDS, the hand-off views,
``signoff run signoff/tranent_dpd.toml`` and ``make own-checks``. It used
the tree of ``cts-2``. The flow ran clean to GDS in 2 h 30 min, and the
sign-off command took 25 minutes.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 6 min
     - 116,451 cells, 14,831 flops, 13 macros
   * - floorplan and placement
     - 39 min
     - core 287.9 x 180.4 um, start utilization 51.88%
   * - clock tree and repair
     - 17 min
     - setup +0.05 ps, 2,853 hold buffers
   * - global route and repair
     - 26 min
     - no overflow (M2 36.0%, M3 26.9%), setup +0.001 ns from -134.7 ps,
       429 hold buffers, no antenna violation
   * - detailed route
     - 56 min
     - 0 violations after 50 passes, 758,047 um of wire, 1,250,325 vias,
       40.1 GB peak
   * - fill, GDS and report
     - 6 min
     - 168,135 fill cells

Sign-off
--------

The command's verdict::

   SIGNOFF FAIL tranent_dpd (not signed off): 13 passed; failed: gatesim,
   equiv, rtl, structure, crossings, routing, power, ir, drc, lvs,
   parasitics, slack, clocks, electrical, record; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable because the clone has no locked limits beside
it; the locked limits are compared in the project's own checkout, where
they are equal. The failures had five causes.

.. list-table::
   :header-rows: 1

   * - Checks
     - Tool's line
     - Cause
     - Fix
   * - gatesim, equiv, rtl, structure, crossings, power, ir, parasitics
     - ``ERROR: Cannot add cell `\clk_core_branch_1185' because a signal
       with the same name was already created``
     - the clock tree script gave each buffer's output net the buffer's
       own name, which a netlist cannot hold, and 1,279 nets lost their
       parasitics by the same clash
     - nets named apart (``fbbb15a``)
   * - lvs, routing, drc
     - ``2670 shorts: ring_in_data[7] to the inside of FILLER_250_2``,
       ``rules/Short/M1: 5515``, ``rule/M1.W.1: 70``
     - the fill goes in after detailed routing and took decap cells, whose
       M1 lies under the M1 signal wires
     - fill without decaps (``8e7b92c``)
   * - slack (setup)
     - ``-0.59935 ns, scan_lockup_0_0/Q to u_ring_node.ring_out_frame/SI``
     - mode func timed the lockup latch's path from ``clk_core`` into
       ``clk_ring``, which ``scan_en`` at 0 never selects
     - the flow mode's false path through the lockups also in func
       (``5a46c57``)
   * - slack (hold), electrical
     - hold -26.4 ps at FF in shift (451 endpoints, most at SRAM data
       pins), slew 0.376 ns against 0.32 ns on 81 pins, 13 ports without a
       buffer
     - the repair after global routing had no margin against extraction,
       and the scan stitch joined the scan ports after port buffering
     - margins of 10 ps setup, 25 ps hold and 20% slew, and port buffers,
       at global routing (``7813291``)
   * - clocks
     - ``port_skew/func/SS/clk_core: 0.16944 ns (at most 0.050863),
       u_clocking.div_sync_q``
     - the ``div_sync`` port register was on the root branch
     - register on a leaf of the tree (``9e13eff``, CH-3 in the design
       review)
   * - record
     - ``runs/signoff.csv has no row for tranent_dpd``
     - first run
     - a run with ``--record``

Setup at SS outside the lockup path missed on 19 endpoints by 84 ps in
all, the worst by 15.4 ps (``u_solver.u_rsqrt.cube_rows[95]``). DRC ran on 114 of the 570 windows, and 49,401 markers in 16 rules
that stock blocks also break were not judged. The antenna check had no
rules to apply for this kit.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - failed: every chain broke at its first hold buffer (8 chains of 1 to
       162 flops); the trace now follows buffers inside a chain, and on the
       same database it finds 8 chains of 1,853 to 1,854 flops
   * - ``cross-ratio``
     - failed: 128 ``clk_obs`` to SRAM pairs over 80 ps at SS (92.5 ps),
       every pair timed
   * - ``clock-report``
     - failed: ``clk_core`` insertion 367.9 ps (1,872 sinks over 350 ps),
       ``clk_smp`` 361.9 ps, ``clk_obs`` 401.7 ps, skew over the tree
       78.6 ps
   * - ``reset-x``, ``scan-flush``, ``test-scan-flush``
     - failed: Icarus stopped on the same name clash as Yosys

The insertion figures are from the flow's own extraction of the routed
design. They are 80 ps below the placement estimate of ``cts-2`` (447 ps),
because the estimate used the platform's clock wire resistance.
