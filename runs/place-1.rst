First placement of the full design
==================================

Run ``place-1`` took commit ``9efa671`` through synthesis, floorplan with
its timing repair, global placement, resizing and detailed placement, on 8
threads (``make synth floorplan place``). ``scripts/report_placed.tcl``
read the placed database with both corners and placement parasitics.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 123,765 (15,295 flops), 13 macros
   * - Placed instances
     - 131,283 with 6,030 taps, no fill
   * - Core
     - 285.0 x 178.2 um (1.60:1), 51.98% at the start, 53% placed
   * - Setup WNS at SS, ideal clocks
     - -557.8 ps (``clk_core``)
   * - Setup TNS at SS
     - -455.7 ns
   * - Hold WNS at FF, ideal clocks
     - -19.5 ps
   * - ``clk_smp``, ``clk_obs``, ``clk_ring`` and the ring crossing
     - met, worst +330 ps

The report's own lines::

   worst slack max -557.8
   tns max -455693.5
   u_solver.lanes[2].u_lane.a_sum[15]$_DFF_P_/D    978.4 1536.2 -557.8 (VIOLATED)
   u_regressor.u_farrow.g_part[1].h3_high[26]$_DFF_P_/D  963.9 1514.3 -550.4 (VIOLATED)
   u_solver.back_value_i[40]$_DFF_P_/D             968.8 1509.8 -541.0 (VIOLATED)

Diagnosis
---------

The two worst paths have different causes.

The lane path starts at ``u_delay_search.search_active``, which selects the
operands of every lane. Synthesis without ABC buffered this net of several
hundred loads as a chain of fifteen ``BUFx2`` cells in series, each driving
ten loads, about 75 ps each, so the select arrives after 1.2 ns before any
logic. Timing repair at the floorplan did not undo the chain.

The Farrow path is logic depth: a 16-bit Horner multiply whose final adder
came out of Yosys's own mapping as a ripple of 20 ``MAJx2`` cells, 38
levels in all. A module-level synthesis with ABC's speed script met the
same stage with +6 ps, so the mapping and not the RTL sets this path.

Fix for the next run
--------------------

- Register the lane operand select per lane (a copy of ``search_active`` in
  each lane) and map with the flow's ``REMOVE_ABC_BUFFERS`` so that repair
  buffers high-fanout nets as trees.
- Synthesize with ABC and the speed script per module, and make the SDC and
  scripts independent of the hierarchy separator, because a flat ABC run
  did not finish in 25 minutes on this size.
- Pipeline the remaining multiply stages that still miss after that.

Not checked
-----------

Clock trees, routing, scan and the hold fixing that they need were not run.
The placed figures rest on the typical-only SRAM views and are estimates.

Second placement
----------------

Run ``place-2`` repeated the same steps on commit ``9bc46c0``, whose RTL
builds the root, scale and lane products as carry-save trees and balances
the root's leading-one logic. Timing repair at the floorplan then reached
about -60 ps where ``place-1`` had -312 ps, and TNS after placement fell
from -455.7 ns to -158.9 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-1``
     - ``place-2``
   * - Synthesized cells
     - 123,765
     - 124,460
   * - Placed instances
     - 131,283
     - 132,006
   * - Setup WNS at SS (ps)
     - -557.8
     - -504.7
   * - Setup TNS at SS (ns)
     - -455.7
     - -158.9
   * - Hold WNS at FF (ps)
     - -19.5
     - -19.5

The worst path of ``place-2`` is still the buffer chain on
``search_active``: fifteen ``BUFx2`` cells in series take 1,206 ps of the
1,484 ps, and the logic after them takes 278 ps::

   u_delay_search.search_active$_SDFFE_PP0P_/QN   87.2   87.2
   _118803_/Y (BUFx2_ASAP7_75t_L)    10 loads    71.8  214.7
   ...
   _118816_/Y (BUFx2_ASAP7_75t_L)    10 loads    86.1 1206.1
   u_solver.lanes[0].u_lane.a_sum[15]$_DFF_P_/D        1483.9   -504.7 (VIOLATED)

The first fix of the list above, a registered copy of the select in each
lane and tree buffering of high-fanout nets, is therefore the next step.
