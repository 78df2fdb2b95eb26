Run jumpers-1: M1 jumpers over a cell's V0 replaced by M3
=========================================================

``jumpers-1`` runs ``make eco-hops`` of commit ``37b25ea``, which now
also replaces M1 jumpers over a cell's V0 (``scripts/pin_jumpers.py``), on
the ECO route of ``full-7`` as ``full-8b`` used it. It then applies
``full-8b``'s threshold swaps and runs the final stage, the GDS and the
sign-off's ``drc`` and ``lvs``, in the checkout of ``hops-1``. It is the
second attempt at the one DRC marker, after the cell move of ``2be55aa``,
which ``full-9`` measures.

Cause
-----

``full-5``, ``full-7`` and ``full-8b`` each had one marker of
``V0.M1.AUX.3`` at (112.44, 86.27). Net ``_097041_`` leaves pin B of
``_171195_`` (OR2x2, ``MX``) through a VIA12 on the pin's vertical M1 bar
at x 112.401 um, goes up to M3 and down to an M2 wire at y 86.211 um, and
reaches the M2 wire at y 86.319 um that runs to pin C of ``_171246_``
through an M1 jumper at x 112.437 um, with a VIA12 at each end. The
jumper runs across the pin's horizontal M1 stub, which lies over the
cell's V0 at x 112.428 to 112.446 um and y 86.256 to 86.274 um. The
stub alone ends flush with the V0 above and below it; with the jumper the
merged M1 reaches past the V0 on all four sides, and the rule asks that
the V0 be as wide as the M1 across it. The router's rules have no V0,
which lies inside the cells, so its own checker finds nothing there.

Fix
---

``scripts/pin_jumpers.py`` reads the V0 of each cell from the kit's cell
layouts, finds every routed M1 wire that covers one, and replaces each
jumper (a straight M1 wire with a VIA12 at each end and no pin under
either) by an M3 wire with a VIA23 at each end. It tries the jumper's own
M3 track first and then up to three tracks to each side, with M2 wires
over from the jumper's ends. VIA12 and VIA23 have the same M2 cover, so
the M2 under each end keeps its shape. New M2, M3 and V2 keep the deck's
spacings, measured from the merged metal of each track. The step runs
after the clock hops in ``make eco-hops``, writes
``5_4_eco_jumpers.txt``, and makes the same two checks on each net that
it rewrites as the clock hops: the wire encodes back to itself before the
change, and it has as many connected parts after it.

Results
-------

The step's own lines on the database after the clock hops::

   5392271 V0 in 869120 cells of 174 masters
   4 M1 wires over a V0 in 4 nets
   _023381_ M1 wire at x 188.685 from y 96.201 to 96.309 over V0 of _188099_: replaced by M3 at x 188.649
   _063525_ M1 wire at x 91.665 from y 102.681 to 102.789 over V0 of place14280: replaced by M3 at x 91.629
   _097041_ M1 wire at x 112.437 from y 86.211 to 86.319 over V0 of _171195_: replaced by M3 at x 112.401
   _106677_ M1 wire at x 17.505 from y 135.081 to 135.189 over V0 of _180943_: replaced by M3 at x 17.505
   0 M1 wires over a V0 left as routed

Each of the four nets has one connected part before and after. On
``_097041_`` the bypass extends the net's own M3 wire at x 112.401 um from
y 86.283 to 86.319 um, with a new VIA23 and a 36 nm M2 wire over to the
wire to pin C. A second pass of the step on its own output finds no M1
wire over a V0. The clock hops gave the same lines as on ``hops-1``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hops-1``
     - ``jumpers-1``
   * - Routed M1 wires over a cell's V0 (``pin_jumpers.py``)
     - 4
     - 0
   * - Router's checker (``drt::check_drc``) in a 2 um window around
       each of the four
     - 0 markers
     - 0 markers
   * - Sign-off ``lvs``
     - pass (509 s)
     - pass (478 s)
   * - Sign-off ``drc``, rules that stock blocks do not break
     - 1 marker, ``V0.M1.AUX.3`` at (112.44, 86.27)
     - none (4,602 s)
   * - Sign-off ``drc``, markers in rules that stock blocks break
     - 48,977
     - 48,975 (two fewer ``V1.S.4``, where the jumpers' VIA12 were)

The sign-off's ``drc`` failed on this database only because the pending
row of the marker had nothing under it. Its deck ran on the same 114 of
the die's 570 windows as on ``hops-1``. By the extent of their V0 shapes,
the windows drawn held the bypasses of ``_097041_`` and ``_023381_`` and
not those of ``_063525_`` and ``_106677_``, where only the router's checker
looked.

Not run
-------

The sign-off's ``routing`` check, timing and the own checks were not run
on this database. The four bypasses add 0.1 um of M3 and at most 0.1 um
of M2 to each net, and their timing was not measured. ``jumpers-1`` does
not count as a full run.
