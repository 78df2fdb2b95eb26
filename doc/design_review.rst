Tranent-DPD design review
=========================

The plan was reviewed against the requirements before design work started,
in three independent passes (ordinary operation, limits and mode changes,
budgets), and a second time by reading the plan and the requirements alone.
Every finding below was shown by a concrete case. The table gives the fix
that the design carries and the test or run that covers it. Bench runs are
named by their plusargs (``test=lags``), model tests by their pytest names
in ``tests/test_model.py``, and flow runs by their record in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At lag 15 the last rows of a half read reference samples of the
       other half, and at lag 0 the first rows wrap to the end of the
       capture. Fourteen wrong rows of 512 raised the model error from
       -59 dB to -26 dB.
     - serious
     - Only rows whose taps and Farrow inputs lie inside their half are
       accumulated. With the sign of SR-1 these are rows 10 to 253.
     - ``test=lags`` (lags 0, 1, 14 and 15 in both halves)
   * - DR-2
     - Gram matrices of real signals have condition numbers of 6e5 to 1.3e7.
       Rounded to 16-bit operands they became indefinite in every case.
     - serious
     - The matrix is normalized to a unit diagonal and the recursion carries
       31-bit values split over the 16-bit lanes (three MACs a product).
     - ``test=cond``, ``test_model.py`` condition-number test, ``test=workload``
   * - DR-3
     - With one held word, the second of two back-to-back ring frames was
       always refused, and streamed writes landed out of order.
     - serious
     - The node holds two command words, copies the previous read's data at
       the command byte, and the controller resends a busy command and
       every later one.
     - ``test=ring`` (back-to-back frames, both held words full)
   * - DR-4
     - Reading 16 coefficients takes 17 frames, and the coefficients change
       every chain, so about one readback in twenty mixed two chains.
     - serious
     - Reads are served from a snapshot loaded in one cycle by a register
       write, and a load during a set's write waits for the set.
     - ``test=ring`` (snapshot read while the next set is written)
   * - DR-5
     - A core reset or a return from ``shift`` left the dividers at a phase
       set by the reset edge, one ``clk_core`` cycle off the chip's in half
       the cases.
     - serious
     - The dividers are never reset and only ``div_sync`` changes their
       phase. Captures and the stream wait for ``div_sync`` after a reset.
       A disagreeing pulse stretches the divided clocks, aborts a capture
       and sets ``PHASE_ERROR``.
     - ``test=reset_core``, ``test=rephase``
   * - DR-6
     - A core reset of about 15 cycles cleared the register file's
       acknowledge before the ring node sampled it, and the held word was
       written again after the reset.
     - serious
     - The acknowledge is a level held until the request falls, each reset
       is synchronized into the other domain, the node discards its held
       words and answers busy during a core reset, and both resets last at
       least 40 ns.
     - ``test=reset_min`` (a minimum-length core reset in each ring cycle of
       a transfer)
   * - DR-7
     - A clipped capture overflowed the 40-bit accumulators and the Farrow
       output.
     - serious
     - The Farrow output is half the reference, the observation is halved,
       the 488-row window keeps sums below 2^39, and the accumulators
       saturate with a flag that withholds the update.
     - ``test=clipped``
   * - DR-8
     - A peak at lag 0 or 15 had no neighbour for the fraction, and a silent
       chain sent zero to the root.
     - serious
     - Lags -1 to 16 are correlated. A peak at -1 or 16, a denominator of 0
       and a zero diagonal withhold the update with a flag.
     - ``test=silent`` (silent chain and edge case)
   * - DR-9
     - Two lanes hold only 128 of the 153 entries and take about 38,000
       cycles.
     - serious
     - The design supports 3 and 4 lanes.
     - synthesis at 3 and 4 lanes, counts in ``runs/``
   * - DR-10
     - A matched delay on the ``clk_core`` branch put the insertion delay to
       the north SRAMs at 366 to 426 ps, over the 350 ps limit.
     - serious
     - No matched delay on the core branch. The divided trees absorb the
       divider delay, the north macros face their clock pins south, and the
       divider control is clocked from the root branch.
     - ``scripts/clock_report.py`` (insertion from the pin and skew per
       domain at SS) and ``scripts/cross_ratio.py`` (every path among the
       three synchronous clocks with its endpoint skew, both corners), run
       by ``make own-checks`` on the final database; on the first tree
       that the flow built, insertion was 500 to 600 ps, so the target is
       not met yet
   * - DR-11
     - Counting a cycle per named stage, the row turnaround reached 16 to 21
       cycles.
     - serious
     - The root seed comes from a 192-segment line and one Newton step. The
       pivot goes from the lane's subtractor straight into the root unit,
       and the scale of ``L[j+1][j]`` issues with the root in the cycle
       that it completes. The measured turnaround is 15 cycles (8 root, 1
       issue, 4 scale, 1 write register, 1 bank write), and was 21.
     - assertion on the 16-cycle bound and immediate assertions on the
       fixed pipeline in ``dpd_solver``, every bench run;
       ``test_rsqrt_error_bound``
   * - DR-12
     - The cycle budget was held to the period and not to the chain
       latency, which was then 33,055 cycles.
     - serious
     - The figure is the chain latency, recounted in the plan with the
       alignment step of SR-2.
     - ``FIGURE chain_cycles`` and ``FIGURE period_cycles`` of
       ``test=workload``
   * - DR-13
     - The SRAMs' typical-only clock-to-output of 218 ps is about 300 ps at
       SS, more than a 10% derate gives.
     - minor
     - The macro arcs are derated by the kit's SS-to-TT ratio at SS, and
       figures that rest on them are marked as estimates.
     - the SDC's macro derate and the SS timing runs

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Observation sample ``m`` matches reference ``2m - D``. The plan's rows
       2 to 247 fit a half only for ``2m + lag``, so at lag 15 row 2 needed
       sample -14, and a search built for the stated rows saw a real delay
       as a negative lag.
     - serious
     - The reference index is ``2m - lag``. Rows 10 to 253 of each half are
       accumulated (488 rows) and the search uses rows 8 to 135.
     - ``test=lags``, ``test_model.py`` search test
   * - SR-2
     - A fractional delay applied to the aliased observation turns aliased
       content by the wrong angle (90 degrees for a component at +150 MHz
       and half a sample), which biases the coefficients.
     - serious
     - After the search, the stored full-rate reference is passed through
       the Farrow filter and the regressor. The observation is used as
       captured. This adds about 2,074 cycles to a chain.
     - ``test=workload`` (wideband signal against the model), model
       comparison with floating point
   * - SR-3
     - The regressor's 1/sqrt(2) input scale was not undone, so an order-k
       coefficient was too large by 2^(k/2), and ``coef_data`` had no
       format.
     - serious
     - The reference is halved instead, so the correction is an exact shift
       of ``2^(1-k)`` in the coefficient scaling. ``coef_data`` is Q12 from
       -8 to +8 and saturates with ``COEF_CLIPPED``.
     - ``test=workload``, ``test_model.py`` unit-gain test
   * - SR-4
     - A row scale with one 16-bit multiply is too coarse: an error of 2^-16
       in the scale turns a pivot of 2^-19 negative or makes it 17 times too
       large.
     - serious
     - The root reaches a relative error below 2^-27, and normalization and
       every scale use a wide multiplier beside the lanes on 31-bit values.
     - ``test_model.py`` root accuracy test, ``test=cond``
   * - SR-5
     - A core reset restarted the dividers at an odd phase while the
       actuators still sampled ``coef_valid``, leaving them 1.017 ns of setup
       where they need 1.02 ns.
     - serious
     - The dividers keep running through a core reset and only ``div_sync``
       changes their phase. A pulse during the power-up reset sets it.
     - ``test=reset_core``

