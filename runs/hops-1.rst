Run hops-1: clock-tree M3 runs lifted to M5
===========================================

``hops-1`` runs the new ``make eco-hops`` step (commit ``00e8d7a``) on the
ECO route of ``full-7`` as ``full-8b`` used it, applies ``full-8b``'s
threshold swaps, and runs the final stage, the GDS, ``check_floorplan`` and
the sign-off's ``drc`` and ``lvs``. It is the third attempt at the
clock-layer rule, after the fix of the check's start points on ``full-5``
and the trial that routed the tree nets again with the layer range at M4
to M7.

Cause
-----

On ``full-8b`` five clock-tree nets ran on M3 in straight runs of 2.1 to
2.8 um. The traced one, ``clk_core_region_323_out``, has its M3 run at
x 216.513 um from y 61.596 to 63.708 um. It is the only link between two
M4 branches, each fed by its own M5 piece of the net (x 217.740 um below,
x 217.452 um above), and a tap to ``clk_core_leaf_203`` lands on it. The
global route gave the net an M5 column at x 217.17 to 217.74 um over
those rows, and M3 only in the cells of its pins, so the M3 run lies
outside its guides. The M5 column was nearly empty: one wire of another
net (``net26772``, x 217.836 um) in the 1.5 by 2.3 um window. The
detailed router took the M3 run because it needs no via, and it has one
layer range for every net.

Fix
---

``scripts/clock_hops.py`` cuts each such run at a gap between its vias,
so that every piece left is within 2 um and every via from M2 keeps its
M3, and joins the two parts with an M5 wire on a free track. The M5 wire
lands on an M4 wire of each part, on an M4 wire extended by up to 0.2 um,
or on a new M3 to M4 via on the remaining M3 piece. New M4 and M5 metal
keeps twice the layer's spacing, as the tree's rule asks, and 70 nm at
the line ends. The step rewrites only the nets that it lifts. It checks
that each encodes back to its own wire before the change and has as many
connected parts after it, and it does not extract, because extraction
drops the router's patches (``runs/full-8.rst``).

Results
-------

The step's own lines::

   clock_hops: 5 tree nets with M3 runs over 2.0 um
   clock_hops: LEFT clk_core_region_289_out run at x 172.197 from y 17.469 to 19.884: cut 18.513 to 19.791 has no free M5 track; cut 17.631 to 18.513 has no free M5 track; cut 17.631 to 18.513, 19.791 to 19.884 splits the net apart
   clock_hops: clk_core_region_290_out run at x 173.709 from y 17.667 to 20.331: cut 19.215 to 20.268, bridged on M5 at x 173.532 from y 18.588 to 22.812 (land, extend)
   clock_hops: clk_core_region_294_out run at x 177.921 from y 16.572 to 19.356: cut 17.667 to 19.053, bridged on M5 at x 177.420 from y 17.628 to 19.356 (land, land)
   clock_hops: clk_core_region_298_out run at x 184.221 from y 46.593 to 48.753: cut 46.716 to 47.388, bridged on M5 at x 184.236 from y 46.716 to 47.388 (extend, extend)
   clock_hops: clk_core_region_323_out run at x 216.513 from y 61.596 to 63.708: cut 61.596 to 63.531, bridged on M5 at x 216.588 from y 61.596 to 63.708 (land, land)
   clock_hops: 1 runs left as routed

On ``clk_core_region_289_out`` the lower part has no M4 wire, and every
M4 track over its M3 piece (y 17.724 to 18.444 um) carries another net's
wire within the tree rule's spacing, so no via can go up from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-8b``
     - ``hops-1``
   * - Tree nets with an M3 run over 2 um (``check_floorplan``)
     - 5, 2.1 to 2.8 um
     - 1, ``clk_core_region_289_out`` 2.4 um
   * - Tree-net wire on M4 to M7 and on M1 to M3
     - 8,188.1 um, 499.5 um
     - 8,194.3 um, 494.4 um
   * - Router's checker (``drt::check_drc``) in a window around each run
     - 2 markers, both in the window of ``290`` at x 175.554 um
     - the same 2 markers
   * - Sign-off ``lvs``
     - pass
     - pass (509 s)
   * - Sign-off ``drc``
     - the one ``V0.M1.AUX.3`` marker
     - the same one marker, and no other rule (4,436 s)

The windows of the router's checker reach 2 um beyond each run. The two
markers there are corner spacing on M3 between two other nets at the
window's east edge and are the same before and after. The sign-off's DRC
ran its deck on 114 of the die's 570 windows, as it does on every run
("--seed draws others"). By the extent of their M3 shapes, the windows
drawn held the lifts on ``294``, ``298`` and ``323`` and not the one on
``290``.

Not run
-------

The sign-off's ``routing`` check, timing and the other own checks were not
run on this database. The step removes 5.0 um of M3 from four nets and
adds M5 wires of 0.7 to 4.2 um, and their timing was not measured.
``hops-1`` does not count as a full run: ``full-9``, a clean ``make
signoff`` of this flow, is the first run with the step, and it had not
reached the step when this was written.
