Reference model
===============

``model/dpd_model.py`` is the bit-exact model of ``dpd_adapter``. It follows
the Specification step by step, with one function per
step: conversion, candidates, selection, orthogonalization, normalization,
residual projection and update, back-substitution and the coefficient beats.
It also frames captures by the rules of the Interface specification,
so a beat stream can be fed in as the testbench sends it. All
arithmetic is done on Python integers, and every rounding and saturation is
written out as the specification gives it. A 44-bit accumulator that would
overflow raises an error instead of wrapping.

We use the model in three ways:

- ``python3 model/gen_cases.py`` writes the test cases into ``tests/cases/``.
- ``python3 model/dpd_model.py tests/cases/NAME`` runs one case, prints its
  coefficients and compares them with ``expect.hex``. With ``--trace`` it also
  prints the selected index, norm, inverse norm, residual projection and
  factor column of every term, which is the first thing to compare when the
  RTL disagrees.
- ``python3 -m pytest model/test_model.py`` checks the model and confirms that
  the committed cases are what the generator writes.

A sixteen-term solve takes under a second.

Inverse square root
-------------------

The table seed is exact at the middle of its interval, so its largest relative
error is at the bottom of entry 16, where ``v = 2^14`` against the midpoint
33/32. That gives ``delta = 1 - sqrt(32/33) = 0.0153``. One Newton step leaves
``1.5 delta^2 = 3.50e-4``, always low. The truncation of ``X`` to ``v`` adds at
most ``2^-15``, and the roundings of ``t``, ``h`` and ``r1`` add about
``2.5 * 2^-16 + 2^-17``, so the bound used by the test is ``4.25e-4``. The
worst error measured over every ``v`` and 20,000 random inputs is
``-3.51e-4``.

Because of that error, a sample of unit power is converted slightly low. For
``y = (-32768, 0)`` (``p = 2^30``) the model gives ``r1 = 131026`` with
``e = 6``, so ``m = 16378`` and ``u = (-65513, 0)`` rather than ``2^14`` and
``-2^16``.

Full-scale corners
------------------

Neither ``m`` nor ``z`` saturates at the corners. The largest magnitude is
just below sqrt(2), against a range of 4 for ``m`` and 2 for ``z``, and ``|u|``
never exceeds one.

.. list-table::
   :header-rows: 1

   * - transmit = observed
     - ``p``
     - ``m``
     - ``z``
   * - (32767, 32767)
     - 2147352578
     - 23167
     - (23167, 0)
   * - (-32768, -32768)
     - 2^31
     - 23168
     - (23168, 0)
   * - (-32768, 0)
     - 2^30
     - 16378
     - (16378, 0)
   * - (0, -32768)
     - 2^30
     - 16378
     - (16378, 0)

Test data
---------

The workload captures come from a synthetic power amplifier. The transmit is
complex Gaussian at 9 dB back-off from full scale (0.355 rms), quantized to
Q1.15. The amplifier is a memory polynomial with delays 0 to 2 and orders 1,
3 and 5, whose third-order terms give the AM/AM compression and, through their
imaginary parts, the AM/PM. Its output is divided by the small-signal gain,
gets observation noise of ``2e-4`` rms and is quantized to Q1.15. Sixteen
samples run through the amplifier before the capture starts, so its memory is
filled. Every case uses its own fixed seed, and the generator uses only
Python's own ``random`` module, so the files are the same on every machine.

Note that the selector compares unnormalized correlations, so columns with a
large norm are favoured. In most workloads a high-threshold column (for
example 79 or 95) is taken first and acts as the constant term, and ``m(n)``
itself (candidate 0) comes second. The candidate columns are also highly
coherent (up to 0.998 between neighbouring thresholds), so OMP does not
recover an arbitrary sparse combination. The recovery test uses three
memory taps of ``m`` (candidates 0, 16 and 64), which it does recover.

Case files
----------

