Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
who were given only the requirements and the plan. A second set of cases came
from a later reading of the plan against the requirements. Each row below held
against the plan. The fix is in the specification, and the last column names
the test or run that covers it. Bench runs are named by their ``+test``
argument (Verification notes).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - At eight lanes a half-rate pass addresses the read of word x at cycle 2x
       and has its update at 2x+6, an even cycle, where the read of word x+3 is
       due. 61 of 64 write-backs collide on the single port.
     - high
     - The write-back word waits one cycle in a write register, so every write
       of a half-rate pass falls on an odd cycle. The cycle budget is unchanged.
     - RTL assertion in the sequencer (no read and write of one memory in a
       cycle), bench ``workload`` and ``terms16``
   * - DR-02
     - Candidate 95 reaches the accumulator at cycle 6,153 and the next pass
       needs the winner's tap and threshold at 6,155. A late winner would build
       the previous best's column.
     - high
     - A fixed selector latency of about 8 cycles is in the schedule and the
       budget.
     - case ``winner95`` in bench ``limits``
   * - DR-03
     - At k = 5, 9 and 13 the last fused pass of sweep one reads q_4 (bank 0)
       and q_0 (bank 0) in one cycle.
     - high
     - The projection column is read in the odd cycle of the half-rate pass, so
       a Q bank is read at most once a cycle.
     - RTL assertion (one read per Q bank a cycle), case ``terms16``
   * - DR-04
     - x = y = (32767, 32767) gives z = (1.414, 0), 29% over Q1.15, and
       x = y = (-32768, 0) gives z one LSB over.
     - high
     - z and the residual are Q2.14, and m is unsigned with two integer bits.
     - case ``fullscale`` in bench ``limits``
   * - DR-05
     - With a toggle or level crossing, an APB reset alone in mid-solve either
       accepts a start in the first access after reset and takes the old busy
       as its acknowledge, or clears a pending irq.
     - high
     - Four-phase request and acknowledge pairs for start and irq clear, a
       sticky irq in the core cleared only by a rising clear request, and
       ``apb_ready`` low for two ``pclk`` cycles after the APB reset.
     - bench ``apb_reset`` and ``core_reset``
   * - DR-06
     - E0 (address register to the farthest macro) and E1 (macro clock-to-output
       and route) come to 400 to 500 ps, short of the 70% floor, and neither
       can take work by retiming.
     - high
     - E0 is launched from the pass descriptor and word counter and does the
       row arithmetic and bank steering. The tap select moves into E1, and so
       does the order of the tap and the threshold, which E2's subtract used
       to find for itself.
     - lane stage table on placed and routed timing at SS: E0 79% and E1 65%
       routed before the freeze (R07), 89% and 81% after the tree of the
       frozen RTL (R08), 78% and 76% routed (R09), 72% and 63% routed (R10,
       a miss: E1's three mux levels from the SRAM read port are wire-bound,
       and shorter wires in R10 gave it 350 ps of slack against 229 in R09).
       The order of the tap and the threshold then moved from E2 into E1
       (8e227c3): 72% and 79% routed (R11), and 72% and 82% routed with the
       order held in a copy for each nibble (R12)
   * - DR-07
     - A gate on 170 flops needs its own buffer level and clocks them about
       70 ps late. A trunk-fed tree does not balance gated branches.
     - high
     - Each gate drives its 3 to 17 clock pins directly as the last tree
       level (an SLVT ICGx3 at the median of its registers, copied where they
       split), clock wires are estimated on M5, the SRAM clocks are hung on
       the register tree by two buffers each, and early leaves get matching
       delay ahead of their drivers.
     - insertion and skew script after the tree and on the routed database:
       skew 58 ps (R06), 91 ps routed (R07), 73 ps (R08), 30.0 ps after the
       tree and 49.9 ps routed (R09); insertion 366 to 396 ps before R09,
       316.6 ps after the tree and 324.4 ps routed in R09 (limit 350); the
       sign-off's clock-pin slew at TT 42.7 ps (R09, limit 60); insertion
       313.0 ps and skew 53.0 ps routed in R10
   * - DR-08
     - The kit models of two macro types OR each write into the stored word,
       and one type ships no model.
     - medium
     - One project model per macro type, used in every simulation.
     - every bench run, four-state reset simulation
   * - DR-09
     - A core reset alone at beat 200 splices the rest of one capture with the
       start of the next, and the result is returned under the wrong branch.
     - medium
     - A capture is good only with ``cap_tlast`` exactly on beat 512 (see
       DR-12 for the recovery rule).
     - bench ``capture_errors`` and ``core_reset``
   * - DR-10
     - A term count of 17 maps column 16 onto q_0, and a count of 0 has no beat
       to carry ``coef_tlast``.
     - medium
     - TERMS accepts 1 to 16 and refuses other writes with ``apb_slverr``. A
       solve with no coefficient gives ``done`` and EARLY_STOP only.
     - bench ``config`` (0, 1, 16, 17), cases ``zero_terms`` and ``early_stop``
   * - DR-11
     - Hold buffers at about 1,930 SRAM inputs, scan and the clock tree add
       about 12,000 cells after synthesis, so a die sized from the wrong lane
       count starts far from 54%.
     - medium
     - LANES is chosen on the synthesized logic count and the design is
       synthesized again at that setting before the die is sized. Unused SRAM
       slot bits are written as zeros.
     - first synthesis record in runs/
   * - DR-12
     - After an early ``cap_tlast`` or a core reset, dropping beats through the
       next ``cap_tlast`` throws away the next good capture, and a driver
       waiting for its result waits forever.
     - high
     - Beats are dropped only after a beat 512 without ``cap_tlast``. After an
       early ``cap_tlast`` or a core reset the next beat is beat 1, and the
       length check rejects what is left of an interrupted capture.
     - case ``bad_then_good`` and the reset case of bench ``capture_errors``
   * - DR-13
     - The core copies the configuration at solve start while an APB write,
       accepted because busy has not yet crossed, may be changing it.
     - high
     - Configuration writes are refused from the START write until the solve
       ends, and the core copies the configuration when the start event
       reaches it.
     - bench ``config`` (writes right after START)
   * - DR-14
     - A core reset during the start handshake either repeats the start (edge
       register reset to 0) or blocks every later start (reset to 1).
     - high
     - The core's request synchronizer and edge register are not reset and
       follow the request level. The acknowledge is the synchronized request
       level. START is refused while the core is in reset.
     - bench ``core_reset`` (reset during the handshake, START during reset)
   * - DR-15
     - The plan does not say how a START pairs with a capture. A bad capture
       could use up the start and leave software waiting forever.
     - medium
     - One START arms one solve, which stays armed through bad captures until a
       good one arrives. ``cap_tready`` is low when no start is armed, except
       while dropping an overlong capture.
     - bench ``capture_errors`` and ``config``

