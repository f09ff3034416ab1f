R10 Closure rebuild with the ECO stage
======================================

The frozen RTL (commit 4f14b80) rebuilt from the floorplan with the flow of
commit 3706ff0, the clock-stage fix of c83a633 and the ECO and final stages of
96ca76e, on 12 threads, then the whole ``signoff run`` with ``--record`` and
the project's own scripts on the same database. Synthesis was taken from R09's
build folder, since its key (the RTL and the synthesis settings) had not
changed, and every later stage ran afresh.

Changes since R09, each against one of its misses:

- Hold at FF (-1.4 ps on SRAM write data and on ``cap_tdata[55]``).
  ``make hold-error`` measured the flow's last hold (global route, fast
  corner) against sign-off's extraction at FF per path class on R09. The flow
  was at most 11.1 ps optimistic register to register, 17.3 ps at SRAM inputs
  and 23.9 ps at input ports. ``flow/flow.sdc`` now adds 12 ps of hold
  uncertainty at the SRAM clock pins and a minimum input delay of -20 ps at
  the inputs, on top of the 10 ps of ``HOLD_SLACK_MARGIN``.
- Slew at FF (16 pins of one BUFx10 net of 90 loads, ``net7944``, behind an
  AND3 of ``coef_ready``). ``flow/flow.sdc`` bounds every net
  to 48 loads, which design repair obeys at both corners.
- M5.W.3 on a double-width trunk jog. The deck allows only odd multiples of the
  minimum width on M4 to M7, so the trunk rule is now minimum width with
  double spacing, and the clock stage gives it again to every trunk net after
  the tree builder's wire repair has split the trunk (2 nets here).
- The ECO stage is part of ``make final``.

Flow, by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - 17 slew nets repaired with 44 buffers, no net over 48 loads but the
       two clocks; 613 hold buffers (293 in R09)
   * - clock tree (estimated wires)
     - register and macro arrivals 300.3 to 338.6 ps after matching (440
       delay cells); setup -107.8 ps before repair and +22.4 ps after it;
       1,573 hold buffers (1,461 in R09)
   * - global route
     - no overflow (16.2% of the resources, M2 31.8%), 719,578 um; 12
       buffers on 6 slew nets and 1 fanout net, setup +0.7 ps and 105 hold
       buffers after repair
   * - detailed route
     - 80 minutes, 35.4 GB at peak, 0 markers, 582,380 um, 889,555 vias
   * - ECO, select (4 minutes)
     - setup +27.5 ps and hold +5.2 ps on the stage's own extraction against
       the specified budgets; one net over 95% of the slew limit:
       ``net12689``, the 48 SE loads of ``fanout12690``, a BUFx2 that design
       repair put on a scan-enable branch at global route, at 376 ps against
       320. An SLVT BUFx2 in its place reads 324 ps, so it is split.
   * - ECO, apply (45 minutes)
     - one BUFx2 copy takes the far 24 loads; 2 nets routed again, the
       router changed the wiring of 17 nets in all; 53, 15, 15 and 0 markers
       over four passes (35 minutes, 34.7 GB); then 0 pins over the slew
       limit or 95% of it, setup +27.3 ps, hold +1.5 ps against the flow's
       margins

The ECO's edit is the stage's first full-size proof: a one-cell edit routed
with 0 markers in 45 minutes, most of it in the detailed router, which sweeps
the whole block in each pass however small the edit. The forced hold buffer
(``ECO_HOLD_PIN``) was proved on ORFS's small ``gcd`` only (2 nets routed
again, 0 markers); on R09's database the same trial was stopped after its first
pass (39 markers) to leave the memory to this run's router.

Sign-off (``signoff run``, -j 8, 69 minutes) at commit b8118d5:
**SIGNOFF OPEN**, 29 checks pass and ``faults`` is open. Worst slack by mode and corner, from the sign-off's
timing (every TNS is 0):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - +27.2 (``u_backsub/scaled_i[15]``)
     - +14.1
   * - func
     - TT
     - +182.4
     - +7.2
   * - func
     - FF
     - +239.3
     - +5.5 (``g_lane[3].u_lane/e6_pass[1]`` SI)
   * - shift
     - SS
     - +87.9
     - +14.1
   * - shift
     - TT
     - +291.8
     - +7.2
   * - shift
     - FF
     - +390.0
     - +5.5

Every other check passes, among them electrical (worst slew 0.285 ns at SS,
0.264 at TT and 0.279 at FF against 0.32), drc (no deck marker, M5.W.3
included), routing, LVS, equivalence, the RTL comparison, the bench on the RTL
and on both netlists (13 and 18 runs), coverage (99.6% of lines, 98.8% of
branches), mutants (28 of 30, 20 of 20), power (71.32 mW at TT on the
workload), the static drop (VDD 0.78%, VSS 0.62%), clocks (clock-pin slew at
TT 41.2 ps) and rebuilt (the seven committed views equal the ones built from
this database). In ``faults``, seven of eight planted faults are caught:

.. code-block:: text

   OPEN  faults       7 of 8 items passed, 1289 s
   adder_tree_rvt | the command fails without the fault: FAIL: stage_table,
     1 stage(s) with slack at or below zero or under 70% of the period
   SIGNOFF OPEN dpd_adapter (not signed off): 29 passed; open: faults;
     not applicable: frozen, antenna, levels, record

Final database: 89,614 cells (fill and taps aside), cell area 12,599 um2,
56.2% of the core with the macros.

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
     - 16,929
     - +10.0
     - +5.5
     - 0.8, 12.6
   * - SRAM inputs
     - 940
     - +10.2
     - +13.5
     - -11.2, 11.0
   * - input ports
     - 232
     - +10.0
     - +25.0
     - -18.7, -9.3

The SRAM and input margins now leave 13.5 ps and 25.0 ps at sign-off. The
register class, at 10 ps of margin, kept 5.5 ps, though one endpoint read
12.6 ps better in the flow than at sign-off.

Our own scripts on the same database (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``clock_report.tcl``
     - PASS, insertion 313.0 ps, skew 53.0 ps (macros 260.1 to 298.8 ps)
   * - ``stage_table.tcl``
     - FAIL, E1 63% of the period (slack 350.0 ps); E0 72%, E2 to E9 76% to
       91%, every slack positive
   * - ``fanout_table.tcl``
     - PASS, at most 20 sinks (limit 24)
   * - ``vt_share.py``
     - PASS, SLVT 1.0%
   * - ``scan_shift_sim``
     - PASS, 8 chains
   * - ``xprop_sim``
     - PASS
   * - hand-off checks (``make handoff``)
     - LEF pins PASS; Liberty arcs against flat timing PASS at SS and FF

E1 is the miss. Its worst path runs from ``u_mem_q3``'s read port through
three mux levels (AO22, AO22, AO221, all x1) to a lane-3 register. In R09 the
same path arrived at 917.3 ps, with slews of 135 to 249 ps on the mux outputs;
in R10 the mux cells sit closer together, and it arrives at 769.9 ps. The
stage's share follows its wires, and a layout with shorter wires puts it
under the floor. Mending that needs more work in E1 by an RTL change, and the
stage table is the report that would give its reason; it was not made in this
run. Until then the sign-off fault that plants slow adder-tree cells for the
stage table finds the table failing on the clean copy and can't show that it
catches the fault, which is the one row in ``signoff/pending``.

The trunk (``runs/clock_trunk.png``) has three nets from the pin to the tap,
the tree builder's ``wire10652`` among them, each with the trunk rule. It
is routed on M4 (136 um) and M5 (86 um) only, where the plan expected M6 and
M7.
