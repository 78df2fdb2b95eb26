Tenth full run
==============

``full-10`` is one ``make signoff`` from a clean checkout of ``ed42714``,
the first layout of the three RTL mends and of the divider control
(``phase`` and ``sync_phase``) clocked from the ``clk_core`` tree. Each
stage runs at 8 threads. It started at 15:30 and reached its ECO rounds
that day. A stop cut it short there, and it went on from the rounds'
saved result at 21:07 the same evening, in a checkout of ``f61146a``
whose later commits change no input of the stages after the rounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 115,921 cells, 14,831 flops (release 1.0: 115,373)
     - 6 min
   * - floorplan
     - outline, macros, taps, grid
     - 2 min
   * - placement and repair
     - setup +0.03 ps at the placement estimate after repair from
       -117.9 ps
     - 27 min global placement, 9 min repair, 2 min detailed placement
   * - clock tree and repair
     - regions end from 326.2 to 389.0 ps at the placement estimate, 77
       delay buffers, 8 on the scan legs of the divided root muxes; setup
       +0.19 ps, 2,348 hold buffers
     - 24 min
   * - global route and repair
     - no overflow (19.0% of the resources used), 946,960 um; setup
       +10.0 ps at its 10 ps margin, hold -8.9 ps at one scan input
       (``u_regressor.u_terms.t7_part[0][12]``, 2 failing endpoints, TNS
       -13.6 ps) that the repair could not mend; the ECO's hold rounds take
       it on
     - 45 min
   * - detailed route, to the end of its second pass
     - 34,538 and then 4,230 violations left for the ECO's route; 751,392 um
       of wire; peak 40.9 GB
     - 1 h 20 min
   * - fill, ECO rounds
     - the setup round stopped twice, see below; the rounds ran again at
       ``0a4526d`` and ``4525ff3``
     - 19 to 25 min a time

Clock tree
----------

The tree builder now takes ``phase`` and ``sync_phase`` as sinks of the
tree, and only the two divider registers are held off it::

   cts_pre: held 2 divider registers off the tree
   cts_post: 2 divider registers on core_clk_root21258
   clock_tree: clk_core has 1477 items in 96 regions below 16 branch, head and repeater buffers
   clock_tree: regions end from 326.2 to 389.0 ps, 77 delay buffers added
   cts_post: clk_smp minus clk_core over 967 pairs from -1.4 to 54.6 ps
   cts_post: clk_obs minus clk_core over 172 pairs from -9.9 to 48.0 ps

``scripts/clock_report.py`` on ``4_cts.odb``, with wires estimated from
the placement at the platform's clock resistance and not the flow's M5
setting, put the two dividers at 155.9 ps and ``div_sync_q``, ``phase``
and ``sync_phase`` at 392.1 to 392.8 ps, beside the other registers of
``u_clocking`` at 392 to 406 ps. That estimate reads every insertion about
100 ps high against the routed figures of earlier runs, so its skew (96.8 ps
over the ``clk_core`` sinks but the dividers) decides nothing.

On the routed and filled database (``5_3_fillcell.odb``), with the
extraction of the ECO's clock round, the report passes. The two dividers
sit at 107.8 ps, and the other 14,454 ``clk_core`` sinks, ``phase`` and
``sync_phase`` among them at 297.0 ps, span 282.1 to 336.9 ps::

   clock      sinks      min      max  limit    skew  limit  earliest and latest sink
   clk_core   14456    107.8    336.9    350    54.8     80  u_solver.u_scale.operand_i[33]$_DFF_P_/CLK, scan_lockup_1_0/CLK
   clk_smp      118    329.1    362.5    420    33.4     80  u_ref_capture.data_q[22]$_DFF_P_/CLK, u_coef_out.coef_data[21]$_DFFE_PP_/CLK
   clk_obs       67    322.0    361.5    420    39.5     80  u_obs_capture.valid_q$_SDFF_PP0_/CLK, u_obs_capture.data_q[10]$_DFF_P_/CLK
   clk_core root branch: 2 registers at 107.8 to 107.8 ps, out of the skew figure
   clock_report: PASS, every domain within its insertion and skew limits

