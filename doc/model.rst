Tranent-DPD reference model
===========================

The reference model in ``model/`` computes what ``tranent_dpd`` must produce
for one chain, to the bit. It follows the Arithmetic section of the design
plan step by step: delay search, Farrow filter, regressor terms, normal
equations, normalization with the reciprocal square root, the Cholesky
factor on split-precision lane products, back substitution and coefficient
scaling. The same code generates the solver tables in
``rtl/dpd_tables_pkg.sv`` and the testbench cases in ``tests/cases/``. It
needs Python 3 with numpy, and the tests need pytest.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/dpd_model.py``
     - the bit-exact model, entry point ``run_chain``
   * - ``model/tables.py``
     - root seeds, lane rows, pass schedule and factor-bank addresses
   * - ``model/gen_rtl_tables.py``
     - writes ``rtl/dpd_tables_pkg.sv``
   * - ``model/stimulus.py``
     - multicarrier signal, amplifier models, path delay, quantization
   * - ``model/make_cases.py``
     - writes the cases in ``tests/cases/``
   * - ``model/reference.py``
     - floating-point least squares on the same rows and aligned terms
   * - ``model/accuracy.py``
     - prints the accuracy figures below

Running a chain
---------------

You pass the two reference halves (512 samples each) and the two
observation halves (256 samples each) as complex integers or as rows of
(I, Q), and the ``LOADING`` value in Q30::

   import sys
   sys.path.insert(0, "model")
   import dpd_model
   result = dpd_model.run_chain(ref0, ref1, obs0, obs1, loading=1 << 10)

``result["flags"]`` holds the ``STATUS`` bits 4 to 7, ``result["coef"]`` the
16 coefficients as (I, Q) in Q12, and ``result["lags"]``, ``result["mus"]``,
``result["delay_words"]`` and ``result["residual"]`` the register values.
Intermediate values are kept for debugging: ``search`` (correlations, powers,
peak, fraction), ``xd``, ``terms``, ``entries`` (the accumulated ``E``) and
``solver`` (roots, ``A``, ``L``, pivots, the Q20 solution, ``sigma_m``).
``dpd_model.estimate`` runs the steps after the search with a delay that you
choose.

Generated files
---------------

Both generators are deterministic, and both must be rerun and committed
together with any change to the model::

   python3 model/gen_rtl_tables.py
   python3 model/make_cases.py

``dpd_tables_pkg`` holds ``PASSES_3`` (51) and ``PASSES_4`` (39) and four
functions. ``rsqrt_base(index)`` (31 bits) and ``rsqrt_slope(index)`` (24
bits) return the root tables for index 64 to 255 and 0 otherwise. ``schedule_entry(lanes, lane, pass)`` returns ``{valid, k, j}``,
the entry that the lane accumulates in that pass and writes to its factor
bank at address ``pass``. ``entry_place(lanes, k, j)`` returns ``{valid,
lane, address}``. Each lane accumulates its diagonals first, lowest row
first. The off-diagonals then follow in row order, and an entry is taken
only when both of its diagonals were accumulated in earlier passes,
possibly on another lane. Neither lane count needs an extra pass.

Test cases
----------

Each case has three ``$readmemh`` files, each beginning with a comment that
names the generator. ``<case>.ref.hex`` holds 1,024 words a chain (half 0
then half 1) and ``<case>.obs.hex`` 512 words a chain, each word ``{I, Q}``.
``<case>.exp.hex`` holds 24 words a chain:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - chain number
   * - 1
     - ``STATUS`` bits 4 to 7 that the chain sets
   * - 2, 3
     - ``DELAY_0``, ``DELAY_1``
   * - 4
     - ``RESIDUAL``, Q30 two's complement
   * - 5
     - ``LOADING`` used
   * - 6
     - number of chains in the file
   * - 7
     - 0
   * - 8 to 23
     - coefficients 0 to 15, ``{I, Q}`` in Q12, 0 when withheld

Every chain but chain 33 of ``pivot`` uses the reset ``LOADING`` of
2^-20, and that chain uses 0. The chains of a case are listed in ascending
order, the order of the sweep. Delays are in full-rate
samples, and a half-1 delay that differs from half 0 by one sample stands
for a receiver that samples half 1 at the odd phase.

