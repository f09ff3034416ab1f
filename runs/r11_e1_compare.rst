R11 The tap-threshold compare in E1
===================================

The RTL of commit 8e227c3, which moves the order of the tap and the threshold
from E2 into E1 (doc/design_review.rst, DR-06), rebuilt from an empty build
folder with the flow of the same commit on 12 threads: synthesis to the final
stage, the ECO stage included. The run answers one question, whether E1 then
reaches the stage table's floor of 70% of the period without taking any other
target below its limit. It then had sign-off's parasitics (``signoff run
--only parasitics``), the project's own scripts on the routed database, and
sign-off's timing and electrical checks (``signoff run --only
parasitics,corners,slack,clocks,electrical``). The whole ``signoff run`` was
not made on it, because the fanout table failed (below).

Flow, by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis to placement (14 minutes)
     - 21 slew nets repaired with 42 buffers after global placement; 567 hold
       buffers
   * - clock tree (5 minutes, estimated wires)
     - register and macro arrivals 304.5 to 346.4 ps after matching (737 delay
       cells); setup -193.2 ps before repair and +1.3 ps after it; 1,929 hold
       buffers
   * - global route (5 minutes)
     - no overflow (16.2% of the resources, M2 32.3%), 722,057 um; 11 buffers
       on 6 slew nets, setup -50.5 ps before repair and +0.5 ps after it, 113
       hold buffers
   * - detailed route
     - 30 minutes, 34.7 GB at peak, 0 markers, 583,140 um, 897,437 vias
   * - ECO, select (2 minutes)
     - setup +29.0 ps and hold +5.7 ps on the stage's own extraction against
       the specified budgets; one net over 95% of the slew limit,
       ``lane_word[83]`` (3 loads, ``u_mem_work``'s read data), split
   * - ECO, apply (17 minutes)
     - one BUFx4 takes one of the three loads; 2 nets routed again, the router
       changed the wiring of 24 nets in all; 25, 25 and 0 markers over three
       passes (13.4 minutes, 34.6 GB); then no pin over the slew limit or 95%
       of it, setup +29.0 ps and hold +0.3 ps against the flow's margins

Sign-off's timing on the extracted database (``signoff run --only
parasitics,corners,slack,clocks,electrical``, -j 4): all four checks pass.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - +29.0
     - +20.5
   * - func
     - TT
     - +141.1
     - +12.6
   * - func
     - FF
     - +192.5
     - +5.4 (``g_lane[3].u_lane/g_e1_r[0].e1_r_part[9]``)
   * - shift
     - SS
     - +95.8
     - +20.5
   * - shift
     - TT
     - +292.3
     - +12.6
   * - shift
     - FF
     - +396.9
     - +5.4

Worst slew 0.302 ns at SS, 0.232 at TT and 0.240 at FF against 0.32.

Our own scripts on the routed database (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``clock_report.tcl``
     - PASS, insertion 317.8 ps, skew 53.3 ps (macros 264.5 to 302.5 ps)
   * - ``stage_table.tcl``
     - PASS, E0 72%, E1 79% (slack 202.0 ps), E2 88%, E3 79%, E4 92%, E5 80%,
       E6 80%, E7 76%, E8 87%, E9 87%
   * - ``fanout_table.tcl``
     - FAIL, 8 flops over 24 sinks: the two order registers of each lane,
       ``e1_below_m`` and ``e1_below_beta``, with 42 to 51 sinks
   * - ``vt_share.py``
     - PASS, SLVT 1.0%
   * - ``scan_shift_sim``
     - PASS, 8 chains
   * - ``xprop_sim``
     - PASS

E1's worst path now runs from ``u_mem_obs``'s read port through the tap
select and the compare tree to ``e1_below_m``, and uses 79% of the period,
against 63% in R10. E2, which lost the select after its subtract, uses 88%
(87% in R10): its worst path now starts at ``e1_below_m``, whose one copy
drives every bit of the subtract. That fanout is the run's miss. Synthesis
folds the operand inversion into the subtract's gates, about three sinks for
each of the 16 bits, so one register for each operand serves 42 to 51 sinks
against the limit of 24. Commit 1a59ac2 holds the order in a copy for each
nibble of each operand, which R12 builds.

The placed database gave E1 77% of the period with ideal clocks, once
``scripts/load_ss.tcl`` kept the clocks ideal before the tree (commit
a9f64a8); before that fix the stage table read arrivals of 15 to 21 ns on a
placed database, since the SDC propagated the clock through one unbuffered net.

Forced hold buffer (``ECO_HOLD_PIN``) on a copy of this routed database, on 8
threads: see the ECO section of doc/physical.rst.