Review of release 1.1
---------------------

STATUS.BRANCH, added in release 1.1 by an ECO, was reviewed in the same way:
the reviewer had no part in the change and was given the requirements, the
plan, the RTL patch and the interface specification. The cases below were
shown on the patched RTL with the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-16
     - A solve on branch 1 ends, START is accepted and the core is armed. A
       core reset of four ``clk`` cycles falls between two ``pclk`` edges, so
       the APB side never sees CORE_RESET, only the fall of the core's busy. The
       core's ``branch`` register has no reset, so STATUS copies 1 into BRANCH
       while COUNT copies 0 (reads 0x020, expected 0).
     - high
     - The sequencer's ``branch`` register is reset with the core, as the count
       is. The ECO carries it as a patch of that register's input.
     - bench ``branch`` (short core resets while armed and in mid-solve)
   * - DR-17
     - A solve ends and the core stays idle. A core reset of four ``clk``
       cycles between two ``pclk`` edges is seen by the APB side neither as
       CORE_RESET nor as a fall of busy, so COUNT, EARLY_STOP and BRANCH keep
       the last result, although the interface specification says that a core
       reset clears them. The same holds for COUNT and EARLY_STOP in
       release 1.0.
     - medium
     - No change to the design, since BRANCH follows COUNT exactly as
       specified. ``rst_n`` must be low for at least one ``pclk`` period plus
       one ``clk`` period (10.943 ns). Then ``rst`` lasts at least 11 ``clk``
       periods, longer than one of ``pclk``, and CORE_RESET always rises. The
       interface specification, the specification and the integration notes
       give this width.
     - ``make reset-width`` (``tests/reset_width_tb.sv``) at the worst phase:
       10.943 ns clears the result, 943 ps and 10 ns keep it

