Ninth full run, corrected clock hops
====================================

``full-9b`` takes ``full-9`` on from its saved ECO route
(``5_4_eco_route.odb``, routed at ``2eaed18``) with the corrected clock-hop
step of ``f884368``. Everything before the ECO route is ``full-9``'s: one
``make signoff`` from a clean checkout of ``9948246``, cut short by three
stops and taken on from its saved stages (``runs/full-9.rst``). The
stages from the hops on ran again:

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit
     - Started
   * - ``make eco-hops`` (clock hops, M1 jumpers)
     - ``f884368``
     - 03:53
   * - ``make eco-fix`` (threshold-swap rounds); ``make eco-check``
       beside the final stage
     - ``f884368``
     - 03:56
   * - final stage and GDS (``make final gds``)
     - ``f884368``
     - 04:10

Each stage ran at 8 threads, in ``full-9``'s checkout brought to
``f884368``. The commits between ``2eaed18`` and ``f884368`` change the
clock-hop and M1 jumper steps, the checks' scripts, the CI target and
records, and nothing that the ECO route before them read.

Scripted edits of the routed database
-------------------------------------

The clock hops (``5_4_eco_hops.txt``) lifted the same seven runs as on
``full-9``, with the second run of ``clk_core_region_290_out`` bridged on
another track, clear of the first bridge's V4 cut, and the stacked end of
``clk_core_region_298_out`` on an M4 pad of the minimum area::

   6 tree nets with M3 runs over 2.0 um
   clk_core_region_290_out run at x 173.709 from y 17.667 to 20.460: cut 19.215 to 20.331, bridged on M5 at x 173.628 from y 18.588 to 20.460 (land, extend)
   clk_core_region_290_out run at x 172.269 from y 16.587 to 19.593: cut 16.620 to 18.588, bridged on M5 at x 174.108 from y 16.572 to 21.228 (land, land)
   clk_core_region_294_out run at x 177.921 from y 16.572 to 19.356: cut 17.667 to 19.053, bridged on M5 at x 177.420 from y 17.628 to 19.356 (land, land)
   clk_core_region_298_out run at x 184.221 from y 46.572 to 48.753: cut 47.388 to 47.835, bridged on M5 at x 184.188 from y 47.388 to 48.396 (land, stack)
   clk_core_region_304_out run at x 194.265 from y 47.907 to 50.067: cut 48.444 to 49.293, bridged on M5 at x 194.268 from y 48.444 to 49.308 (extend, extend)
   clk_core_region_309_out run at x 221.193 from y 38.763 to 41.196: cut 39.267 to 40.113, bridged on M5 at x 221.292 from y 38.652 to 40.380 (land, land)
   clk_core_region_323_out run at x 216.513 from y 61.596 to 63.708: cut 61.596 to 63.531, bridged on M5 at x 216.588 from y 61.596 to 63.708 (land, land)
   0 runs left as routed

The M1 jumper step found and bypassed the same one jumper as on
``full-9`` (``_023381_``), and left none.

Fix rounds
----------

The rounds' own lines (``make eco-fix``)::

   ECO round vt_setup in mode flow at the slow corner
   before   setup WNS    -18.8 ps TNS      -32.9 ps, hold WNS      9.8 ps TNS        0.0 ps
   vt: 6 cells swapped faster for setup, 1 endpoints left below 3 ps
   repaired setup WNS      2.9 ps TNS        0.0 ps, hold WNS      9.8 ps TNS        0.0 ps

   ECO round vt_hold in mode shift at the fast corner
   before   setup WNS    952.5 ps TNS        0.0 ps, hold WNS     -4.4 ps TNS      -30.5 ps
   vt: 56 cells swapped slower for hold, 1 endpoints left below 2 ps
   repaired setup WNS    952.5 ps TNS        0.0 ps, hold WNS      0.7 ps TNS        0.0 ps

   ECO round vt_hold in mode func at the fast corner
   before   setup WNS    387.6 ps TNS        0.0 ps, hold WNS     -4.4 ps TNS      -27.9 ps
   vt: 0 cells swapped slower for hold, 1 endpoints left below 2 ps
   repaired setup WNS    387.6 ps TNS        0.0 ps, hold WNS      0.7 ps TNS        0.0 ps

   vt_apply: vt: 62 swaps applied from 3 lists

The rounds swapped 62 cells, two more than on ``full-9``, and ended at
the same slack. The check rounds (``make eco-check``) timed
``5_route.odb`` against the flow's own extraction, one mode and one corner
a session::

   mode   corner  setup WNS  hold WNS  failing endpoints
   func   SS         2.9 ps   19.1 ps  0
   func   FF       387.6 ps    0.7 ps  0
   shift  SS       900.1 ps   19.1 ps  0
   shift  FF       952.5 ps    0.7 ps  0

The final stage and the GDS took 14 minutes.

Sign-off and own checks
-----------------------

``make signoff-checks SIGNOFF_FLAGS=--release`` ran on this run's final
database from 04:25 to 06:04 and ended with::

   SIGNOFF PASS tranent_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``routing`` passed with 0 violations, where ``full-9`` had the two markers
on the hops' wires, and every other check passed as on ``full-9``. The
own checks and the views check passed with ``full-9``'s figures, except
the tree nets' wire on M4 to M7 (8,201.1 um against 8,198.5 um). This run
is release 1.0, and its full report is ``runs/release-1.0.rst``.