The ECO route that follows routes every signal net again, so the final
figures will differ. Release 1.0's tree sinks spanned 301.8 to 347.0 ps.

ECO rounds
----------

The first four rounds gave, each on the extraction of its input::

   ECO round clock in mode func at the slow corner, from 5_3_fillcell.odb
   before   setup WNS    -25.0 ps TNS      -30.4 ps, hold WNS      8.9 ps TNS        0.0 ps
   clock: 96 clk_core regions, latest sink 336.9 ps before, target 344.0 ps, 0 delay buffers taken off

   ECO round hold in mode shift at the fast corner
   before   setup WNS    959.0 ps TNS        0.0 ps, hold WNS    -34.8 ps TNS    -1806.8 ps
   repaired setup WNS    959.0 ps TNS        0.0 ps, hold WNS      8.0 ps TNS        0.0 ps
   2405 new or resized cells, 0 moved, 0 nets removed, 4752 nets to route again

   ECO round hold in mode shift at the slow corner
   before   setup WNS    922.8 ps TNS        0.0 ps, hold WNS     -0.7 ps TNS       -0.7 ps
   repaired setup WNS    922.8 ps TNS        0.0 ps, hold WNS     13.5 ps TNS        0.0 ps

   ECO round hold in mode func at the fast corner
   before   setup WNS    378.8 ps TNS        0.0 ps, hold WNS    -10.6 ps TNS      -32.7 ps
   repaired setup WNS    378.8 ps TNS        0.0 ps, hold WNS      8.0 ps TNS        0.0 ps

The setup round in the flow's mode started at -24.8 ps and stopped in its
slew step::

   [WARNING STA-0363] pin 'coef_data[9]' not found.
   [ERROR STA-2204] get_property  is not an object.
   Error: eco.tcl, 307 STA-2204

``report_check_types -max_slew -violators`` listed the output port
``coef_data[9]`` among the pins over 272 ps, and the step looked every
listed name up as a cell pin. ``0a4526d`` took such a name as a port, and
the rounds ran again from ``5_3_fillcell.odb``. They gave the same lines
and the setup round stopped again, since OpenSTA's ``get_nets`` takes no
port object::

   [ERROR STA-0100] unsupported object type Port.
   Error: eco.tcl, 313 STA-0100

``4525ff3`` takes the port's net from the database instead. A probe
session on ``5_4_eco_func_fast.odb`` found the nets of ``coef_data[9]``
and ``ring_out_data[3]`` that way, each with its output buffer as driver
and no input pin, so the step leaves such a net to ``repair_design``. The
rounds read nothing else that changed, and ran a third time from
``5_3_fillcell.odb`` at that commit. The first four rounds gave the lines
above again, and the setup round ended at +20.0 ps with its 10 ps margin,
timing its own changes without wires::

   before   setup WNS    -24.8 ps TNS      -29.2 ps, hold WNS     20.5 ps TNS        0.0 ps
   slew: net coef_data[9] has 0 loads, left to repair_design
   slew: net coef_data[5] has 0 loads, left to repair_design
   slew: 130 pins over 272 ps on 11 nets, 40 buffers added
   repaired setup WNS     20.0 ps TNS        0.0 ps, hold WNS     20.5 ps TNS        0.0 ps
   154 new or resized cells, 11 moved, 0 nets removed, 388 nets to route again

Two output ports, ``coef_data[9]`` and ``coef_data[5]``, are over 272 ps
of slew at SS, which is 85% of the 320 ps limit that the step works to.
Sign-off's ``electrical`` check will judge them on the final database.
The rounds' result is saved as ``5_4_eco_setup.odb`` (20:10).

