Fourth full run
===============

Run ``full-4`` rebuilt the design with ``make signoff`` from a clean clone
of commit ``5579a5c`` on a new build machine, at 8 threads. The make call
went through detailed routing. Its ECO stage then failed three times, on
faults of the ECO script and on memory (see below), and was started again
by hand on the same routed database after each fix. The stages up to
detailed routing read no file that those fixes changed. In a later working
session the ECO stage of ``f162c7a`` ran through on that database, and the
final stage, the sign-off command, the views and the project's own checks
followed by hand in the checkout at ``2947717``. So the figures after the
ECO come from one routed database, but not from one ``make signoff``.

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

It was stopped there, close to the machine's memory.

Both routers had read every net's guide (1,102,737 guides) and assigned
track pieces to the whole design (510,012 vertical and 356,441 horizontal),
as the flow's own detailed route does from an empty database. Started on a
saved routed database, the router keeps the old wires as fixed shapes and
routes every net again beside them, and the two sets collide wherever the
first workers commit. It has no incremental mode in a new session.

ECO stage, second form
----------------------

The stage now runs its three rounds without detailed routing (``f162c7a``).
Each round places its changes and routes them globally, and removes the
wires of every net whose pins changed or moved, so a later round times those
nets without wire load, which makes hold at FF look worse and never better.
A last session (``eco_route.tcl``) removes every signal wire, keeps the
guides, and routes the design in detail with the flow's settings at 8
threads. The margins are 10 ps for setup and 8 ps for hold, because the
route that follows is a new one.

The first start of this form showed the shift round adding 2,313 hold
buffers for 2,513 endpoints below the margin. The clock probe on the
sign-off parasitics gave the cause of the largest misses. In ``shift`` the
root muxes of ``clk_smp`` and ``clk_obs`` take ``clk_scan`` straight from
the port, while in ``func`` their clock comes through a divider register, so
at FF their trees ran about 62 ps ahead of ``clk_core``:

.. list-table::
   :header-rows: 1

   * - Sinks at FF (ps)
     - ``func`` mean
     - ``shift`` mean
   * - ``clk_core``, 14,456
     - 223.4
     - 222.0
   * - ``clk_smp``, 118
     - 232.2
     - 170.4
   * - ``clk_obs``, 67
     - 243.7
     - 180.5
   * - ``clk_ring``, 206
     - 98.0
     - 138.4

The shift round now delays the scan leg of those two muxes by a chain of
``BUFx2`` cells until it matches the divider leg, which in ``shift`` is a
data path from ``clk_scan``. The stage was stopped and started again from
its first round::

   u_smp_mux scan leg 60.8 ps ahead of the divider leg
   u_smp_mux scan leg: 9 buffers, -4.2 ps left
   u_obs_mux scan leg 62.2 ps ahead of the divider leg
   u_obs_mux scan leg: 9 buffers, -4.1 ps left

.. list-table::
   :header-rows: 1

   * - Round
     - Before (own extraction)
     - Changes
   * - setup, SS, flow mode
     - setup -10.0 ps (TNS -44.8 ps), hold +6.7 ps
     - 16 cells resized, 45 nets; setup +11.6 ps after repair
   * - hold, FF, ``shift``
     - hold -47.6 ps (TNS -10,379 ps)
     - 18 scan-leg buffers, 2,173 hold buffers (2,194 endpoints below
       8 ps), 4,307 nets
   * - hold, FF, ``func``
     - hold -5.7 ps (TNS -7.6 ps)
     - 21 hold buffers, 40 nets
   * - detailed route
     - 120,555 nets without wires
     - 0 violations after 8 passes (34,358, 4,120, 2,580, 51, 5, 5, 7,
       0), 1 h 33 min, peak 41.2 GB

The stage took 1 h 50 min, of which the rounds took 10 minutes. The own
extraction read the same worst slack as sign-off before the ECO: setup
-10.0 ps at SS and hold -47.6 ps at FF in ``shift``. Most of the shift
round's endpoints lay between 0 and 8 ps, inside the margin, so the delay
of the scan legs removed only 319 of them. The ``clk_ring`` tree still runs
84 ps ahead of ``clk_core`` in ``shift`` and is left to hold buffers.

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

Sign-off after the ECO
----------------------

``signoff run signoff/tranent_dpd.toml -j 10 --record`` on the final
database after the ECO stage took 71 minutes beside the views and the own
checks, and gave::

   SIGNOFF FAIL tranent_dpd (not signed off): 25 passed; failed: slack; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The pending file of that checkout held the ``rtl`` row alone, with the
cause found since, and no ``slack`` row.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - FAIL, 32 of 36 items: setup -6.7 ps at SS in ``func``, 1 of 31,833
       endpoints (``u_solver.u_scale.operand_second`` to
       ``product_sum[50]``); hold in ``shift`` -90.8 ps at SS, -67.9 ps at
       TT and -54.2 ps at FF, 53 to 57 endpoints, all inputs into the port
       registers of the divided trees (first ``ref_data[23]`` to
       ``u_ref_capture.data_q[23]``). Hold in ``func`` passes at every
       corner, and so does output hold in ``shift``.
   * - ``rtl``
     - open, the pending row: 1,389 registers and 47 macro inputs, as
       before the ECO (the netlist comes from the same synthesis)
   * - ``ir``
     - 1.55% (9.75 mV) worst static drop at 110.4 mW, at the register
       file of lane 1
   * - ``routing``, ``drc``, ``lvs``
     - pass; 758,760 um of wire
   * - ``crossings``, ``clocks``, ``electrical``, ``parasitics``,
       ``equiv``, ``gatesim``, ``bench``, ``coverage``, ``mutants``,
       ``goals`` and the other checks
     - pass; bench chain latency 32,570 cycles and period 30,208 cycles,
       sweep 1,969 us

