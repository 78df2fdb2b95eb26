Ninth full run
==============

``full-9`` is one ``make signoff`` from a clean checkout of ``9948246``,
cut short by three stops and taken on each time from its last saved
stage, the last time at ``150efbb``. It is the first full run with the
ECO route's cell move (``FIX_MOVES``), the clock hops and the M1 jumper
step, and the first whose threshold swaps are applied to its own ECO
route.

How the run went
----------------

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit
     - Started
   * - clean state, synthesis, floorplan (``make signoff``)
     - ``9948246``
     - 08:05
   * - placement, clock tree, global route; stopped in the detailed route
     - ``79ea2e5``
     - 08:38
   * - detailed route (two passes, 3,999 violations, as ``full-7``),
       fill, the ECO rounds; stopped in the ECO route
     - ``33cbca0``
     - 13:40
   * - ECO route, clock hops and M1 jumpers (``make eco-hops``), fix
       rounds (``make eco-fix``)
     - ``2eaed18``, ``eco-hops`` at ``1b8e71f``
     - 19:38
   * - final stage, GDS, ``make signoff-checks``, and ``make eco-check``
       beside them
     - ``150efbb``
     - 23:36

Each stage ran at 8 threads. The commits between ``9948246`` and
``150efbb`` change the ECO's later steps (the cell move, the threshold
swaps, the clock hops, the M1 jumpers), the checks' scripts and the
records, and nothing that synthesis, placement, the clock tree, the routes
or the ECO rounds read. The rounds gave ``full-7``'s figures: setup
+16.1 ps at SS and hold +8.0 ps at FF on the flow's extraction.

ECO route
---------

The route moved ``_171195_`` first and then routed every signal net again
from its guides::

   eco_route: _171195_ moved by 0.648 um
   eco_route: wires of 121975 nets removed, routing again from their guides

It took 3 h 21 min at 8 threads and 42.0 GB at its peak. The detailed
router's passes read 34,387, 4,229, 2,819, 53, 13, 10, 9 and 9 violations,
and the last pass 0, with 753,340 um of wire. ``full-7``'s ECO route took
2 h 50 min to 0 violations.

Scripted edits of the routed database
-------------------------------------

The clock hops (``5_4_eco_hops.txt``) found six tree nets with M3 runs
over 2 um on this route, two of them new against ``full-8b`` (``304`` and
``309``), and lifted all seven runs::

   6 tree nets with M3 runs over 2.0 um
   clk_core_region_290_out run at x 173.709 from y 17.667 to 20.460: cut 19.215 to 20.331, bridged on M5 at x 173.628 from y 18.588 to 20.460 (land, extend)
   clk_core_region_290_out run at x 172.269 from y 16.587 to 19.593: cut 16.620 to 18.588, bridged on M5 at x 173.676 from y 16.572 to 18.588 (extend, extend)
   clk_core_region_294_out run at x 177.921 from y 16.572 to 19.356: cut 17.667 to 19.053, bridged on M5 at x 177.420 from y 17.628 to 19.356 (land, land)
   clk_core_region_298_out run at x 184.221 from y 46.572 to 48.753: cut 47.388 to 47.835, bridged on M5 at x 184.188 from y 47.388 to 48.396 (land, stack)
   clk_core_region_304_out run at x 194.265 from y 47.907 to 50.067: cut 48.444 to 49.293, bridged on M5 at x 194.268 from y 48.444 to 49.308 (extend, extend)
   clk_core_region_309_out run at x 221.193 from y 38.763 to 41.196: cut 39.267 to 40.113, bridged on M5 at x 221.292 from y 38.652 to 40.380 (land, land)
   clk_core_region_323_out run at x 216.513 from y 61.596 to 63.708: cut 61.596 to 63.531, bridged on M5 at x 216.588 from y 61.596 to 63.708 (land, land)
   0 runs left as routed

``clk_core_region_289_out``, the run that ``hops-1`` could not lift, has
no M3 run over 2 um on this route. The M1 jumper step
(``5_4_eco_jumpers.txt``) found one jumper over a V0, on the same net and
place as on ``full-8b``, and none at ``_171195_`` after its move::

   5392377 V0 in 869102 cells of 174 masters
   1 M1 wires over a V0 in 1 nets
   _023381_ M1 wire at x 188.685 from y 96.201 to 96.309 over V0 of _188099_: replaced by M3 at x 188.649
   0 M1 wires over a V0 left as routed

Fix rounds
----------

