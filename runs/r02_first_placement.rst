R02 First placement at four lanes
=================================

The four-lane netlist (R01) was placed with the project's flow on the die that
``flow/die_size.py`` derives from it: 12,268 um2 of cells and 16,543 um2 of
macros at 54% give a core of 284.04 x 187.92 um (die 288.36 x 192.24 um).
Global placement was timing driven, and the flow's placement repair ran at
both corners. The figures below are from OpenSTA on ``3_place.odb`` at SS with
``constraints/func.sdc`` (ideal clocks, wires estimated from placement).

.. list-table::
   :header-rows: 1

   * - figure
     - before repair (``3_5``)
     - after repair (``3_place``)
   * - WNS
     - -441 ps
     - -193 ps
   * - TNS
     - -132.2 ns
     - -80.7 ns
   * - failing endpoints
     - 1,063
     - 922
   * - utilization
     - 55%
     - 58%
   * - SLVT share
     - 0%
     - 3.7%

Repair resized 5,265 instances (4,425 of them to a faster Vt), inserted 157
buffers and 263 hold buffers, and left these worst paths:

.. code-block:: text

   u_backsub  slack -193.2  u_mem_r/u_macro/rd_out[17] -> u_backsub/m1_high[31]
   u_select   slack -181.3  u_select/chunk[0] -> u_select/product_i[39]
   u_convert  slack -157.0  u_invsqrt/out_r1[6] -> u_convert/c11_ph_1[20]
   stage e2   slack  -57.3  e1_m[0] -> e2_a_part[1]
   stage e3   slack -160.6  e2_x_part[1] -> e3_product_part[14]
   stage e4   slack -154.7  e3_pass[0] -> e4_n_part[9]
   stage e5   slack -159.5  e4_pass[2] -> e5_v_part[1]
   stage e6   slack -161.9  e5_pass[1] -> e6_product_i_part[6]
   stage e7   slack  -11.3  e6_product_i_part[9] -> e7_product_i_part[10]
   stage e8   slack +365.6  e7_product_q_part[10] -> u_tree/e8_q_part[3]
   stage e9   slack +170.3  u_tree/e8_first -> e9_acc_i_part[10]
   stage e1   slack +237.2  rd_half -> e1_q_part[6]
   E0         slack +140.8  u_seq/pass_kind[2] -> u_mem_q2/u_macro/addr_in[7]

Diagnosis:

- The back-substitution multiplies the SRAM's read data in the cycle it
  arrives, after about 240 ps of derated clock-to-output.
- The selector squares an 11-bit chunk of a 44-bit sum and adds it in one
  cycle, although it has 128 cycles per candidate.
- In the lanes, E3 to E6 each start from a pass-code compare or carry a
  complete multiplier half with its carry-propagate add, while E8, E9 and E1
  use 61%, 82% and 75% of the period. E8 and E1 are under the 70% floor of the
  stage table.

The fixes go into the RTL: a read register in front of the back-substitution
multiplier, more cycles for the selector's squares, and a lane rebalanced
within its ten stages (pass decode one stage early, carry-save partial
products in the first multiplier stage, the operand select moved out of E6).

The placement picture (``runs/placed.png``) shows the four Q banks along the
north edge in two pairs with a channel each, the capture and working
memories on the west edge, ``u_mem_r`` at the south edge, the lanes (blue) in
the middle under the Q banks and the conversion unit (orange) between the
capture memories and the lanes.

Not done in this run: clock tree, routing, hold at FF after the tree, and the
``signoff`` command's own timing.
