R12 Closing run: order copies per nibble
========================================

The RTL of commit 1a59ac2, which holds the tap-threshold order of each lane in
a copy for each nibble of each operand of the E2 subtract (R11's fanout miss),
rebuilt from an empty build folder with the flow of the same commit on 12
threads, synthesis to the final stage with the ECO stage. Then, on the routed
database: sign-off's parasitics (``signoff run --only parasitics``), the
project's own scripts (``make own-checks``), the hand-off views and their
checks (``make handoff HANDOFF_PARASITICS=build/signoff_spef/parasitics
HANDOFF_RUN=R12``, committed in 080970e), ``make hold-error``, and the whole
``signoff run`` with ``--record`` at commit 080970e, whose flow inputs are
those of 1a59ac2.

Flow, by stage (the detailed router was held for 10 minutes while the forced
ECO of doc/physical.rst used the memory, so its time is not comparable):

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - 11 slew nets repaired with 24 buffers after global placement; 599 hold
       buffers
   * - clock tree (estimated wires)
     - register and macro arrivals 302.1 to 339.8 ps after matching (510 delay
       cells); setup -153.6 ps before repair and +0.8 ps after it; 1,490 hold
       buffers
   * - global route
     - no overflow (16.2% of the resources, M2 31.4%); 9 buffers on 6 slew
       nets, setup -44.2 ps before repair and +0.2 ps after it, 146 hold
       buffers
   * - detailed route
     - 0 markers, 581,735 um, 891,345 vias, 34.8 GB at peak
   * - ECO, select
     - setup +32.3 ps and hold +2.3 ps on the stage's own extraction against
       the specified budgets; one hold buffer ahead of
       ``g_lane[1].u_lane/e2_sub`` (SI), and a second driver for 24 of the 48
       loads of ``net12783``, a net with a pin over 95% of the slew limit
   * - ECO, apply (17 minutes)
     - 2 new cells, 4 nets routed again, the router changed the wiring of 19
       nets in all; 60, 18, 18 and 0 markers over four passes (14 minutes in
       the router, 34.5 GB); then no pin over the slew limit or 95% of it,
       setup +32.3 ps and hold +3.6 ps against the flow's margins

Final database: 90,024 cells with the macros (fill and taps aside), 29,353 um2
with the macros, 56% of the core.

Sign-off's timing (``signoff run``, -j 8, at 080970e). Every TNS is 0.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - +32.3
     - +22.1
   * - func
     - TT
     - +181.2
     - +11.2
   * - func
     - FF
     - +254.5
     - +3.6 (``u_tree/g_e8_i[0].e8_i_part[6]``)
   * - shift
     - SS
     - +92.3
     - +22.1
   * - shift
     - TT
     - +285.4
     - +11.2
   * - shift
     - FF
     - +392.0
     - +3.6

Worst slew 0.294 ns at SS, 0.271 at TT and 0.272 at FF against 0.32.

The verdict is **SIGNOFF PASS**: 30 checks pass and ``frozen``, ``antenna``,
``levels`` and ``record`` do not apply, in about 40 minutes. Among them electrical
(the slews above), drc (no deck marker), routing, LVS, equivalence, the RTL
comparison, the bench on the RTL and on both netlists (13 and 18 runs),
coverage (99.6% of lines, 98.8% of branches), mutants (28 of 30, 20 of 20; the
survivors are those of doc/verification.rst, at ``lane.sv`` line 975 and
``sequencer.sv`` line 685), power (71.67 mW at TT on the workload), the static
drop (0.76% on the worse rail), clocks (clock-pin slew 50.1 ps), faults (8 of
8 planted faults caught, the stage-table fault among them) and rebuilt (the
committed views equal the ones built from this database). The figures are in
``runs/signoff.csv``.

The flow's last hold against sign-off's, by path class (``make hold-error``,
global route at the fast corner against FF extraction, endpoints within 60 ps):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - flow worst (ps)
     - sign-off worst (ps)
     - flow minus sign-off, mean and largest (ps)
   * - register to register
     - 16,771
     - +10.0
     - +3.6
     - 0.8, 11.2
   * - SRAM inputs
     - 977
     - +10.4
     - +15.8
     - -12.2, 8.8
   * - input ports
     - 229
     - +10.1
     - +24.3
     - -17.5, -8.3

The register class reads up to 11.2 ps better in the flow than at sign-off, as
in R10 (12.6 ps), and its margin of 10 ps left 3.6 ps at sign-off after the
ECO; the SRAM and input classes keep 15.8 and 24.3 ps.

Our own scripts on the same database (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``clock_report.tcl``
     - PASS, insertion 319.4 ps, skew 44.5 ps (macros 274.9 to 302.5 ps)
   * - ``stage_table.tcl``
     - PASS, E0 72%, E1 82% (slack 168.2 ps), E2 81%, E3 79%, E4 96% (slack
       37.6 ps), E5 81%, E6 79%, E7 82%, E8 85%, E9 86%
   * - ``fanout_table.tcl``
     - PASS, at most 23 sinks (limit 24), an order copy of lane 1
   * - ``vt_share.py``
     - PASS, SLVT 1.0%
   * - ``scan_shift_sim``
     - PASS, 8 chains
   * - ``xprop_sim``
     - PASS
   * - hand-off checks (``make handoff``)
     - LEF pins PASS; Liberty arcs against flat timing PASS at SS and FF

Every stage now keeps its slack and at least 72% of the period. E4 is the
fullest stage at 96% (37.6 ps of slack); in R11 it used 92%.

The trunk (``runs/clock_trunk.png``) has three buffers from the pin to the
tap, the tree builder's ``wire10760`` among them, on M4 and M5.