ECO route and repair
--------------------

The ECO route (``make eco-route``) removed the wires of 120,296 nets and
routed them again from the guides. Its detailed route went from 25,172
violations after the first pass to 3,492, 2,304, 58, 12, 12 and 0, in
1 h 55 min at 8 threads with a peak of 41.1 GB, and left 753,073 um of
wire. No cell was moved before it.

The clock hops lifted two M3 runs of the tree nets to M5 and left six as
routed, and the M1 jumpers step replaced three jumpers by M3 bypasses::

   clock_hops: 7 tree nets with M3 runs over 2.0 um
   clock_hops: clk_core_region_298_out now has 1 wire parts as before, longest M3 run 1.503 um
   clock_hops: clk_core_region_322_out now has 1 wire parts as before, longest M3 run 0.831 um
   clock_hops: 6 runs left as routed
   pin_jumpers: 0 M1 wires over a V0 left as routed

Each of the six runs left has a via from M2 at one end at least, and the
hop step cuts only whole gaps between the vias on a run, so no cut leaves
every such via on a piece within 2.0 um. ``check_floorplan`` then fails
on five tree nets, see below. The step at ``635380b`` can also cut a run
inside a gap and keep an M3 stub on the end via. Run alone on this
run's ``5_4_eco_route.odb``, it lifts the runs of
``clk_core_region_274_out`` and ``clk_core_region_340_out`` too and
leaves four, of ``clk_core_region_303_out``, ``_320_out`` and
``_304_out``, whose stacked pads find no M4 track with free neighbours
within reach. The final database of this run was built with the step as
it was before that commit.

The threshold-swap rounds found setup at -4.1 ps at SS in the flow's
mode, at ``u_solver.u_scale.operand_factor[28]``, and swapped three cells
to SLVT::

   before   setup WNS     -4.1 ps TNS       -4.1 ps, hold WNS     19.3 ps TNS        0.0 ps
   vt: 3 cells swapped faster for setup, 0 endpoints left below 3 ps
   repaired setup WNS      4.0 ps TNS        0.0 ps, hold WNS     19.3 ps TNS        0.0 ps

Hold needed no swap in either mode at FF. The check rounds timed
``5_route.odb`` against the flow's extraction::

   mode   corner  setup WNS  hold WNS  failing endpoints
   func   SS         4.0 ps   19.3 ps  0
   func   FF       383.0 ps    4.4 ps  0
   shift  SS       920.9 ps   19.3 ps  0
   shift  FF       959.2 ps    4.0 ps  0

The ECO route to the end of the checks took 2 h 20 min, and the final
stage and the GDS 18 minutes.

Final database
--------------

``clock_report`` on ``6_final.odb`` with its extraction passes. The two
dividers sit at 107.4 to 107.5 ps, and every other ``clk_core`` register
spans 282.7 to 335.4 ps::

   clock      sinks      min      max  limit    skew  limit  earliest and latest sink
   clk_core   14456    107.4    335.4    350    52.7     80  u_delay_search.term[23]$_DFF_P_/CLK, scan_lockup_1_0/CLK
   clk_smp      118    327.6    361.1    420    33.5     80  u_ref_capture.data_q[22]$_DFF_P_/CLK, u_coef_out.coef_data[21]$_DFFE_PP_/CLK
   clk_obs       67    324.4    362.8    420    38.4     80  u_obs_capture.valid_q$_SDFF_PP0_/CLK, u_obs_capture.data_prev_q[29]$_DFF_P_/CLK
   clk_core root branch: 2 registers at 107.4 to 107.5 ps, out of the skew figure

Over every ``clk_core`` sink, the dividers included, the span is
228.0 ps, against 235.0 ps in release 1.0, where ``phase`` and
``sync_phase`` sat on the root branch beside them.