The rounds' own lines (``make eco-fix``)::

   ECO round vt_setup in mode flow at the slow corner
   before   setup WNS    -18.8 ps TNS      -32.9 ps, hold WNS      9.8 ps TNS        0.0 ps
   vt: 6 cells swapped faster for setup, 1 endpoints left below 3 ps
   repaired setup WNS      2.9 ps TNS        0.0 ps, hold WNS      9.8 ps TNS        0.0 ps

   ECO round vt_hold in mode shift at the fast corner
   before   setup WNS    952.5 ps TNS        0.0 ps, hold WNS     -4.4 ps TNS      -29.9 ps
   vt: 54 cells swapped slower for hold, 1 endpoints left below 2 ps
   repaired setup WNS    952.5 ps TNS        0.0 ps, hold WNS      0.7 ps TNS        0.0 ps

   ECO round vt_hold in mode func at the fast corner
   before   setup WNS    387.6 ps TNS        0.0 ps, hold WNS     -4.4 ps TNS      -27.4 ps
   vt: 0 cells swapped slower for hold, 1 endpoints left below 2 ps
   repaired setup WNS    387.6 ps TNS        0.0 ps, hold WNS      0.7 ps TNS        0.0 ps

   vt_apply: vt: 60 swaps applied from 3 lists

The func round's "before" line times the route without the swaps of the
rounds before it, and its "repaired" line with them. Setup ends 0.1 ps and
hold 1.3 ps inside the rounds' margins, but above zero.

The check rounds (``make eco-check``) timed ``5_route.odb`` against the
flow's own extraction, one mode and one corner a session::

   mode   corner  setup WNS  hold WNS  failing endpoints
   func   SS         2.9 ps   19.1 ps  0
   func   FF       387.6 ps    0.7 ps  0
   shift  SS       900.1 ps   19.1 ps  0
   shift  FF       952.5 ps    0.7 ps  0

The final stage and the GDS took 14 minutes, and ``make signoff-checks``
started at 23:51.

Own checks
----------

``make signoff-checks`` ran the hand-off views, their check and ``make
own-checks`` beside the sign-off command. All passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``views-check``
     - pass: 11 views read, 92 figures within 10 ps (worst 0.01 ps)
   * - ``check_floorplan`` (routed)
     - pass: core 287.334 x 179.820 um, aspect 1.598, utilization 54.78%;
       160 ports; 8 chains of 1,853 to 1,854 flops; 231 tree nets with
       8,198.5 um on M4 to M7 and 496.1 um on M1 to M3, none in runs over
       2 um (1,139 leaf nets have such runs and are not judged)
   * - ``cell_counts``
     - 133,217 instances (13 macros, 6,162 taps, 14,831 flops), 5.2% SLVT
       against 25%
   * - ``cross_ratio``
     - pass: 2,260 pairs timed, every endpoint skew within 80 ps; two
       lockup pairs into scan inputs held by ``scan_en`` left out by name
   * - ``clock_report``
     - pass: insertion at SS ``clk_core`` 112.0 to 347.0 ps (limit 350),
       ``clk_smp`` 328.8 to 380.1 ps and ``clk_obs`` 325.8 to 368.9 ps
       (limit 420); skew 45.2, 51.3 and 43.1 ps (limit 80)
   * - ``reset_x``
     - pass
   * - ``scan_flush``
     - pass: 8 chains flush with their stitched lengths and order; the
       three damaged copies (cut, swap, short) each fail on their own chain

