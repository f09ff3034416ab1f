R04 Placement with every product in carry-save form
===================================================

R03 left three short paths, all in products still written with ``*``: the
back-substitution's 24 by 8 partial products, the inverse square root's stage
6 product and a conversion sum. They were rewritten as carry-save trees
(commits f13b4f0 and 3f328e9), with unchanged latencies. The die and the flow
settings are those of R02 and R03.

.. list-table::
   :header-rows: 1

   * - figure
     - R03
     - R04
   * - synthesized logic cells
     - 88,697
     - 87,314
   * - WNS before placement repair
     - -159 ps
     - -67 ps
   * - WNS after repair (OpenSTA, SS)
     - -3.8 ps
     - -1.6 ps
   * - TNS after repair
     - -33 ps
     - -1.6 ps
   * - utilization after repair
     - 55%
     - 55%
   * - SLVT share
     - 0.4%
     - 0.0%

The flow's repair ended at +0.20 ps with no failing endpoint, and hold repair
at both corners at +0.22 ps (327 hold buffers, most at SRAM write-data pins).
Our OpenSTA run on ``3_place.odb`` reads:

.. code-block:: text

   wns max -1.57
   tns max -1.63
   u_backsub  slack   -0.1  acc_i[2] -> acc_i[36]
   u_convert  slack   33.8
   u_invsqrt  slack  253.8
   u_select   slack   44.3
   stage e1   slack  120.2
   stage e2   slack   94.8
   stage e3   slack  116.3
   stage e4   slack    5.7
   stage e5   slack  161.2
   stage e6   slack  125.2
   stage e7   slack   -1.6  e6_product_i_part[3] -> e7_product_i_part[11]
   stage e8   slack  370.2
   stage e9   slack  168.0
   E0         slack  194.4  u_seq/pass_kind[2] -> u_mem_q2/u_macro/addr_in[1]

Placed timing at 943 ps is within 2 ps of met. This is the state the clock
tree and routing start from.

Open after this run:

- E8 uses about 61% of the period, under the stage table's 70% floor, and
  E2 and E9 sit near it. They are to be judged on the routed database.
- No clock tree: insertion delay, skew, hold after the tree and the port
  budgets from the real clock arrival are unmeasured.
- The R03 cell count in the table above is the logic count of its netlist,
  94,193 instances less 5,496 buffers and ties.
