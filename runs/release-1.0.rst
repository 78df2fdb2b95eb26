Release 1.0
===========

Release 1.0 of ``tranent_dpd`` is the final database of run ``full-9b``
(``runs/full-9b.rst``), signed off by the sign-off command with its release
bars at ``10248c7``::

   SIGNOFF PASS tranent_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

How the release was built
-------------------------

The database comes from one ``make signoff`` that started from a clean
checkout of ``9948246`` (run ``full-9``). Stops cut that run short three
times, and each time it went on from its last saved stage, at
``79ea2e5``, ``33cbca0`` and ``2eaed18``. ``full-9``'s own sign-off
failed on two markers on the clock hops' wires (``runs/full-9.rst``). The
hop step was corrected at ``f884368``. ``full-9b`` then took ``full-9``'s
saved ECO route on from there: the clock hops and M1 jumpers, the
threshold-swap rounds, the final stage and the GDS. No single run went
from a clean state to the sign-off without a break. The stages before the
ECO route are ``full-9``'s, at commits whose later changes touch none of
their inputs.

The sign-off ran as ``make signoff-checks SIGNOFF_FLAGS=--release`` from
04:25 to 06:04, in a clean clone of ``10248c7`` beside the locked limits,
with its ``build`` folder on ``full-9b``'s results. The target runs
``signoff run signoff/tranent_dpd.toml -j 11 --release`` beside ``make
views``, ``make views-check`` and ``make own-checks``, and it ended with
status 0. The commits after ``f884368`` up to ``10248c7`` change the
sign-off target's flags, ``runs/signoff.csv``, the README and records,
and none of the sign-off's inputs apart from ``runs/signoff.csv``.

The sign-off's checks
---------------------

In the order they ended::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 104 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 383 s
   PASS  lvs          7 of 7 items passed, 1451 s
   PASS  gatesim      24 of 24 items passed, 1734 s
   PASS  placement    4 of 4 items passed, 1941 s
   PASS  mutants      2 of 2 items passed, 2076 s
   PASS  drc          3 of 3 items passed, 2139 s
   PASS  crossings    9 of 9 items passed, 2600 s
   PASS  electrical   13 of 13 items passed, 3263 s
   PASS  parasitics   3 of 3 items passed, 3266 s
   PASS  slack        36 of 36 items passed, 3271 s
   PASS  corners      11 of 11 items passed, 3271 s
   PASS  rtl          7 of 7 items passed, 3605 s
   PASS  grid         7 of 7 items passed, 3675 s
   PASS  constrained  19 of 19 items passed, 4777 s
   PASS  exceptions   3 of 3 items passed, 4778 s
   PASS  clocks       19 of 19 items passed, 4778 s
   PASS  sdc          24 of 24 items passed, 4778 s
   PASS  power        4 of 4 items passed, 5150 s
   PASS  ir           2 of 2 items passed, 5775 s
   PASS  macros       15 of 15 items passed, 5775 s
   PASS  routing      6 of 6 items passed, 5908 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_chain_cycles=32570 bench_period_cycles=30208 synth_cells=1.1537e+05 die_area_um2=53705 core_area_um2=51668 cell_area_um2=17771 wire_length_um=7.5335e+05 power_mw=111.84 period_ns=1.0172 setup_slack_ns=0.002904 hold_slack_ns=0.000654 timed_endpoints=80212 exceptions=19 excepted_endpoints=1188 max_delays_ns=1 multicycles=3 sweep_us=1969.1 die_aspect=1.5839

The main figures, from the items:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - ``slack``
     - setup +2.9 ps (``func`` at SS), hold +0.65 ps (FF, both modes),
       output hold +3.9 ps (``shift`` at FF, ``ring_out_data[0]``); all 36
       items at or above 0
   * - ``routing``
     - 0 violations, 0 shorts, 0 of 128,221 signal nets open, nothing above
       M7
   * - ``drc``
     - no marker beyond the 16 rules that stock blocks break (48,763
       markers there, not judged), on 114 of the die's 570 windows
   * - ``lvs``
     - 0 shorts, 0 of 128,223 nets open, 0 of 160 ports without a label
   * - ``ir``
     - 1.54% (9.68 mV) on ``VDD`` and 1.49% (9.41 mV) on ``VSS``, limit 3%
   * - ``power``
     - 111.8 mW on the workload in ``func`` at SS, 86.1 mW of it in the
       macros
   * - ``coverage``
     - 98.5% of lines, 96.6% of branches
   * - ``mutants``
     - 29 of 30 (96.7%), control 15 of 20 (75%)
   * - ``goals``
     - chain latency 32,570 cycles, sweep 1,969.1 us, die 53,705 um2,
       aspect 1.584
   * - ``record``
     - every figure within 2% of ``runs/signoff.csv`` (slack within 2% of
       the period)

``runs/signoff.csv`` holds the figures of ``full-9``'s sign-off run with
``--record`` on its own final database, since the sign-off refuses
``--record`` at a release. ``full-9b``'s figures equal them except hold
(0.654 against 0.668 ps) and wire length (753,345.6 against 753,343.1
um).