Changes to the plan
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Change and reason
     - Severity
     - Check
     - Covered by
   * - CH-1
     - The recursion forms the Cholesky factor of the normalized, augmented
       matrix with its reciprocal diagonal and applies the inverse factor by
       forward and back substitution, instead of storing the inverse
       factor. With a unit diagonal every entry of the factor is bounded by
       1, so it fits Q30, while the inverse factor grows as the reciprocal
       root of the smallest pivot (about 2^10 here).
     - design
     - cycle budget of the solution and accuracy against floating point
     - ``test=workload``, ``test=cond``, ``test_model.py``
   * - CH-2
     - The search fraction is divided by a small sequential divider in the
       search unit, not through the root, so that the fraction is exact and
       the root stays free for the solver.
     - design
     - search cycle count
     - ``test=lags``

   * - CH-3
     - The ``div_sync`` port register moves from the root branch to a leaf
       of the tree at the origin. On the root branch it arrived 169 ps
       before the mean ``clk_core`` arrival at SS in run ``full-1``, where
       sign-off allows 50.9 ps for a port register, and the port budget
       counts from that mean. Its path to the divider control now launches
       about 200 ps after the capture clock, which the few gate levels
       between them absorbs in the 1,017 ps cycle.
     - design
     - port skew and setup from ``div_sync_q`` to the divider control
     - sign-off ``clocks`` and ``slack`` on run ``full-2``
   * - CH-4
     - The divider control (``phase`` and ``sync_phase``) moves from the
       root branch to leaves of the tree at the origin, leaving only the
       two divider registers on the root branch. On the root branch it sat
       at 112 ps at SS in release 1.0 (run ``full-9b``) against 302 to
       347 ps for the tree's sinks, and ``phase`` feeds ``clk_core``
       registers of the capture control, so those paths carried about
       200 ps of skew inside ``clk_core``. The paths from the control to
       the divider registers now launch about 200 ps after their capture
       clock, through a 2-bit increment, a compare and a mux.
     - design
     - ``clk_core`` skew over every register and macro clock pin but the
       two dividers, and setup into the dividers
     - ``clock_report``, sign-off ``slack``

