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
11 --record`` at 23:51. It was stopped before it
ended, so the run has no verdict line, and ``runs/signoff.csv`` is not
from this run.
The checks that had ended at 01:25, in the order they ended::

   PASS  size         2 of 2 items passed, 80 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 154 s
   PASS  bench        17 of 17 items passed, 208 s
   PASS  placement    4 of 4 items passed, 248 s
   PASS  coverage     3 of 3 items passed, 273 s
   PASS  crossings    9 of 9 items passed, 545 s
   PASS  grid         7 of 7 items passed, 587 s
   PASS  equiv        6 of 6 items passed, 599 s
   PASS  mutants      2 of 2 items passed, 599 s
   PASS  lvs          7 of 7 items passed, 904 s
   PASS  gatesim      24 of 24 items passed, 2218 s
   PASS  drc          3 of 3 items passed, 2472 s
   PASS  power        4 of 4 items passed, 3734 s
   PASS  rtl          7 of 7 items passed, 3767 s
   PASS  parasitics   3 of 3 items passed, 4046 s
   PASS  electrical   13 of 13 items passed, 4046 s
   PASS  slack        36 of 36 items passed, 4050 s
   PASS  corners      11 of 11 items passed, 4051 s
   PASS  clocks       19 of 19 items passed, 5565 s
   PASS  constrained  19 of 19 items passed, 5565 s
   PASS  exceptions   3 of 3 items passed, 5565 s
   PASS  sdc          24 of 24 items passed, 5565 s

``lock``, ``frozen``, ``rebuilt`` and ``antenna`` were not applicable
(this checkout has no locked copy beside it; ``signoff run --only lock``
in the project's own checkout passes). ``drc`` has no marker beyond the
16 rules that stock blocks break (48,763 markers there, not judged), on
114 of the die's 570 windows. The worst slack in the sign-off's own
reports::

   mode   corner  setup      hold
   func   SS      +2.9 ps    +19.1 ps
   func   FF      +387.6 ps  +0.7 ps
   shift  SS      +900.1 ps  +19.1 ps
   shift  FF      +952.5 ps  +0.7 ps

These equal the flow's own check rounds to 0.1 ps.

Not run
-------

``ir``, ``macros``, ``routing``, ``goals``, ``levels``, ``faults`` and
``record`` had not ended when it was stopped, and a second sign-off
run of those checks (``--only``, started at 00:39) had not ended either.
Their results are not known for this run. ``routing`` passed on
``full-7``, ``ir`` on ``full-8`` (1.54% VDD, 1.49% VSS), and
``macros`` and ``goals`` on ``full-8``;
the clock hops and the M1 bypass are new wires that ``routing`` has not
read. The next step is ``make signoff-checks`` on this run's final
database, which the saved stages allow without routing again.