The sign-off's notes say what it left out or estimated. The SRAM macros
are black boxes with typical timing views only, so the paths through them,
their power and the IR drop are estimates. The kit has no LVS deck, so
``lvs`` traced metal and vias to the cells' pins and extracted no device.
One set of RC rules serves both corners. The multicycle and false paths
at ``constraints/tranent_dpd.sdc`` lines 90, 203 and 204 rest on the
project's proof and assertions, not on the sign-off's.

The project's own checks
------------------------

All passed on the same database, in the same ``make`` run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``views-check``
     - pass: 11 views read, 92 figures within 10 ps (worst 0.01 ps);
       abstract 291.654 x 184.140 um with 158 signal pins and 27 straps of
       each supply on M7
   * - ``check_floorplan`` (routed)
     - pass: core 287.334 x 179.820 um, aspect 1.598, utilization 54.78%;
       160 ports; 8 chains of 1,853 to 1,854 flops; 231 tree nets with
       8,201.1 um on M4 to M7 and 496.1 um on M1 to M3, none in runs over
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
     - pass on the final netlist
   * - ``scan_flush``
     - pass: 8 chains flush on the final netlist with their stitched
       lengths and order; the three damaged copies (cut, swap, short) each
       fail on their own chain

Cross-ratio paths
-----------------

``cross_ratio`` times every path among ``clk_core``, ``clk_smp`` and
``clk_obs`` at SS and FF, capture writes into the SRAMs included. Skew is
the launch clock's arrival at the start point minus the capture clock's at
the end point, in ps. Its summary per corner::

   corner launch    capture    pairs  setup WNS   hold WNS  worst skew  over
   fast   clk_core  clk_obs        1      598.3      186.0         4.1     0
   fast   clk_core  clk_smp      531      536.9      158.1       -34.1     0
   fast   clk_obs   clk_core     170      685.6       20.8       -16.2     0
   fast   clk_smp   clk_core     428      614.3       22.3        37.4     0
   slow   clk_core  clk_obs        1      389.8      317.6       -19.4     0
   slow   clk_core  clk_smp      531      128.9      320.7       -72.1     0
   slow   clk_obs   clk_core     170      379.9      114.7        38.4     0
   slow   clk_smp   clk_core     428      272.3      108.0        64.2     0

Its worst lines by setup slack, hold slack and skew, from
``cross_ratio.csv`` (setup, hold and skew in ps)::

   slow  clk_core clk_smp  setup 128.87 hold 389.85 skew -45.73  u_coef_out.set_data[0]$_DFF_P_ -> u_coef_out.coef_data[0]$_DFFE_PP_/D
   slow  clk_smp  clk_core setup 1691.06 hold 107.97 skew 20.63  u_ref_capture.data_q[28]$_DFF_P_ -> u_ref_ram_0.u_macro/wd_in[60]
   slow  clk_core clk_smp  setup 396.64 hold 375.85 skew -72.12  u_clocking.phase_known$_SDFFE_PP1P_ -> u_coef_out.known_q$_SDFF_PP0_/D
   slow  clk_smp  clk_core setup 1556.63 hold 232.31 skew 64.17  u_ref_capture.data_prev_q[0]$_DFF_P_ -> u_ref_ram_3.u_macro/wd_in[0]
   fast  clk_core clk_smp  setup 536.95 hold 189.11 skew 13.64  u_coef_out.set_data[8]$_DFF_P_ -> u_coef_out.coef_data[8]$_DFFE_PP_/D
   fast  clk_obs  clk_core setup 1816.61 hold 20.83 skew 11.20  u_obs_capture.data_q[10]$_DFF_P_ -> u_obs_ram_1.u_macro/wd_in[42]
   fast  clk_smp  clk_core setup 1744.94 hold 89.79 skew 37.42  u_ref_capture.data_prev_q[0]$_DFF_P_ -> u_ref_ram_3.u_macro/wd_in[0]

Hand-off views
--------------

``make views`` wrote the GDS, the LEF abstract, the four timing models
(``func`` and ``shift`` at SS and FF, each in a session of its own), the
final netlist, the SPEF of each corner and the two SDC files, and ``make
views-check`` read each back. The views themselves are build products in
``build/views`` and are not committed. The insertion that the check read
through the models' clock tree arcs, derated::

   func  FF  clk_core 58.5 to 236.3 ps, clk_smp 174.0 to 243.5, clk_obs 175.3 to 235.9, clk_ring 80.6 to 97.6
   func  SS  clk_core 81.6 to 330.9 ps, clk_smp 265.7 to 364.0, clk_obs 264.1 to 352.7, clk_ring 135.2 to 162.6
   shift FF  clk_scan 66.1 to 246.6 ps
   shift SS  clk_scan 102.0 to 360.8 ps

What was not run, and what is thin
----------------------------------

- ``frozen``, ``rebuilt``, ``antenna``, ``levels`` and ``faults`` had
  nothing to judge, as the sign-off states on each line.
- ``drc`` ran the flow's deck on 114 of the die's 570 windows, as the
  sign-off chooses; the rest of the die was not checked by the deck. The
  M1 jumper step searched the whole die for the one fault class that the
  deck found on earlier runs.
- CI does not rebuild the layout: it runs the function checks and the
  flow through global placement, with another ABC script (``README``).
- Hold at FF passes by 0.65 ps, on a path between two flops, and
  ``clk_core``'s insertion at SS by 3.0 ps. Every path into or out of an
  SRAM rests on its typical view and is an estimate.