Review of the changes
---------------------

The changes above (CH-1 to CH-3), the half-rate Farrow filter and terms and
the table-seeded root with one Newton step were reviewed like the plan,
against the requirements and ``doc/plan.rst`` alone. The review modelled
the root, the Farrow filter and the factorization bit for bit and found no
fault there: over every seed-table step the root's error was 2^-30.0, every
pivot stayed positive at condition numbers from 8.9e6 to 1.3e7 and at 1.1e9,
and the fit lost at most 4 dB against a double-precision solve. It counted
the row turnaround at 15 cycles and the sweep at 1.97 ms. It found the
faults below, every one in the plan's text. The RTL already behaves as the
fix states for RC-1 and RC-2, which the plan did not say.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RC-1
     - A core reset of 40 ns ends at 40 ns, while the ring node withdraws
       its request 33 to 43 ns after the reset starts. A register file that
       took the request still high after the reset would replay the held
       word.
     - serious
     - The register file leaves either reset ignoring a request that is
       still high until it has seen it low. The RTL does this, and the plan
       now states it with the timing.
     - ``test=reset_min`` (resets of 40 ns in each cycle of a ring
       transfer)
   * - RC-2
     - With one ``div_sync`` pulse inside a 40 ns power-up reset, a
       ``PHASE_KNOWN`` that the reset held clear would stay clear for good,
       and the block would never capture.
     - serious
     - ``PHASE_KNOWN`` is cleared only in the cycle in which the reset
       starts, so a pulse inside the reset sets it. The RTL does this, and
       the plan now states it and that the pulse comes at least 4 cycles
       after ``rst_core_n`` falls.
     - ``test=reset_core``, ``test=reset_min``
   * - RC-3
     - A ``div_sync`` pulse two cycles long is taken as a second pulse one
       cycle later, which disagrees with the phase and raises
       ``PHASE_ERROR``, holds ``clk_obs`` high for three cycles and aborts
       a capture.
     - minor
     - ``div_sync`` is specified as a pulse of one ``clk_core`` cycle, and
       the plan states what a longer pulse does.
     - ``test=rephase`` (one-cycle pulses only); a long pulse is not run
   * - RC-4
     - After scan shift, a core reset alone leaves the ring node's
       forwarding and frame registers at shifted values, so a byte with
       the frame bit set can go onto the ring.
     - minor
     - The integration notes ask for both resets after scan shift.
     - ``test=shift`` returns from ``shift`` with both resets and checks
       that the ring output is 0 during them. The RTL has no scan path,
       so no run loads shifted values into the ring node.
   * - RC-5
     - The plan places the core reset synchronizer on the root branch of
       the ``clk_core`` tree, but lists only the six divider and phase
       registers as root-branch registers that the skew figure leaves out.
     - minor
     - The clock structure puts the synchronizer on a leaf of the tree.
       The plan's table now says so, and the clock report lists every
       register on the root branch by name.
     - ``scripts/clock_report.py`` on the final database
   * - RC-6
     - The plan's cycle table gave 25,296 cycles for the normal equations
       where 51 x 491 is 25,041, had no row for the 368 cycles of output and
       hand-offs, and did not explain why the period is 314 cycles shorter
       than the latency without its capture.
     - minor
     - The table is corrected, gains the output and hand-off row, and the
       text says that the overlap between chains is not broken down.
     - ``test=workload`` (``FIGURE chain_cycles``, ``FIGURE period_cycles``)
   * - RC-7
     - Where two rows share a lane (rows 1 to 3 on lane 2 at three lanes,
       rows 15 and 16 on lane 0 at four), the plan does not say whether
       ``s(j+1, j)`` or the pivot is accumulated first. Pivot first would
       store ``L[j+1][j]`` more than 50 cycles after the pivot, against 16.
     - minor
     - The turnaround assertion in ``dpd_solver`` bounds every row at three
       lanes in every bench run. The order is not yet written in the plan,
       and four lanes are not run in the bench.
     - turnaround assertion at three lanes; open at four