Review of the compact floorplan
-------------------------------

The floorplan of the compact derivative (physical notes, Compact derivative)
was reviewed before its first placement in the same way. The reviewer had no
part in it and was given the requirements, the specification and that section
only, and worked each case below with numbers. Rows DR-18 to DR-33 follow the
order of the findings. The runs are named in the physical notes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - The capture gap has about 4,000 um2 of rows after halos, of which about
       3,080 um2 are left for capture and conversion once the lane field's
       corner and the hold strips are taken out. Those units need about
       3,770 um2 after synthesis, so the gap would be over full.
     - must fix
     - The region plan lets the conversion spill. In C1 it filled the gap,
       the pocket under the column and part of the first pair channel, and
       the back-substitution moved east of ``u_mem_r``, which now faces it.
     - density table per region on the first placement (C2)
   * - DR-19
     - The lane field holds about 6,500 um2 of lanes, adder tree, selector and
       sequencer after synthesis and the conversion's spill, about 63% of its
       rows at global placement against 57% in release 1.0, so a density
       target of 0.66 leaves the lanes little room to cluster.
     - check at placement
     - Global placement at 0.66 and at 0.72 was compared in C1. At 0.72 the
       conversion stayed out of the first pair channel and the placer's
       congestion estimate fell from 1.2% to 0.88% of the tiles, so
       ``PLACE_DENSITY`` is 0.72.
     - C1; global-route overflow of C2
   * - DR-20
     - Every lane reads the magnitude word of ``u_mem_obs`` in E1, the stage
       after the SRAM read register. With ``u_mem_obs`` on top of the capture
       column its read pins lie at y 121 to 137 um, up to 253 um from a lane,
       and the bus would cross the crowded gap.
     - must fix
     - ``u_mem_obs`` and ``u_mem_tx`` change places. The magnitude read pins
       then lie at y 71 to 87 um, level with the lane field, as in release
       1.0.
     - ``flow/compact/macros.tcl``; E1 in the stage table on the routed
       database
   * - DR-21
     - The gap's buses can't leave east past the back of ``u_mem_q0``, so the
       binding cut is the 34 um at y 84 um (about 2,180 vertical tracks on M3,
       M5 and M7), not the 4,500 horizontal tracks along the column.
     - must fix
     - The section counts that cut. With DR-20 the magnitude bus no longer
       crosses it.
     - global-route overflow of C2
   * - DR-22
     - The address pins at the top of ``u_mem_tx`` and ``u_mem_q3`` lie
       160 to 220 um from the sequencer, a single E0 cycle.
     - check at placement
     - Read the E0 paths of the placed and routed database. Register copies
       at the memories are the fix if E0 misses its share.
     - E0 in the stage table (C2)
   * - DR-23
     - ``done`` has about 170 ps for clock-to-output, wire and port buffer
       after its 470 ps budget, the uncertainty and the insertion delay, and
       its register may sit 90 um from the pin.
     - check at placement
     - None planned. The port budget is a sign-off check.
     - signoff timing of the routed database (C2)
   * - DR-24
     - The region table put the APB crossings in the southeast corner,
       including the core's configuration snapshot (297 ``clk`` flops read by
       every lane) and the core reset synchronizer.
     - must fix
     - The table keeps only the APB side and the synchronizers there. The
       placer puts the snapshot by its loads, and in C2 the corner under
       ``u_mem_work`` stayed empty.
     - density table per region (C2)
   * - DR-25
     - Measured from the tap, the farthest clock sinks are the pins of
       ``u_mem_q3`` (about 206 um) and ``u_mem_tx`` (about 180 um), not those
       the section named, and the macro pins spread over about 106 um.
     - check at the tree
     - The section names them. The leaf script balances every macro pin.
     - ``scripts/clock_report.tcl`` after the tree and on the routed database
   * - DR-26
     - The drop estimate scaled release 1.0's figure by pins and strap length
       only, and left out the local drop, which rises with the lane field's
       density. Bounded, that gives about 1.0%.
     - note
     - The section gives the bound.
     - signoff ``ir`` on the routed database
   * - DR-27
     - The 2.88 um gaps between the capture memories and between ``u_mem_q3``
       and ``u_mem_work`` leave two rows between the halos, where port or hold
       buffers could be legalized.
     - note
     - The memories of each stack stand 0.72 um apart, so no row lies between
       their halos. Hard blockages over the two rows were tried first and
       stopped the detailed placement of C1 (tap cells not in rows).
     - ``flow/compact/macros.tcl``, C2
   * - DR-28
     - The region table counted 532 um2 twice, gave the core less macros
       (25,581 um2) for the free rows (about 24,200 um2 after halos), and the
       channels at 25 um instead of 22.9 um inside their halos.
     - note
     - The table is measured on the placed database instead.
     - density table per region (C2)
   * - DR-29
     - The read pins are in the lower third, at the blocked channel mouths, so
       the read-bus repeaters belong in the top rows of the lane field, not in
       the channels above the mouths.
     - note
     - The section says so.
     - global-route overflow of C2
   * - DR-30
     - The sequencer and the selector write ``u_mem_r`` from the lane field,
       behind the macro, about 15 um round its end.
     - note
     - ``u_mem_r`` faces east, toward the back-substitution and its writers,
       where C1 placed them.
     - stage table and signoff timing (C2)
   * - DR-31
     - The scan and test pins move, so the derivative's LEF differs from
       release 1.0's, and the ``pclk`` chain runs about 230 um to the
       southeast corner.
     - note
     - The integration notes give the derivative's own views. Shift runs at
       100 MHz.
     - ``views/compact``; signoff timing in shift mode
   * - DR-32
     - The derivative needs its own targets, or the floorplan check holds it to
       release 1.0's 54% and outline.
     - must fix
     - ``signoff/dpd_adapter_compact.toml`` with its locked limits, and
       ``scripts/check_floorplan.py --plan compact`` (67% within 64 to 70%,
       its outline and arrangement).
     - ``make compact-check-floorplan``, CI's ``ci-early-compact``
   * - DR-33
     - 256.77 um is not on the 0.54 um grid that the section named.
     - note
     - The height is on the row-pair grid and the width, 1.5 times it, on the
       site grid (0.054 um).
     - ``flow/die_size.py``

