R01 First synthesis and the lane count
======================================

The first synthesis of the complete RTL ran at the plan's eight lanes with the
flow's synthesis settings (hierarchical, LVT only, ``-noabc`` and no adder map,
SS libraries). We counted cells as the size check does, without buffers and
ties, from the written netlist (``1_2_yosys.v``).

.. list-table::
   :header-rows: 1

   * - unit
     - cells (8 lanes)
   * - lane, each of 8
     - 12,645 to 13,017
   * - convert
     - 24,446
   * - selector
     - 8,820
   * - backsub
     - 7,230
   * - invsqrt
     - 4,075
   * - adder_tree
     - 3,915
   * - sequencer
     - 3,912
   * - capture, apb_regs
     - 2,310 and 2,313
   * - all instances
     - 161,595
   * - of which buffers and ties
     - 8,869
   * - logic cells
     - 152,726

The plan's estimates were 4,500 cells a lane and about 55,000 in all. Every
multiplier unit came out two to four times larger, the lane because its two
multiplier stages and their I and Q halves are 24 by 18 and 18 by 18 bits with
exact products, and the conversion unit because its eight multipliers are cut
into partial products with a delay line beside them to meet 943 ps.

The rule for the sizing parameter is to take the legal value nearest 50,000
cells. Four lanes remove about 51,000 cells, so LANES is set to 4, which also
brings the netlist under the size check's bound of 1.5 times the locked
planned size (150,000). Eight lanes would not pass it. At four lanes a
four-term solve takes 54,550 cycles in the workload run, 27,275 when scaled to
eight lanes, against the limit of 40,000. The design was synthesized again at
four lanes before the die was sized (R02).

Not done here: the logic count is still about twice the 50,000 of the
requirements. It stays open in signoff/pending as ``logic_cells``.