.. list-table::
   :header-rows: 1

   * - Case
     - Chains
     - Stimulus
     - Flags
   * - ``workload``
     - 5, 6, 17, 40
     - 100 MHz multicarrier signal through four amplifier models, delays
       5.3/6.3, 9.75/8.75, 2.4/3.4 and 12.6/11.6
     - none
   * - ``lags``
     - 0 to 4
     - delays 0/1, 1/0, 14/15, 15/14 and 7.5/3.25, which give searched lags
       of -1, 0, 1, 13, 14 and 15
     - none
   * - ``silent``
     - 3, 4, 9
     - zero reference, zero observation, then a regular chain
     - ``SEARCH_FAIL``, ``SEARCH_FAIL``, none
   * - ``clipped``
     - 20, 21, 22
     - observation stuck at -32768 from sample 100 of half 1, reference and
       observation overdriven and clipped (27% and 46% of the parts at the
       rails), reference at 0.08 of full scale with a gain of 20 and a
       clipped observation
     - ``COEF_CLIPPED``, none, ``COEF_CLIPPED``
   * - ``cond``
     - 30, 31
     - 60 MHz and 30 MHz signals, condition numbers 3.9e6 and 3.3e8
     - none
   * - ``pivot``
     - 32, 33, 34
     - reference at 0.005 of full scale with a gain of 100, where every
       energy ``e`` is 0 and so is the diagonal of the first order-3 term;
       reference at 0.03 of full scale with a gain of 16.7 and ``LOADING``
       0, where every part of the terms of orders 3 to 7 is 0 or -1 and the
       three orders are equal, so that pivot 8 of the factor is 3 and pivot
       9 is -17 in Q30; then a regular chain
     - ``PIVOT_FAIL``, ``PIVOT_FAIL``, none
   * - ``edge``
     - 50, 51
     - half 1 delayed by 16.4, half 0 ahead by 1.3
     - ``SEARCH_FAIL``, ``SEARCH_FAIL``

Behaviour the plan leaves open
------------------------------

The model settles these points, and the RTL must do the same.

* Both halves are always searched. A half whose search fails reports its
  peak lag ``L0`` (-1 or 16) with ``mu`` = 0 in its ``DELAY`` register.
* The first failing step ends the chain, so a withheld chain sets exactly
  one of ``SEARCH_FAIL``, ``SATURATION`` and ``PIVOT_FAIL``, and its
  ``RESIDUAL`` is 0. ``COEF_CLIPPED`` comes with a sent update.
* In the Cholesky factor and back substitution, the lane sums the products
  from zero and the solver subtracts the sum from ``A[k][j]`` or
  ``z[k] >> 10``. The pivot and the residual use the real part of the sum.
  ``z[k]`` is conjugated before it is shifted.

Two checks in the plan can never fire. The fraction's denominator is never
0, because the smallest lag wins a tie, so ``P(L0 - 1) < P(L0)``. A
normal-equation accumulator never saturates, because no entry can exceed
488 x 2 x 20480^2, about 2^38.57. The model keeps both checks.

Tests
-----

You run the model tests with::

   python3 -m pytest -s tests/test_model.py

They take about two seconds. They check the seed rounding against exact
decimal arithmetic, the schedule rules, that the committed package and cases
match their generators, the root's relative error (about 2^-30 at worst over
20,000 sampled inputs and every seed interval's ends), the Farrow filter
against cubic Lagrange interpolation, the search on programmed delays, the
split-precision product, the saturating accumulator, a unit-gain chain, the
solver against a double-precision solve of the same normal equations, the
fixed-point against the floating-point fit, and where the chains of case
``pivot`` fail.

Accuracy
--------

The figures below come from ``python3 model/accuracy.py``. NMSE is the
error of the fitted observation over the 488 rows, relative to the
observation's energy, with the coefficients applied to floating-point terms
aligned at the searched delay.

.. list-table::
   :header-rows: 1

   * - Chain
     - Float NMSE (dB)
     - Fixed NMSE (dB)
     - Largest coefficient
     - Smallest pivot
   * - workload 5
     - -36.12
     - -36.11
     - 1.090
     - 1.30e-3
   * - workload 6
     - -45.31
     - -45.07
     - 1.039
     - 1.36e-3
   * - workload 17
     - -49.53
     - -49.43
     - 1.125
     - 1.43e-3
   * - workload 40
     - -56.58
     - -56.46
     - 1.000
     - 1.43e-3
   * - cond 30
     - -56.23
     - -55.51
     - 1.030
     - 8.18e-5
   * - cond 31
     - -28.12
     - -28.01
     - 2.521
     - 1.89e-5

The fixed-point coefficients lie within 6 Q12 steps of a double-precision
solve of the same accumulated entries on the workload and lags chains, and
within 43 steps on the cond chains.

The search limits the model error. With the programmed delay instead of the
searched one, every workload chain fits to about -65 dB. The parabolic
fraction over 128 rows is off by 0.035 samples RMS and up to 0.15 samples
on the 100 MHz signal, and by about 0.5 samples on the 30 MHz signal of
chain 31.

The reset ``LOADING`` of 2^-20 costs at most 0.4 dB on these chains. Chain
31 fits to -3.6 dB without loading and to -11.2 dB at 2^-26, while 2^-12
costs up to 8 dB on the workload.

Q12 holds the coefficients as long as the reference peaks near full scale.
When you back the reference off while the amplifier sees the same drive, the
coefficients grow as the backoff to the power ``k - 1``. For the class-AB
model the largest floating-point coefficient is 1.03 at full scale, 4.7 at
6 dB and 18.9 at 9 dB of backoff, and the fixed-point NMSE falls from
-59 dB to -41 dB and -37 dB because the 16-bit terms lose precision.
