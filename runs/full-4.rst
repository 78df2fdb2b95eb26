Fourth full run
===============

Run ``full-4`` rebuilt the design with ``make signoff`` from a clean clone
of commit ``5579a5c`` on a new build machine, at 8 threads. The make call
went through detailed routing. Its ECO stage then failed three times, on
faults of the ECO script and on memory (see below), and was started again
by hand on the same routed database after each fix. The stages up to
detailed routing read no file that those fixes changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 5 min
     - the netlist of ``full-3``
   * - floorplan
     - 1 min
     - outline of RTL freeze, scan swap
   * - placement and repair
     - 35 min
     - 8 chains of 1,853 to 1,854 flops; setup repaired from 589 endpoints
       to +0.5 ps at the placement estimate
   * - clock tree and repair
     - 14 min
     - setup repaired from 491 endpoints to +0.1 ps, 2,415 hold buffers
       (1,438 endpoints)
   * - global route and repair
     - 41 min
     - 14 port buffers, no overflow (M2 36.3%, M3 27.1%), 98 slew and 1
       capacitance violations repaired, setup repaired from 717 endpoints
       to +10.0 ps against a 10 ps margin, 424 hold buffers (475 endpoints)
   * - detailed route
     - 1 h 36 min
     - 0 violations after 8 passes (34,065, 3,922, 2,665, 57, 8, 5, 5, 0),
       peak memory 42.0 GB

ECO stage
---------

