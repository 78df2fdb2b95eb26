Tranent-DPD integration notes
=============================

``tranent_dpd`` is one flat hard block. You place it with its ``clk_core``
pin at the southwest corner, next to the clock generator, with the
reference tap and the actuators to the north, the observation receiver to
the east and the register ring to the west.

Clocks
------

Drive ``clk_core`` at 983.04 MHz from the chip clock generator and
``clk_ring`` at 100 MHz from the ring. The two are unrelated. The block
makes ``clk_smp`` (divide by 2) and ``clk_obs`` (divide by 4) itself, and its
north and east ports are timed on those clocks. Give every block that
divides ``clk_core`` the same ``div_sync`` pulse, so that all of them see
the same divided edges: when ``div_sync`` is sampled high at a ``clk_core``
edge, the next edge is a rising edge of both divided clocks.

The insertion delay from the ``clk_core`` pin is at most 350 ps to
``clk_core`` registers and 420 ps to ``clk_smp`` and ``clk_obs`` registers
at SS. Balance the actuators' and the receiver's clocks to those figures.

Resets
------

Hold ``rst_core_n`` and ``rst_ring_n`` low for at least 40 ns with both
clocks running. Give one ``div_sync`` pulse while ``rst_core_n`` is low at
power-up, and one after every later core reset, because the block keeps
captures disarmed and the coefficient stream closed until it has seen a
pulse. The dividers run through a core reset, so a core reset alone never
moves the divided edges.

After scan shift, apply a core reset and a ``div_sync`` pulse before you
use the block again.

Test
----

In mode ``shift``, set ``test_mode`` to 1 and ``scan_en`` to 1. Every flop
then shifts on ``clk_scan`` through eight chains from ``scan_in`` to
``scan_out``. The scan flops have only an inverted output, so a chain of
odd length inverts the data that passes through it. The chain lengths and
orders are in ``scan_chains.txt`` in the flow's reports folder. With
``scan_en`` at 0, ``scan_out`` is held at 0 and ``scan_in`` is ignored.

Macros and estimates
--------------------

The 13 SRAM macros have typical timing views only. Timing figures that
rest on them are estimates, derated at SS by the kit's own ratio of SS to
TT cell delay. For static IR drop, count 3 mW for each 256x64 macro,
4.5 mW for each 256x128 macro and 2 mW for each 64x64 register file.

Views
-----

``make views`` writes the hand-off views of the routed block to
``build/views``. Each Liberty model is written in a session with its corner
alone and without the port driving cell, so that the fast model carries the
fast clock-to-output times and the chip adds its own drivers.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tranent_dpd.gds``
     - layout, streamed from the final database
   * - ``tranent_dpd.lef``
     - abstract with pins and blockages
   * - ``tranent_dpd_slow.lib``, ``tranent_dpd_fast.lib``
     - timing models at SS and FF
   * - ``tranent_dpd.v``
     - final netlist
   * - ``tranent_dpd.spef``
     - parasitics of the final layout
   * - ``tranent_dpd.sdc``
     - the block's constraints, mode picked by ``SIGNOFF_MODE``