``cross_ratio`` passes with 2,274 pairs timed and a worst skew of
58.2 ps at SS and 31.0 ps at FF. ``reset_x`` and ``scan_flush`` pass, and
the eight chains hold 1,853 to 1,854 flops with lockups in chains 0, 1
and 7. ``cell_counts`` gives 130,571 instances without fill, 14,831
flops and 2.9% SLVT.

``check_floorplan`` fails on the clock layer rule alone::

   check_floorplan: FAIL clock net clk_core_region_303_out runs 11.9 um on M1 to M3 in pieces over 2.0 um
   check_floorplan: FAIL clock net clk_core_region_274_out runs 2.4 um on M1 to M3 in pieces over 2.0 um
   check_floorplan: FAIL clock net clk_core_region_340_out runs 2.3 um on M1 to M3 in pieces over 2.0 um
   check_floorplan: FAIL clock net clk_core_region_320_out runs 2.1 um on M1 to M3 in pieces over 2.0 um
   check_floorplan: FAIL clock net clk_core_region_304_out runs 2.1 um on M1 to M3 in pieces over 2.0 um
   check_floorplan: 228 clock tree nets routed, 8209.9 um on M4 to M7 and 533.3 um on M1 to M3, of which 20.7 um in pieces over 2.0 um

``clk_core_region_303_out`` has M3 runs of 4.1 and 2.7 um and an M2 run
of 5.1 um, and the other four one M3 run each of 2.1 to 2.4 um. The
extraction and every timing figure include these wires. Because the
check stops at this failure, ``make own-checks`` did not run the cell
count that follows it in the same target, and the figures above come
from ``scripts/cell_counts.py`` run alone on the same database.

Sign-off
--------

``make signoff-checks`` ran from 23:46 to 01:26 in the run's checkout,
brought to ``a37636a`` first. ``a37636a`` changes two assertions of the
capture control and adds ``test_mode`` to it as an input that only they
read. Its synthesized netlist has the cells of ``ed42714``'s and differs
only in 41 source-line attributes, so the layout of ``ed42714`` stands
for it, and ``equiv`` compares the two. The sign-off command passed and
recorded ``runs/signoff.csv``::

   SIGNOFF PASS tranent_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_chain_cycles=32570 bench_period_cycles=30208 synth_cells=1.1592e+05 die_area_um2=53765 core_area_um2=51727 cell_area_um2=17570 wire_length_um=7.5307e+05 power_mw=111.53 period_ns=1.0172 setup_slack_ns=0.003973 hold_slack_ns=0.004032 timed_endpoints=80416 exceptions=19 excepted_endpoints=1188 max_delays_ns=1 multicycles=3 sweep_us=1969.1 die_aspect=1.5856

The main items against release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``full-9b``)
     - ``full-10``
   * - Setup at SS, ``func``
     - +2.9 ps
     - +4.0 ps (``u_solver.result[2][6]`` to ``operand_factor[28]``)
   * - Hold at FF, ``func`` and ``shift``
     - +0.65 ps
     - +4.4 ps and +4.0 ps (``ref_data[4]`` to ``u_ref_capture.data_q[4]``)
   * - Worst slew at SS
     - under 320 ps
     - 275.6 ps, at ``u_solver.norm_value_i[27]``
   * - IR drop, ``VDD`` and ``VSS``
     - 1.54% and 1.49%
     - 1.53% and 1.49% at 111.5 mW
   * - Mutants, all and control
     - 29 of 30, 15 of 20
     - 29 of 30, 16 of 20
   * - Cell area, standard cells
     - 17,771 um2
     - 17,570 um2

The two output ports over 272 ps of slew after the ECO rounds are under
the limit in the final database, where no pin is over 320 ps. The views
check passed, its 92 figures at most 0.01 ps from the netlist's own
timing.
The own checks passed apart from ``check_floorplan``, and the target
``make signoff-checks`` therefore ended with status 2. ``signoff/pending``
lists that miss, and the ``clk_core`` skew counted with the two divider
registers (228.0 ps).