Review of the power plan
------------------------

The power plan of the low-power derivative (physical notes, Power recovery,
with ``lp/rtl.patch`` and ``flow/lp/clock_tree.patch``) was reviewed before
its first placement. The reviewer had no part in it and was given the
requirements, the specification and the plan only, and worked each case with
numbers. The reviewer compiled small test modules in Icarus and Verilator to
settle four of the cases. Rows marked "holds" are cases that the plan passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-34
     - The models' stale-read guard named a variable ``edge``, a keyword, and
       declared an automatic variable inside ``fork``, which Icarus refuses, so
       the patched models compiled in neither simulator.
     - high
     - The guard is a ``task automatic`` started from ``fork ... join_none``.
     - the bench on the patched copy; ``make sram-guard`` in Icarus and
       Verilator
   * - DR-35
     - 17.4 of the estimated 20.1 mW come from the kit Liberty's clock-pin
       energy, charged whatever ``ce_in`` is. Without it the estimate is
       69.7 mW, over the goal of 64.0.
     - note
     - The goal is the specification's, measured on the kit's models, and is
       met. The physical notes and the README give the saving in two parts,
       the macros' clock pins and the logic, so that the chip team can weigh
       the first against its memory.
     - sign-off power of L1 and L2 (50.46 mW), split by
       ``scripts/power_breakdown.py``
   * - DR-36
     - The chip enables now end at the gate's ENA, whose clock arrives a gate
       delay before the macro's and which has the latch's setup, so each E0
       enable path loses some tens of ps at SS.
     - medium
     - None in the RTL: the enables had about 300 ps of slack at ``ce_in`` in
       R16. The layout times the gates' enables.
     - signoff timing at SS; the eight gate enables are listed in the L2
       record (143.6 ps or more at SS)
   * - DR-37
     - Where no matching buffer absorbs the gate's delay, a macro launches
       later and E1 loses the difference.
     - low
     - The matching targets the macro pin through the gate, as it did through
       the pin buffer.
     - tree step's macro arrivals and the stage table (L2: E1 at 88%)
   * - DR-38
     - The guard's period was the shortest interval seen between two edges:
       off until two edges in a row, a cycle late while the shortest seen was
       2T, and false unknowns after the bench slows the clock.
     - medium
     - The guard acts at the falling edge when ``ce_in`` is low, and takes
       the period from the high phase that just ended, so it needs no history
       and follows a change of period.
     - ``make sram-guard`` (first access, period change, late read)
   * - DR-39
     - The guard cleared its flag with a blocking write at the edge, which
       raced the read word's update, and Verilator sampled the old word one
       cycle late.
     - low
     - The flag is cleared with a nonblocking write, with the word.
     - ``make sram-guard`` in both simulators
   * - DR-40
     - First access after idle, after reset and at power-up: the gate passes
       the edge of a cycle whose enable was high in the low phase before, and
       stays closed during reset.
     - holds
     - none
     - bench ``core_reset``, ``apb_reset``; ``scripts/xprop_sim`` on the L2
       netlist
   * - DR-41
     - Back-to-back write and read of one memory, and the half-rate passes,
       are clocked as before.
     - holds
     - none
     - bench ``workload`` and ``terms16``
   * - DR-42
     - Scan shift clocks every macro through SE. In capture a macro gets an
       edge only with its chip enable, so the eight gates' enable stuck-at-1
       faults cannot be tested by scan.
     - note
     - none; no ATPG is run for the block
     - ``scripts/scan_shift_sim`` on the L2 netlist
   * - DR-43
     - Hold at FF into the macro pins changes by a few ps, and the gate's
       enable gains hold margin.
     - holds
     - none
     - signoff timing at FF (L2: +6.7 ps)
   * - DR-44
     - A stuck-on gate enable changes no output, so neither the bench nor the
       mutants see it, and power stays under the goal.
     - medium
     - An own test counts each macro's clock pulses against its chip enable on
       the workload.
     - ``make macro-clock-pulses``, which fails on
       ``tests/cases/faults/sram_gate_stuck_on.patch``
   * - DR-45
     - The conversion's held outputs and its operand to the inverse square root
       must never be read while their valid is low, in particular at the
       top-level operand merge.
     - low
     - The merge takes the conversion's operand only with its valid
       (``rtl/dpd_adapter.sv``). A formal comparison of the conversion
       before and after the gate, by induction over its stages, proves the
       outputs equal under their valids.
     - ``make convert-gate-proof``
   * - DR-46
     - RTL-to-netlist equivalence holds as for the lanes' gates, but does not
       show that the derivative behaves as the compact one.
     - holds
     - none for equivalence; see DR-45
     - signoff ``equiv`` on the patched copy (L2)
   * - DR-47
     - Groups around the median of the registers left can be empty once the
       middle of the conversion is taken.
     - medium
     - A group grows from the register farthest from the median and takes its
       nearest registers, at most 16 within 30 um (24 within 40 um in L1,
       which left nine clock pins over the round's threshold). The first tree
       of L1, with
       the median rule and at least one register a group, split the
       conversion into 791 copies and was stopped.
     - tree step of L1: 105 copies, farthest register 39.5 um from its gate;
       L2 at 16 within 30 um: 167 copies, 25.7 um
   * - DR-48
     - The SRAM gate was placed before the tree as movable and could drift from
       the macro pin.
     - low
     - The gate is fixed once legalized, and the tree step reports its
       distance from the pin.
     - tree step of L1 and L2: 2.6 to 2.7 um
   * - DR-49
     - The conversion gate's enable reaches about 100 copies with slack to
       spare, even from the capture unit's valid.
     - holds
     - none
     - signoff timing at SS (L2)
   * - DR-50
     - The conversion saving estimate leaves out about 0.8 mW of leaf-net
       switching, so it is low.
     - holds
     - none
     - sign-off power of L1
   * - DR-51
     - The specification said that every clock gate drives 10 to 16 flops and
       that a read after a cycle with ``ce_in`` low is unknown, which no longer
       holds as written for the derivative.
     - low
     - The specification's Memories and Scan sections describe the
       derivative's gates and model.
     - specification