Review of CH-4 and two interface rules
--------------------------------------

CH-4 and two rules of the interface were reviewed the same way, against
the requirements, ``doc/plan.rst`` and ``doc/interface.rst`` alone: the
outcome of clearing ``ENABLE`` while a chain is captured, and when a core
reset clears ``coef_valid``. The review found the timing of CH-4 closed
(about 730 ps of setup budget at SS into the divider registers, and the
launch 80 to 100 ps after the capture at FF) and the following faults.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RD-1
     - The paths from ``phase``, ``sync_phase``, ``div_sync_q`` and the
       core reset into the divider registers carry about 235 ps of clock
       skew, and the plan did not say that the dividers are left out of
       the ``clk_core`` skew figure or why.
     - minor
     - The plan states the exception and its reason: clocked from the
       tree, the dividers would put the divided sinks past the 420 ps
       insertion limit.
     - ``clock_report``, sign-off ``slack``
   * - RD-2
     - After ``ENABLE`` is cleared, a half of the chain in progress can
       abort, and the rule did not say whether the chain is then captured
       again, waited for or dropped.
     - serious
     - The interface states it: a chain whose first half aborts after the
       clear is dropped, and a second half that aborts is captured again
       when the tap shows the chain.
     - ``test=backpressure`` and ``test=lags`` clear ``ENABLE`` in half 0
       and in half 1; an abort after the clear is not run
   * - RD-3
     - "Its coefficients are sent" contradicts a withheld update, which
       sends nothing.
     - minor
     - The rule now says "unless its update is withheld".
     - none
   * - RD-4
     - A core reset in the middle of a stream, or just after a set is
       complete, lets the stream side take one more word, because it
       leaves reset one ``clk_smp`` edge after the core side.
     - serious
     - The stream side takes the core reset too, so ``coef_valid`` falls at
       the first ``clk_smp`` edge after the reset reaches the core. The
       interface states that a word can still be taken at that edge and
       that the rest of a cut stream is never sent.
     - ``test=reset_core`` and ``test=reset_min``, with the stream idle
       after one set, at both alignments of the reset to ``clk_smp``
   * - RD-5
     - A ring read whose command byte is decoded before the node sees the
       core reset is discarded without the busy flag, and the next read
       frame returns the data of the read before it.
     - serious
     - None yet. It lies in the ring node's handling of a core reset,
       outside these changes, and is listed below.
     - none
   * - RD-6
     - A ``div_sync`` pulse 4 cycles after ``rst_core_n`` falls can shorten
       a ``clk_obs`` period before ``obs_reset`` is set. Pulses repeated
       through the whole reset can leave ``clk_obs`` with no edge while the
       core reset is high.
     - minor
     - None yet. The first case is harmless because the capture is
       disarmed. The second is listed below.
     - none