The setup path lost at least 18.3 ps between the ECO's setup round and the
new route: the round repaired to +11.6 ps with the changed nets timed
without wires, and the two hold rounds then added 2,194 buffers that no
later setup round timed at SS. The shift input misses came from the scan
legs. The port budgets follow the mean clock arrival at the port
registers, the shift round computed them once, before the legs moved the
divided trees 61 ps later, and so it did not see the misses that sign-off
sees. ``797980d`` reads the constraints again after the legs, adds a hold
round in ``shift`` at SS, and moves the setup round to the end with a
20 ps margin. Its rounds ran on this routed database without the detailed
route that follows them:

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Changes
   * - hold, FF, ``shift``
     - -47.6 ps (TNS -10,383 ps); -43.9 ps (TNS -2,326 ps) with the legs
       in and the budgets read again
     - 18 leg buffers and 2,426 cells
   * - hold, SS, ``shift``
     - -20.7 ps (TNS -548 ps)
     - 92 cells
   * - hold, FF, ``func``
     - -24.2 ps (TNS -72.5 ps)
     - 58 cells
   * - setup, SS, flow mode
     - setup -9.1 ps (TNS -39.1 ps), hold +18.8 ps
     - 48 cells; setup +20.1 ps after repair

At SS the slow round found the scan legs 62.9 and 60.2 ps later than the
divider legs, where at FF they match. The ``BUFx2`` chain slows by about 2.2
times from FF to SS at its light load, and the divider register by about
1.4 times, so the legs move the shift imbalance from FF to SS rather than
removing it. The rounds repair it at both corners.

Own checks after the ECO
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clock_report``
     - FAIL: ``clk_core`` 114.2 to 350.5 ps, 11 of 14,456 sinks over
       350 ps (latest ``u_regfile.snapshot_q[251]``), skew 50.3 ps;
       ``clk_smp`` 341.2 to 360.2 ps, skew 19.1 ps; ``clk_obs`` 329.0 to
       374.0 ps, skew 45.1 ps. The new route of the tree took the 1.3 ps
       left before the ECO.
   * - ``cross_ratio``
     - pass: 2,260 pairs timed, worst endpoint skew 47.1 ps at SS and
       19.6 ps at FF
   * - ``reset_x``
     - pass
   * - ``scan_flush``
     - pass, 8 chains; the three damaged copies fail on their own chains
   * - ``cell_counts``
     - 129,938 cells, 2.6% SLVT, 92.7% LVT, 4.7% RVT; utilization 53.97%
   * - ``check_floorplan``
     - fail: the tree net ``clk_core_region_258_out`` has a 3.5 um piece
       on M1 to M3. The chain walk of ``2947717`` stopped at the ECO's
       HB4xp67 delay cells; with ``248e160`` it passes 8 chains of 1,853
       to 1,854 flops on the same database
   * - ``views-check``
     - FAIL, 6 of 92 figures: see Views

The ECO session had not set the flow's dont-use list, so its hold rounds
took 2,197 HB4xp67 delay cells that the platform bars. Detailed routing
was clean with them, and sign-off's ``structure`` and ``drc`` pass, but
later rounds keep to the flow's cells (``248e160``).

Cross-ratio summary, from ``cross_ratio``::

   corner launch    capture    pairs  setup WNS   hold WNS  worst skew  over
   fast   clk_core  clk_obs        1      600.4      185.3         3.3     0
   fast   clk_core  clk_smp      531      603.7      105.4       -18.5     0
   fast   clk_obs   clk_core     170      692.4       21.0        16.8     0
   fast   clk_smp   clk_core     428      644.5       11.3        19.6     0
   slow   clk_core  clk_obs        1      438.0      286.6       -16.8     0
   slow   clk_core  clk_smp      531      253.4      214.2       -41.0     0
   slow   clk_obs   clk_core     170      382.7      122.1        47.1     0
   slow   clk_smp   clk_core     428      311.7       98.6        40.5     0

Views
-----

``make views`` wrote the views from the final database after the ECO in
10 minutes, and ``make views-check`` read them back. Every view was read,
every pin lies on its edge and layer, and 86 of the 92 port figures lie
within 10 ps of the netlist's own timing. Six latest clock-to-output
figures of the coefficient stream do not::

   mode  corner port              figure         model     block    diff
   func  fast   coef_data[0]      output_max    336.21    346.30  -10.09
   func  fast   coef_data[31]     output_max    369.00    380.19  -11.19
   func  fast   coef_index[3]     output_max    332.84    355.63  -22.79
   func  fast   coef_valid        output_max    404.99    415.18  -10.19
   func  slow   coef_index[3]     output_max    534.63    552.09  -17.46
   shift fast   coef_data[0]      output_max    406.06    416.16  -10.10

The models give these ports up to 22.8 ps less clock-to-output than the
block's own timing at the 10 fF load, so a chip that times against them
would see optimistic setup at its receivers. Input setup and hold agree to
0.01 ps. The insertion figures that ``views-check`` prints agree with
``clock_report``.

Not run
-------

No ECO of ``797980d`` was routed, so its rounds' figures above are
estimates with the changed nets timed without wires. The rounds were not
followed by sign-off.