The cross-ratio summary per corner (skew is the launch clock's arrival at
the start point minus the capture clock's at the end point, in ps)::

   corner launch    capture    pairs  setup WNS   hold WNS  worst skew  over
   fast   clk_core  clk_obs        1      598.3      186.0         4.1     0
   fast   clk_core  clk_smp      531      536.9      158.1       -34.1     0
   fast   clk_obs   clk_core     170      685.6       20.8       -16.2     0
   fast   clk_smp   clk_core     428      614.3       22.3        37.4     0
   slow   clk_core  clk_obs        1      389.8      317.6       -19.4     0
   slow   clk_core  clk_smp      531      128.9      320.7       -72.1     0
   slow   clk_obs   clk_core     170      379.9      114.7        38.4     0
   slow   clk_smp   clk_core     428      272.3      108.0        64.2     0

``clk_core``'s insertion ends 3.0 ps inside its limit, where ``full-7``
left 3.9 ps.

Sign-off
--------

``make signoff-checks`` started ``signoff run signoff/tranent_dpd.toml -j
11 --record`` at 23:51, and the stop at its end cut it short. The checks
that had ended at 01:25 all passed. A second ``make signoff-checks`` on
the saved final database, at ``ed912ed`` from 01:50 to 03:46, ran every
check to its verdict line::

   SIGNOFF FAIL tranent_dpd (not signed off): 26 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its checks, in the order they ended::

   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  bench        17 of 17 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 258 s
   PASS  crossings    9 of 9 items passed, 460 s
   PASS  equiv        6 of 6 items passed, 618 s
   PASS  mutants      2 of 2 items passed, 709 s
   PASS  gatesim      24 of 24 items passed, 2207 s
   PASS  drc          3 of 3 items passed, 2515 s
   PASS  lvs          7 of 7 items passed, 2724 s
   PASS  power        4 of 4 items passed, 3742 s
   PASS  rtl          7 of 7 items passed, 3810 s
   PASS  grid         7 of 7 items passed, 3944 s
   PASS  parasitics   3 of 3 items passed, 4265 s
   PASS  electrical   13 of 13 items passed, 4265 s
   PASS  slack        36 of 36 items passed, 4270 s
   PASS  corners      11 of 11 items passed, 4270 s
   PASS  clocks       19 of 19 items passed, 5637 s
   PASS  constrained  19 of 19 items passed, 5637 s
   PASS  exceptions   3 of 3 items passed, 5637 s
   PASS  sdc          24 of 24 items passed, 5637 s
   PASS  ir           2 of 2 items passed, 5938 s
   PASS  placement    4 of 4 items passed, 5946 s
   PASS  macros       15 of 15 items passed, 6118 s
   FAIL  routing      5 of 7 items passed, 6936 s
           fail rules/Lef58CutSpacingTable/V4: 1 in .../routing/violations.txt: clk_core_region_290_out at 173.652 18.588 um
           fail rules/Min_Area/M4: 1 in .../routing/violations.txt: clk_core_region_298_out at 184.203 48.396 um
   PASS  goals        6 of 6 items passed, 0 s

``lock``, ``frozen``, ``rebuilt``, ``antenna``, ``levels``, ``faults``
and ``record`` were not applicable (this checkout has no locked copy beside
it; ``signoff run --only lock`` in the project's own checkout passes).
``drc`` has no marker beyond the 16 rules that stock blocks break (48,763
markers there, not judged), on 114 of the die's 570 windows. ``ir`` read
1.54% (9.68 mV) on ``VDD`` and 1.49% (9.41 mV) on ``VSS`` at 111.8 mW on
the workload, fed over the 27 M7 pin shapes of each rail. The worst slack
in the sign-off's own reports::

   mode   corner  setup      hold
   func   SS      +2.9 ps    +19.1 ps
   func   FF      +387.6 ps  +0.7 ps
   shift  SS      +900.1 ps  +19.1 ps
   shift  FF      +952.5 ps  +0.7 ps

These equal the flow's own check rounds to 0.1 ps. The own checks of the
second ``make signoff-checks`` gave the figures above again, and
``views-check`` read 11 views with 92 figures within 10 ps (worst
0.01 ps).

The routing check's two markers
-------------------------------

Both lie on wires of the clock hops. ``clk_core_region_290_out`` had two
long runs, and the step bridged both on M5 tracks 0.048 um apart, each
with a V4 cut at y 18.588: the two cuts of one net broke the V4 cut
spacing table (0.034 um between edges). The step added a bridge's shapes
to its obstacles only once the whole net was rewired, so the second bridge
did not see the first. On ``clk_core_region_298_out`` the bridge landed on
a via stacked on the M3 piece, 0.033 um from the stack, and the M4 pad
between the two vias was 0.073 um long, under M4's minimum area (0.002
um2 at 0.024 um wide). The step checked metal spacing on M4 and M5 only.

The step now keeps new V3 and V4 cuts 0.036 um from every other cut, the
net's own included, adds each bridge to its obstacles at once, and draws a
stacked pad and a short bridge long enough for the minimum area
(``f884368``). Run on this route's ``5_4_eco_route.odb``, it lifted the
same seven runs, the second run of ``clk_core_region_290_out`` now on M5
at x 174.108 from y 16.572 to 21.228. The router's own check
(``drt::check_drc``) in six boxes of 12 by 12 um around the hops found
both markers on ``6_final.odb`` and neither on the new database. The
other markers in the boxes, all on other nets, were the same on both, and
the sign-off's routing check, which cuts the die into its own tiles,
reported none of them. ``full-9b`` takes this route on from there.