Every case is one START and one solve. All files are plain hex for
``$readmemh``, one value a line and without comments.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - contents
   * - ``config.hex``
     - 23
     - TERMS, TAP0 to TAP5, THRESH0 to THRESH15, 8 digits each
   * - ``beats.hex``
     - one per capture beat
     - ``{2'b00, tuser, tlast, tdata[63:0]}``, 17 digits
   * - ``expect.hex``
     - one per coefficient beat, in output order
     - ``{2'b00, tuser, tlast, tdata[63:0]}``, 17 digits. Empty for a solve with no coefficient
   * - ``meta.hex``
     - 4
     - beats sent, coefficient beats expected, EARLY_STOP, BAD_CAPTURE, 8 digits each

Every beat of a capture carries the same ``tuser``. The generator checks each
case against its purpose (for example that candidate 95 wins the first term
of ``winner95``) and stops with an error if the model disagrees.

.. list-table::
   :header-rows: 1

   * - case
     - covers
     - K
     - count
     - EARLY_STOP
     - BAD_CAPTURE
   * - ``workload_0``
     - PA data, branch 0, taps 0 1 2 3 5 8, threshold step 704
     - 4
     - 4
     - 0
     - 0
   * - ``workload_1``
     - PA data, branch 1, taps 0 1 2 3 5 8, threshold step 672
     - 4
     - 4
     - 0
     - 0
   * - ``workload_2``
     - PA data, branch 0, taps 0 1 2 4 6 9, threshold step 640
     - 4
     - 4
     - 0
     - 0
   * - ``workload_3``
     - PA data, branch 1, taps 0 2 3 5 8 12, threshold step 736
     - 4
     - 4
     - 0
     - 0
   * - ``terms16``
     - all sixteen terms, so ``q_(k-1)`` and ``q_0`` share bank 0 at k = 5, 9 and 13
     - 16
     - 16
     - 0
     - 0
   * - ``terms1``
     - one term, no residual update, a single beat with ``tlast``
     - 1
     - 1
     - 0
     - 0
   * - ``winner95``
     - the transmit follows candidate 95 (tap 5, threshold 15), which wins the first term
     - 2
     - 2
     - 0
     - 0
   * - ``fullscale``
     - the four corners of the table above among PA samples
     - 4
     - 4
     - 0
     - 0
   * - ``early_stop``
     - all thresholds 4096 and the taps alternate between delays 0 and 1, so only two columns are distinct and the third term falls below the norm floor
     - 16
     - 2
     - 1
     - 0
   * - ``zero_terms``
     - observed samples and thresholds zero, so the first column is zero and no coefficient is sent
     - 4
     - 0
     - 1
     - 0
   * - ``bad_then_good``
     - ``tlast`` on beat 300, then 520 beats with ``tlast`` only on the last, then a good capture on branch 1
     - 4
     - 4
     - 0
     - 1
   * - ``real_only``
     - weak real signal (1/32 of full scale) with thresholds of 16 b, so the residual and every Q coefficient stay zero and the large inverse norms carry any Q error to the output
     - 2
     - 2
     - 0
     - 0
   * - ``taps7``
     - every tap delay one less than a multiple of eight (7 to 63), so the tap merge reaches into the previous word
     - 2
     - 2
     - 0
     - 0
   * - ``winner91``
     - candidates 95 and 91 planted with the two largest thresholds (threshold 11 above threshold 14), so 91 is selected second, after the mask has been written once
     - 2
     - 2
     - 0
     - 0
   * - ``rounding_tie``
     - every observed sample is (25448, 17193), whose ``p * r1`` lies 109 LSBs below the rounding tie of ``m``, with all thresholds at ``m - 64`` and all taps 0, so one LSB of ``m`` moves the coefficient by about 1.5%
     - 1
     - 1
     - 0
     - 0

Every case but ``terms16`` and ``early_stop`` uses at most four terms, so that
the testbench stays short. The reset thresholds (``b * 1024``) are used by
every case except the four workloads, ``early_stop``, ``zero_terms``,
``winner91``, ``real_only`` and ``rounding_tie``.
