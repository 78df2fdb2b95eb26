Tenth full run
==============

``full-10`` is one ``make signoff`` from a clean checkout of ``ed42714``,
the first layout of the three RTL mends and of the divider control
(``phase`` and ``sync_phase``) clocked from the ``clk_core`` tree. Each
stage runs at 8 threads. It started at 15:30, and this record gives the
stages that it has reached.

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

Not reached yet
---------------

The ECO route, the clock hops and M1 jumpers, the threshold-swap rounds,
the final stage, the GDS, the sign-off and the project's own checks. The
run goes on from the rounds' saved result with ``make eco-route eco-fix
eco-check final gds signoff-checks`` in a checkout at ``/work/full-10``
of ``4525ff3`` or later, whose ``build`` leads to the run's saved stages.