Checks on the routed design
---------------------------

The review's findings on clocks, hold and supply can only be judged on the
routed design. Each is run by ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Finding
     - Check
     - Last result
   * - Insertion delay from the corner pin (DR-10)
     - ``scripts/clock_report.py`` on the final database with its
       extracted parasitics
     - ``full-1``: 367.9 ps on ``clk_core`` (350), 401.7 ps on ``clk_obs``
       (420), with the earlier tree; ``cts-3``: 343.6 ps on placement
       parasitics
   * - Divided-to-root skew at the cross-ratio endpoints and the SRAM
       capture writes (DR-10)
     - ``scripts/cross_ratio.py`` at SS and FF
     - ``full-1``: 92.5 ps at SS on ``clk_obs`` into the observation SRAMs,
       every pair timed; ``cts-3``: 61.8 ps
   * - SRAM hold against clock skew (the macros need about 50 ps)
     - sign-off ``slack``, hold in both modes at SS, TT and FF
     - ``full-1``: -26.4 ps at FF in shift, most misses at SRAM data pins
   * - Static IR drop with 3, 4.5 and 2 mW per macro
     - sign-off ``power`` and ``ir`` with the macro powers of the limits
     - ``full-1``: not measured, the power run stopped on the netlist name
       clash

Known weaknesses
----------------

These were found by the tests, the runs or by reading the design, and are
not fixed yet.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Weakness
     - Status
   * - The design has about 123,000 placed instances against the planned
       50,000.
     - open; ``runs/size.rst`` gives the structures that need an
       architecture change
   * - Hold misses after extraction at FF, up to 26.4 ps, most at SRAM
       data pins.
     - open; a repair on the routed design against sign-off's parasitics
   * - The delay search's fraction, from 128 rows, limits the fit on wideband
       signals to -36 to -56 dB where the exact delay gives about -65 dB.
     - open; more rows do not fit the cycle budget
   * - Six mutants survive the bench (one over all modules, five in
       control logic), within the bars. A seventh is now caught by
       ``test=rephase``.
     - ``runs/mutants.rst`` argues for each survivor why no port, register
       or cycle count can tell it from the design
   * - From random register values, 13 assertions (``a_ref_word_held`` in
       ``dpd_capture_ctrl`` among them) can fire at the first ``clk_core``
       edges, because the synchronized reset that disables them starts
       random too.
     - the bench switches the assertions on once the power-up reset holds
       every domain, and ``make bench-random`` runs it from random starts
   * - In simulation a divided clock rises a delta after ``clk_core``,
       because it comes from a flop, so a ``clk_smp`` or ``clk_obs``
       register takes the new value of a ``clk_core`` register at a shared
       edge, where the silicon takes the old one. Paths from ``clk_core``
       into the divided domains therefore act one ``clk_core`` cycle early
       in the RTL and zero-delay netlist simulations.
     - open; the tests of the core reset run both alignments of the reset
       to ``clk_smp``, and static timing covers the paths themselves
   * - A ring read decoded before the node sees a core reset is lost
       without the busy flag, and the next read returns older data (RD-5).
     - open
   * - Repeated ``div_sync`` pulses through a core reset can leave
       ``clk_obs`` without an edge while the reset is high (RD-6).
     - open
   * - Yosys dropped the flops of an unpacked array written in a generate
       loop on a gated clock, while Verilator simulated it correctly. The
       solver no longer uses that form; other units were not checked for it.
     - open; the gate-level simulation of the sign-off tool will show it