The first start read the constraints before the clock tree was marked as
built, so the port budgets counted from the ideal clock edge. Its slow
round saw hold misses that sign-off does not see, at every port register::

   u_clocking.div_sync_q$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  339.6  136.0 -203.6 (VIOLATED)
   u_obs_capture.data_q[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  351.2  241.4 -109.8 (VIOLATED)
   u_solver.lanes[0].u_lane.real_sum[22]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  349.7  78.3 -271.3 (VIOLATED)

and added 201 hold buffers on those paths. The stage was stopped and now
reads the constraints after extraction with ``::clock_tree_built`` set, as
the clock-tree stage does (``ce65cb0``). The same round then read::

   before   setup WNS    -10.0 ps TNS      -44.8 ps, hold WNS      6.7 ps TNS        0.0 ps

and changed 20 cells (2 upsized, 18 to a faster threshold voltage).

The second start was stopped by the kernel in the round's detailed routing,
at 49 GB, because the router (about 41 GB at 8 threads) ran in the same
session as the parasitics and timing data. The round was then split so that
its routing ran in a session of its own from the saved database
(``723a2b9``; its first try also showed that the round's label was
overwritten by a loop variable, fixed in ``0f2986f``). That router passed
10% and 20% of the die with no violation and then reported::

   Completing 30% with 1410342 violations.

at 43.8 GB. The split was undone, and the router ran in the repair session
again at 4 threads (``f01bf66``), on the same 20 changed cells and 57 nets.
It passed 10% and 20% of the die with no violation too, and then reported
exactly the same count::

   Completing 30% with 1410342 violations.
   elapsed time = 00:15:43, memory = 46752.05 (MB).

It was stopped there, close to the machine's memory. The count is a
property of the routed database or of the router's incremental mode on it,
not of the split, and its cause is not found yet. The router's report of
the violations was not written before the stop.

Sign-off of the routed database without ECO
-------------------------------------------

While the ECO stage ran, the routed database as detailed routing left it
went through the final stage and ``signoff run --record`` at 12 threads in
a copy of the checkout at ``c028bcb``, whose sign-off configuration is that
of ``5579a5c``. The lock check is not applicable there, because the copy
has no lock folder beside it.

The command gave ``SIGNOFF FAIL`` in 47 minutes::

   SIGNOFF FAIL tranent_dpd (not signed off): 19 passed; failed: crossings, routing, ir, parasitics, clocks, electrical, record; open: rtl, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each of the seven failed checks passed every item of its own and failed
only on its stale ``full-3`` row in ``signoff/pending`` ("nothing fails
under the pending row"). The renamed ring reset entry now passes
``crossings``, and ``ir`` measured the grid for the first time.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``size``, ``structure``, ``design``, ``bench``, ``placement``,
       ``coverage``, ``equiv``, ``grid``, ``lvs``, ``corners``,
       ``power``, ``macros``, ``gatesim``, ``drc``, ``mutants``,
       ``exceptions``, ``constrained``, ``sdc``, ``goals``
     - pass
   * - ``crossings``, ``routing``, ``ir``, ``parasitics``, ``clocks``,
       ``electrical``, ``record``
     - every item passes; stale pending row
   * - ``ir``
     - 1.55% (9.8 mV) worst static drop at 110.3 mW, fed over the M7
       straps
   * - ``routing``
     - 0 router violations, 756,969 um of signal wire
   * - ``slack``
     - setup -10.0 ps at SS in ``func`` (9 endpoints, into
       ``u_solver.back_target_q``); hold -5.1 ps at FF in ``func`` (120),
       -47.6 ps at FF in ``shift`` (486, first at
       ``u_ref_ram_0.u_macro/wd_in[10]``), -29.2 ps at TT and -4.0 ps at SS
       in ``shift``; output hold -12.3 ps at FF in ``shift`` (9 of 60)
   * - ``rtl``
     - 1,083 registers unmatched, 306 differing, 26 undecided and 47 macro
       inputs unmatched; the first are the unpacked arrays
       ``u_delay_search.c_i`` and ``c_q``, ``u_solver.spare`` and
       ``u_solver.result``, and the netlist has bits such as
       ``u_delay_search.c_i[0][24]`` that the 24-bit RTL array lacks

``equiv`` proves the final netlist equal to the synthesized one, and
``gatesim`` passes the bench on the final netlist, so the ``rtl`` miss lies
between the RTL and the names that synthesis gives those arrays. The
synthesized netlist names the three 24-bit words of ``u_delay_search.c_i``
as ``c_i[0][0]`` to ``c_i[0][47]`` and ``c_i[1][0]`` to ``c_i[1][23]``, so
the register names do not follow the RTL's words, while the sign-off
command reads the RTL with its own ``read_slang`` and ``memory_map``. The
fix, keeping the registers' names through synthesis, was not tried in this
run.

The ECO stage's own extraction agreed with sign-off's on setup (-10.0 ps
in both) and read hold at SS as +6.7 ps in the flow mode, against +6.7 ps
at SS in ``func`` from sign-off.

Own checks on the same database
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clock_report``
     - pass: ``clk_core`` 114.1 to 348.7 ps, skew 49.9 ps; ``clk_smp``
       340.0 to 358.8 ps, skew 18.8 ps; ``clk_obs`` 328.7 to 373.6 ps,
       skew 44.9 ps
   * - ``cross_ratio``
     - pass: 2,260 pairs timed, worst endpoint skew 47.2 ps at SS and
       19.0 ps at FF; the two lockup paths into scan inputs that
       ``scan_en`` holds in ``func`` are left out by name
   * - ``reset_x``
     - pass
   * - ``scan_flush``
     - pass, 8 chains; the three damaged copies fail on their own chains
   * - ``cell_counts``
     - 2.7% SLVT, 94.4% LVT, 2.9% RVT
   * - ``check_floorplan``
     - fail: the tree net ``clk_core_region_224_out`` has a 2.4 um piece on
       M1 to M3; the 203 tree nets carry 7,614 um on M4 to M7

Cross-ratio summary, from ``cross_ratio``::

   corner launch    capture    pairs  setup WNS   hold WNS  worst skew  over
   fast   clk_core  clk_obs        1      621.2      169.7         2.6     0
   fast   clk_core  clk_smp      531      604.0      105.4       -18.7     0
   fast   clk_obs   clk_core     170      693.7       22.1        16.9     0
   fast   clk_smp   clk_core     428      645.3       12.1        19.0     0
   slow   clk_core  clk_obs        1      461.6      267.8       -17.7     0
   slow   clk_core  clk_smp      531      253.0      215.7       -41.1     0
   slow   clk_obs   clk_core     170      387.0      124.0        47.2     0
   slow   clk_smp   clk_core     428      314.3       98.8        41.4     0

``full-3``'s "chains 1, 3 and 5 do not flush" were the three damaged
copies of ``test-scan-flush`` (cut, swap and short), read as failures of
the good netlist. The good netlist of ``full-4`` flushed at placement,
after the clock tree, after global routing and on the final netlist, and
the damaged copies now say that their failure is intended. ``full-3``'s
four untimed cross-ratio pairs were the two lockup pairs at two corners.

The clock-layer check's full-3 figure counted the leaf nets, which the
global router routes as signals: its guides for ``clk_core_leaf_155_out``
lie 34 um on M2 and 26 um on M3. The check now judges the tree's own nets
and reports the leaf nets (1,199 nets, 26,604 um on M1 to M3).

Clock-tree trial
----------------

A trial of the clock-tree stage on this run's placed database measured the
delay stage in place of the 21.0 ps that ``clock_tree.tcl`` assumes, and
took a stage off each padded region that ended after the latest unpadded
one. The stage measured 21.4 ps, every region ended within 0.1 ps of the
latest after padding, and the insertion and skew at the placement estimate
were unchanged (``clk_core`` 162.1 to 466.0 ps with the platform's wire
resistance). The region that ends 5.4 ps late does so after legalization.
The change was not kept.

Not run
-------

The hand-off views and ``views-check`` were not written from this run. The
ECO stage had not finished at the end of the working session.
