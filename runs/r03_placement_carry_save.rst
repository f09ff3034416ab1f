R03 Placement after the carry-save rewrite
==========================================

R02 missed 943 ps by 193 ps after repair. The flow maps every ``*`` into a
chain of adders, so the lane, selector and conversion products were written
out as carry-save trees (sum and carry registered in one stage, added in the
next), the lane stages rebalanced within their ten cycles, the selector given
more cycles for its squares and the back-substitution a read register
(commit f18f4fd). The die and flow settings are those of R02.

.. list-table::
   :header-rows: 1

   * - figure
     - R02
     - R03
   * - WNS before placement repair
     - -441 ps
     - -159 ps
   * - WNS after repair (OpenSTA, SS)
     - -193 ps
     - -3.8 ps
   * - TNS after repair
     - -80.7 ns
     - -0.033 ns
   * - synthesized cells
     - 99,578
     - 94,193
   * - utilization after repair
     - 58%
     - 55%
   * - SLVT share
     - 3.7%
     - 0.4%

The flow's own repair ended at +0.16 ps with no failing endpoint. Our OpenSTA
run on ``3_place.odb`` with ``constraints/func.sdc`` (ideal clocks, wires
estimated from placement) reads a few picoseconds worse:

.. code-block:: text

   wns max -3.80
   u_backsub  slack  -3.8  u_backsub/operand_b[21] -> u_backsub/m1_high[30]
   u_convert  slack  -1.2  u_convert/c16_iq_0[18] -> u_convert/c17_iq[33]
   u_invsqrt  slack  -0.7  u_invsqrt/s5_r0[3] -> u_invsqrt/s6_rg_0[18]
   stage e1   slack  200.9
   stage e2   slack  108.8
   stage e3   slack  130.5
   stage e4   slack   50.2
   stage e5   slack  127.7
   stage e6   slack  157.2
   stage e7   slack  104.6
   stage e8   slack  414.5
   stage e9   slack  149.6
   E0         slack  145.5  u_seq/pass_kind[2] -> u_mem_q3/u_macro/ce_in

The three short paths left were the ones still written with ``*``; they were
rewritten in carry-save form after this run (f13b4f0, 3f328e9).

Open after this run:

- E8, the complex sum over the lanes, uses about 56% of the period at
  placement, under the 70% floor of the stage table. It will be judged on the
  routed database, where its wires grow, before any work is moved into it.
- No clock tree, so insertion delay, skew, hold after the tree and the port
  budgets from the real clock arrival are unmeasured.
