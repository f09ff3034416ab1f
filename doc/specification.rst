Specification
=============

The adapter fits the coefficients of a decomposed vector-rotation predistorter by
orthogonal matching pursuit (OMP). One capture of 512 transmit and observed
samples goes in, and up to 16 complex coefficients, each with its candidate
index, come out. The block is ``dpd_adapter``, one flat hardened macro on ASAP7
with its core clock ``clk`` at 943 ps (1.06 GHz at SS) and an APB clock ``pclk``
at 10 ns, asynchronous to it. The chip carries four adapters, and each is shared
by two transmit branches.

The inverse square root and the incremental Gram-Schmidt datapath follow the
reference thesis on sparse recovery hardware for sparsity independent
regularized pursuit, section 4.3.2 (the Diagonal Process and Triangular Process
blocks). Where the thesis seeds its Newton iterations with the Quake estimate,
we take the seed from a 48-entry table and use one Newton step. Ports and registers are
in the Interface specification. Floorplan, power grid and clock
tree are in the Physical notes.

Every number format below is exact. The Python reference model
(``model/dpd_model.py``) implements this text bit for bit, and the RTL must
match it bit for bit.

Notation
--------

- ``rnd(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for ``s >= 1``, which rounds
  half up, and ``x * 2^-s`` exactly for ``s <= 0``.
- ``satN(x)`` clamps ``x`` to ``[-2^(N-1), 2^(N-1) - 1]``.
- ``ssatN(x)`` clamps ``x`` to ``[-(2^(N-1) - 1), 2^(N-1) - 1]`` (symmetric).
  It is used for the 18-bit column words, so that the product of two of them
  fits in 35 bits and a sum of 512 of them in 44 bits.
- ``usatN(x)`` clamps ``x`` to ``[0, 2^N - 1]``.
- A format is given by the weight of its least significant bit (LSB).

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - LSB
     - saturation
   * - transmit x, observed y (capture)
     - 16 signed, I and Q
     - 2^-15
     - (input)
   * - power p
     - 32 unsigned
     - 2^-30
     - exact
   * - magnitude m
     - 16 unsigned
     - 2^-14
     - usat16
   * - unit phase u
     - 18 signed, I and Q
     - 2^-16
     - sat18
   * - rotated transmit z, residual r
     - 16 signed, I and Q
     - 2^-14
     - sat16
   * - threshold beta
     - 16 unsigned
     - 2^-14
     - (register)
   * - candidate term a
     - 16 unsigned
     - 2^-14
     - exact
   * - working column w
     - 18 signed
     - 2^-15
     - ssat18
   * - orthonormal column q
     - 18 signed
     - 2^-17
     - ssat18
   * - projection R, residual projection p (I and Q)
     - 24 signed
     - 2^-16
     - sat24
   * - inverse norm 1/R_kk
     - 24 signed (positive)
     - 2^-18
     - sat24
   * - coefficient c (I and Q)
     - 18 signed
     - 2^-14
     - sat18
   * - accumulators
     - 44 signed
     - by product
     - exact (no overflow by construction)

Products are exact. A correlation product (16 by 16 bits) has 32 bits, a
column product (18 by 18 bits, symmetric) has 35, so a sum of 512 products
always fits the 44-bit accumulator.

Capture and conversion
----------------------

A capture is 512 beats of ``{obs_q, obs_i, tx_q, tx_i}`` on ``cap_tdata``
(``tx_i`` in bits 15:0). Beat ``n`` (0 to 511) is sample ``n``. The rules that
frame a capture, arm it and reject it are in the interface specification.

Every accepted beat is converted as it arrives, one sample a cycle, and the
results are packed eight to a word into the capture memories. The observed
sample itself is never stored, because only its magnitude and phase are used.

For observed sample ``y`` and transmit sample ``x``:

1. ``p = yi^2 + yq^2``.
2. If ``p < 2^10`` (the table floor): ``m = 0`` and ``u = (2^16, 0)``.
3. Otherwise ``(r1, e) = invsqrt(p)`` and

   - ``m  = usat16(rnd(p * r1, 39 - e))``
   - ``ui = sat18(rnd(yi * r1, 22 - e))``
   - ``uq = sat18(rnd(yq * r1, 22 - e))``

4. ``zi = sat16(rnd(xi * ui + xq * uq, 17))`` and
   ``zq = sat16(rnd(xq * ui - xi * uq, 17))``, that is ``z = x * conj(u)``.

Both ``m`` and ``z`` can reach sqrt(2) (full-scale corner samples), which is
why ``m`` has two integer bits and ``z`` is Q2.14. For ``p >= 2^10`` the
exponent ``e`` lies between 6 and 16, so every shift above is positive.

Inverse square root
-------------------

``invsqrt(X)`` takes an unsigned 44-bit ``X >= 1`` whose LSB weighs 2^-30 (both
the power ``p`` and the column norm have that weight) and returns an 18-bit
mantissa ``r1`` and an exponent ``e`` with ``1/sqrt(X * 2^-30) = r1 * 2^(e-23)``.

1. ``s`` is the even number, 0 to 42, that brings the leading one of ``X`` into
   bit 43 or bit 42 of ``X << s`` (44 bits). ``e = s / 2``.
2. ``v = (X << s)[43:28]``, 16 bits, so ``v`` lies in ``[2^14, 2^16)``.
3. ``r0 = T[v[15:10]]`` from the table below, 16 bits with LSB 2^-15.
4. ``t = rnd(r0 * r0, 15)``, ``h = rnd(v * t, 14)``, ``g = 3 * 2^15 - h``.
5. ``r1 = rnd(r0 * g, 14)``, 18 bits unsigned with LSB 2^-17.

The table holds ``T[i] = round(2^15 / sqrt((i + 0.5) / 16))`` for ``i`` from 16
to 63 (no entry is a tie):

.. code-block:: text

   16: 32268 31332 30474 29682 28949 28268 27632 27038
   24: 26481 25956 25462 24994 24552 24132 23733 23354
   32: 22992 22646 22315 21999 21695 21404 21124 20855
   40: 20596 20346 20106 19873 19649 19431 19221 19018
   48: 18821 18630 18444 18264 18090 17920 17755 17594
   56: 17438 17285 17137 16992 16851 16714 16579 16448

The Newton step brings the table's 7 bits to about 14. One ``invsqrt`` instance
serves both uses. Conversion owns it while a capture streams in, and the
sequencer owns it once per term during a solve.

Candidates
----------

Candidate ``j = 16 t + b`` (tap ``t`` from 0 to 5, threshold ``b`` from 0 to
15) is the real column

    ``a_j(n) = | m(n - d_t) - beta_b |``

with the tap delays ``d_t`` (0 to 63 samples) and the thresholds ``beta_b`` from
the configuration snapshot. ``m(n) = 0`` for ``n < 0``. The difference is formed
on 17 bits, and its absolute value fits 16 bits unsigned.

Solve
-----

A solve runs terms ``k = 0, 1, ...`` up to the term count ``K`` (1 to 16). The
residual starts as ``r = z``.

Selection
~~~~~~~~~

For every candidate the lanes form ``cI_j = sum_n a_j(n) * ri(n)`` and
``cQ_j = sum_n a_j(n) * rq(n)`` (44 bits, LSB 2^-28). The selector forms
``cI^2 + cQ^2`` exactly and keeps the largest over the candidates not yet
selected. Candidates are visited in index order. The first one not yet
selected starts as the best, even at zero, and a later one replaces the best
only if it is strictly larger, so the lowest index wins a tie. The winner
``I_k`` is masked for the rest of the solve. All 96 candidates are correlated
in every term, and masked ones are ignored by the selector.

Orthogonalization
~~~~~~~~~~~~~~~~~

The selected column enters as ``w(n) = 2 * a(n)`` (working format, exact).

For ``k = 0`` the norm is ``X = sum_n w(n)^2`` (44 bits, LSB 2^-30).

For ``k >= 1`` modified Gram-Schmidt runs twice over ``q_0 .. q_(k-1)``:

1. ``R1_0 = sat24(rnd(sum_n q_0(n) * w(n), 16))``.
2. For sweep ``s = 1, 2`` and ``i = 0 .. k-1``:

   - ``w(n) = ssat18(rnd(w(n) * 2^18 - Rs_i * q_i(n), 18))``
   - then, from the updated ``w``: if ``i + 1 < k``,
     ``Rs_(i+1) = sat24(rnd(sum_n q_(i+1)(n) * w(n), 16))``; else if ``s = 1``,
     ``R2_0 = sat24(rnd(sum_n q_0(n) * w(n), 16))``; else the norm
     ``X = sum_n w(n)^2``.

3. The stored projection is ``R_ik = sat24(R1_i + R2_i)``.

Every sum is the exact 44-bit sum over the 512 samples of the updated ``w``.

Norm floor and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If ``X < 2^22`` (a column norm below 1/16) the solve stops early: it keeps the
``k`` terms already finished, sets the early-stop status, and goes on to
back-substitution. With ``k = 0`` it ends with no coefficient.

Otherwise ``(r1, e) = invsqrt(X)``, and the inverse norm is
``inv_k = sat24(rnd(r1, 5 - e))`` (a left shift by ``e - 5`` when ``e > 5``).
The floor keeps ``e <= 10``, so ``inv_k`` never saturates.

- ``q_k(n) = ssat18(rnd(w(n) * inv_k, 16))``
- ``pI_k = sat24(rnd(sum_n q_k(n) * ri(n), 15))`` and ``pQ_k`` alike.

Residual update
~~~~~~~~~~~~~~~

After every term but the last (``k < K - 1``):

- ``ri(n) = sat16(rnd(ri(n) * 2^19 - pI_k * q_k(n), 19))`` and ``rq`` alike.

Back-substitution
~~~~~~~~~~~~~~~~~

With ``N`` terms finished (``N = K``, or fewer after an early stop), for
``k = N-1`` down to 0 and for I and Q alike:

1. ``acc = p_k * 2^14`` (44 bits, LSB 2^-30).
2. For ``j = k+1 .. N-1``: ``acc = sat44(acc - R_kj * c_j)``.
3. ``d = sat24(rnd(acc, 14))``.
4. ``c_k = sat18(rnd(d * inv_k, 20))``.

Coefficients are sent in that order, ``c_(N-1)`` first and ``c_0`` last (with
``coef_tlast``), each with its candidate index ``I_k``.

Memories
--------

All eight memories are single-port kit macros with a registered read: the data
is valid in the cycle after the address, a write cycle reads the old word, and
the word read after a cycle with ``ce_in`` low is unknown (X). The project's own
simulation model (``rtl/models/``) has exactly that behaviour, because the kit's
models OR each write into the stored word and one type ships none.

In the low-power derivative each macro is clocked through a clock gate whose
enable is its chip enable, so a cycle with ``ce_in`` low brings the macro no
edge. Its model (``lp/rtl.patch``) keeps the rule above: when ``ce_in`` is low
at the falling edge of the macro's clock, the word read last turns unknown a
quarter period after the rising edge that does not come.

A word holds eight samples, sample ``8 * word + slot`` in bits
``32 * slot + 31 : 32 * slot``. Bits a format leaves unused in a slot are
written as zeros.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - slot contents
   * - ``u_mem_tx``
     - fakeram7_64x256
     - ``{zq, zi}``, then the residual ``{rq, ri}``
   * - ``u_mem_obs``
     - fakeram7_64x256
     - ``{16'b0, m}``
   * - ``u_mem_work``
     - fakeram7_64x256
     - ``{14'b0, w}``
   * - ``u_mem_q0`` .. ``u_mem_q3``
     - fakeram7_256x256
     - ``{14'b0, q}``. Column ``j`` in bank ``j mod 4``, rows ``64 * (j div 4) + word``
   * - ``u_mem_r``
     - fakeram_256x64
     - factor, projections and indices, mapped as below

.. list-table:: ``u_mem_r`` map (64-bit words)
   :header-rows: 1

   * - address
     - contents
   * - ``j*(j-1)/2 + i`` for ``0 <= i < j <= 15``
     - ``R_ij`` in bits 23:0
   * - ``128 + k``
     - ``{pQ_k, pI_k}`` in bits 47:0
   * - ``144 + k``
     - ``I_k`` in bits 30:24, ``inv_k`` in bits 23:0
   * - ``160 + k``
     - ``{cQ_k, cI_k}`` in bits 35:0, during back-substitution

Lanes and passes
----------------

``LANES`` is a parameter of the top, 4 by default, and 8 is the other legal
value. Lane ``l`` takes slot ``l`` of every word at eight lanes, and slots
``l`` and ``l + 4`` in two cycles at four. A pass streams the 64 words of one
column through every lane. The lane pipeline is ten cycles from the SRAM
address to the updated accumulator:

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - work
   * - E0
     - ``e0_*`` (sequencer) to the SRAM
     - row arithmetic from the pass descriptor and word counter, bank steering, read or write slot, enables
   * - E1
     - SRAM to ``e1_*`` (lane)
     - clock-to-output, route to the lane, tap word merge and tap select, order of the tap and the threshold (a
       16-bit compare in four levels), held in one copy for each nibble of each operand of the E2 subtract
   * - E2
     - ``e2_*``
     - distance from the threshold: both operands inverted when the tap is below it, one subtract, so that no
       select follows the subtract; operand select by pass flags decoded in E1
   * - E3
     - ``e3_*``
     - first multiplier (scalar times column word), partial products reduced to sum and carry
   * - E4
     - ``e4_*``
     - one add of ``A``, the rounding bit and the negated product
   * - E5
     - ``e5_*``
     - shift by the pass's rounding position, saturation, write-back word, second operand selected
   * - E6
     - ``e6_*``
     - second multiplier (``w*q``, ``a*r``, ``w*w``, ``q*r``), reduced to sum and carry
   * - E7
     - ``e7_*``
     - second multiplier, carry-propagate add
   * - E8
     - ``e8_*`` (adder tree)
     - complex sum over the lanes, carry-save reduction and 44-bit carry-propagate add
   * - E9
     - ``e9_*`` (accumulator)
     - 44-bit add of the tree word to the accumulator, or to zero on the first word of a pass

The latency is part of the static schedule, so timing is closed without adding
stages. The first multiplier has one real channel. The residual update, the
one pass with a complex scalar, issues its Q part in the odd cycle of its
half-rate slot, which has no memory access. Both multipliers form their partial
products without sign extension: each bit of negative weight enters inverted,
and one constant row makes up for the inversions. All sums in E3 to E9 are
taken modulo 2^44, which is exact because no product or accumulator needs
more bits.

No flop in the lanes or the sequencer may drive more than 24 sinks, counted
through buffers and inverters, so registers with wide loads come in copies:

- The sequencer sends ``bc_half`` and ``bc_tap_shift`` as one copy per lane.
  Its threshold index is one-hot. The four one-cycle states that load the
  scalars, the norm and the factor write address and data have copies of
  their state bit, about a dozen loads each, and the term and column counters
  are held twice.
- In a lane, the half select of the read data has one copy per operand
  group (``r`` low and high, ``w``, one per Q bank), and the second operand
  select is one-hot by bank and half.
- Both operands of each multiplier are held three times in E2 and E5. Copy
  ``c`` of the multiplicand feeds partial-product rows ``6c`` to ``6c + 5``,
  and copy ``c`` of the multiplier feeds a third of the columns.
- The pass decodes that steer a word (rounding position, operand choice,
  write bypass) are one-hot registers, copied where one would drive more than
  about 16 bits.

The copies carry a ``keep`` attribute, because synthesis merges registers that
load the same value. Each copy sits in its own ``always_ff`` block, since the
attribute does not keep the bits of one register apart.

The first operand memory of a pass is addressed in E0 of word ``x``. The
second operand (``q_(i+1)``, ``r``) is read three cycles later and waits one
cycle in the lane, so it meets the E5 result at E6. The write-back word waits
one cycle in a write register, so every write of a half-rate pass falls on an
odd cycle, the cycle in which the other memory reads the projection column.

.. list-table:: Passes of one term with ``k`` finished terms, at eight lanes
   :header-rows: 1

   * - pass
     - reads
     - writes
     - rate
     - cycles
   * - correlation, 96 candidates back to back
     - ``m``, ``r``
     - none
     - full
     - 96 x 64 + 10
   * - selector latency and broadcast of the winner
     -
     -
     -
     - 12
   * - first projection (``k >= 1``) or norm (``k = 0``)
     - ``m``, ``q_0``
     - ``w``
     - full
     - 74
   * - fused update and projection, two sweeps
     - ``w``, ``q_i``, ``q_(i+1)``
     - ``w``
     - half
     - 2k x 138
   * - inverse square root
     -
     -
     -
     - about 8
   * - normalization with residual projection
     - ``w``, ``r``
     - ``q_k``
     - full
     - 74
   * - residual update (not after the last term)
     - ``r``, ``q_k``
     - ``r``
     - half
     - 138

A Q bank is read at most once a cycle: a fused pass reads ``q_i`` in even
cycles and ``q_(i+1)`` in odd ones, which matters where both sit in bank 0
(``k`` = 5, 9 and 13). No memory sees a read and a write in one cycle.

A four-term solve comes to about 28,000 cycles at eight lanes, against the
limit of 40,000, and twice that at four lanes against 80,000. A solve is
counted from the cycle after the capture's last beat until ``done``, with
``coef_tready`` held high.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - loads
   * - ``clk``
     - 943 ps
     - 10 ns
     - everything but the APB registers, all eight macros
   * - ``pclk``
     - 10 ns
     - 10 ns
     - ``apb_regs`` and the APB side of the crossings

Both resets are asynchronous active-low inputs. Each is synchronized into its
own domain by ``reset_sync`` (two flops) and used synchronously, because no
ASAP7 scan flop has an asynchronous reset. With ``test_mode`` high the
synchronizer is bypassed, so the reset port controls the flops directly during
scan capture.

A register that the synchronized reset clears still shows its old value at the
first edge at which that reset is high. Each port handshake output is
therefore also held low by the synchronized reset of its domain
(``cap_tready`` and ``coef_tvalid`` by the core's, ``apb_ready`` by the APB
side's). ``reset_sync`` gives that level as its ``hold`` output, which is the
synchronized reset without the scan bypass and is low in test mode.

The crossings are:

- start and irq clear, each a four-phase request (pclk) and acknowledge (clk)
  pair. The core's request synchronizer and edge register are not reset, so
  they follow the request level through a core reset, and the acknowledge is
  the synchronized request level. Only a rising request is an event, so a reset
  of either side alone never makes or swallows one.
- the configuration, which is static from the start write until the solve ends
  (writes are refused in that window) and is copied by the core when the start
  event reaches it.
- status levels (busy, irq, bad capture, core in reset) through ``sync_bit``,
  and the result count, the early-stop flag and the solve's branch, which are
  static while the synchronized busy is low and are copied by the APB side
  when busy falls. BUSY stays set through the ``pclk`` cycle in which COUNT,
  EARLY_STOP and BRANCH are copied, so a STATUS read that shows BUSY clear
  also shows the result. The branch (STATUS.BRANCH) was added in release 1.1
  by an ECO on the routed database of release 1.0 (see the release notes).

The core reset has a minimum width because the APB side learns of it only on
``pclk``. While the core is idle its busy stays low, so no fall of busy reloads
COUNT, EARLY_STOP and BRANCH, and only CORE_RESET (``rst`` through
``sync_bit`` on ``pclk``) clears them. The width follows from the two
synchronizers:

- ``reset_sync`` delays assertion and release by the same two ``clk`` edges,
  so ``rst`` is high for exactly N ``clk`` periods, where N is the number of
  rising ``clk`` edges that sample ``rst_n`` low.
- ``rst`` is seen on ``pclk`` only if a rising ``pclk`` edge falls inside it.
  At the worst phase it rises just after one, so N periods of ``clk`` must be
  longer than one of ``pclk``, which makes N at least 11 (10.373 ns against
  10 ns).
- An asynchronous ``rst_n`` that is low for W is sampled by at least
  W / 943 ps edges, rounded down, because it can fall just after an edge. W of
  one ``pclk`` period plus one ``clk`` period (10.943 ns) always gives N of 11
  or more, with 570 ps to spare at ``reset_sync`` and 373 ps at ``sync_bit``.

``rst_n`` must therefore be low for at least one ``pclk`` period plus one
``clk`` period. A reset that only 10 ``clk`` edges sample, which at the worst
phase is any reset shorter than 10.373 ns, can fall between two ``pclk`` edges
while the core is idle, and then CORE_RESET never rises and the last result
stays (Design review, DR-17). ``presetn`` acts only on ``pclk`` flops and
nothing on ``clk`` samples it, so one rising ``pclk`` edge would do. We keep
the rule of four rising ``pclk`` edges for it, which is what has been tested.

Scan uses eight chains of SDFHx1 flops (``scan_in[7:0]`` to ``scan_out[7:0]``,
``scan_en``, ``test_mode``), inserted after synthesis. SDFHx1 has only QN, so
every chain inverts. No chain mixes clock domains, and none ends on the first
stage of a synchronizer. Every clock gate is an ICGx1 in the ``clock_gate``
wrapper with SE on ``scan_en``, and drives a group of about 10 to 16 flops.
The low-power derivative adds a gate of the same kind in each SRAM wrapper,
which drives the macro's clock pin alone, and one in the conversion, which
drives its whole datapath of about 2,300 flops and is split by the tree step
into copies of at most 24 flops each.

Size
----

The requirements put the adapter at about 50,000 cells plus eight SRAMs, and
the block misses that figure. The plan's first estimates per unit added up to
about 55,000 at eight lanes. The first synthesis counted 152,726 logic cells
at eight lanes (R01), so ``LANES`` is 4, the legal value nearest the
requirements' figure. At four lanes the synthesized netlist of ``dpd_adapter``
has 87,955 cells and that of the patched copy 88,040 (R17), buffers and ties
included and the SRAM macros aside. The size check takes the requirements'
50,000 cells as the planned size and allows 1.5 times that, buffers and ties
aside (75,000 cells), and counts 82,974 and 82,876 such cells, so both miss
it. The frozen RTL already had 82,804 (R08), the compact derivative's
synthesis had 88,426 cells (C4) and the low-power derivative's 88,493 (L2).
The outline is derived from the synthesized netlist (physical
notes, Floorplan).

The table below splits the frozen RTL's 82,804 logic cells by unit. It is
generated by ``scripts/size_table.py`` from the hierarchical netlist of
synthesis (``1_2_yosys.v`` in the results folder).
The plan's estimates are for eight lanes. We halve the lanes' share
(4,500 cells a lane) and keep every other estimate. The adder tree is the only
other unit that depends on the lane count, and only in its carry-save levels,
so it keeps its estimate too. Capture, the crossings and the coefficient output
fall below the synthesis keep size and are flattened into the top. The script
gives each of their gates to the unit whose registers its fan-out reaches, or
else to the unit that drives it, and the rest are the top's own selects.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - first estimate (4 lanes)
     - synthesized
     - flops
     - ratio
   * - APB registers
     - ``u_apb``
     - 1,500
     - 1,778
     - 316
     - 1.2
   * - crossings
     - ``u_cfg``, ``u_rst_core``, ``u_rst_apb``
     - 300
     - 1,282
     - 331
     - 4.3
   * - capture
     - ``u_capture``
     - 1,500
     - 1,973
     - 484
     - 1.3
   * - conversion
     - ``u_convert``, ``u_invsqrt``
     - 6,000
     - 24,721
     - 2,612
     - 4.1
   * - lanes
     - ``g_lane[0..3].u_lane``
     - 18,000
     - 32,310
     - 4,292
     - 1.8
   * - adder tree
     - ``u_tree``
     - 3,000
     - 2,891
     - 181
     - 1.0
   * - selector
     - ``u_select``
     - 2,000
     - 7,428
     - 837
     - 3.7
   * - sequencer
     - ``u_seq``
     - 2,000
     - 3,383
     - 496
     - 1.7
   * - back-substitution
     - ``u_backsub``
     - 2,000
     - 6,361
     - 616
     - 3.2
   * - coefficient output
     - ``u_coef``
     - 300
     - 372
     - 92
     - 1.2
   * - top-level selects
     - ``dpd_adapter``
     -
     - 305
     - 1
     -
   * - all
     -
     - 36,600
     - 82,804
     - 10,258
     - 2.3

The units add up to the size check's count. The netlist holds 87,901
instances, of which 5,089 are buffers and ties and 8 are the SRAM macros.
The four lanes come to 7,970 to 8,146 cells each, and the conversion splits
into 21,138 cells in ``convert`` and 3,583 in ``invsqrt``.

Every unit but the adder tree is larger than its first estimate:

- APB registers. Most of the unit is the 297 configuration flops (16
  thresholds, six taps and the term count) with their write selects.
- Crossings. The core's snapshot of the configuration alone is 297 flops with
  their load selects, which is most of the 1,282 cells.
- Capture. The packing registers hold a whole 256-bit word of the rotated
  transmit samples and the 128 magnitude bits of an observed word, each slot
  with its own write select.
- Conversion. Ten exact multipliers (two squares, four products by ``r1`` for
  the magnitude and phase, four for the rotation) are kept as registered sum
  and carry words to fit the period, and delay lines carry the samples and the
  power beside the 18-stage pipeline (2,301 flops in ``convert``). The inverse
  square root adds its two tables, a 44-bit normalizing shift and two
  carry-save products.
- Lanes. Each lane holds an exact 24 by 18 multiplier in E3 and two exact
  products (18 by 18 and 16 by 18) in E6, and 1,073 flops, among them three
  copies of every multiplier operand and the copied one-hot pass decodes that
  keep each flop within 24 sinks.
- Adder tree. It matches its estimate. At four lanes it needs two carry-save
  levels instead of four, while its two 44-bit carry-propagate adds and its two
  accumulators are the same at either lane count.
- Selector. The exact squared correlation takes two 44-bit absolute values, a
  44 by 8 chunk product for I and for Q in carry-save form every cycle, an
  88-bit energy with its shift and add, an 88-bit comparison with the best
  value, and the 96-bit mask (837 flops).
- Sequencer. The row arithmetic of E0, the 24-bit I and Q scalars, the 64-bit
  factor write data and the copies for fanout (``bc_half`` and
  ``bc_tap_shift`` per lane, state bits, counters held twice) come to 496
  flops.
- Back-substitution. One exact signed 24 by 24 multiplier in carry-save form
  (25 rows of 48 bits) feeds two 44-bit saturating accumulators and the
  rounding to 18 bits, and the unit has 616 flops.
- Coefficient output. The two-entry skid buffer behind the registered ready
  holds two 43-bit beats.
- Top-level selects. These 305 cells were not in the plan. They are the
  256-bit write-data select of ``u_mem_tx`` (capture word or lane word), the
  merge of the two 44-bit operands of the inverse square root and the busy
  register.
