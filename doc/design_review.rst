Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
who were given only the requirements and the plan. A second set of cases came
from a later reading of the plan against the requirements. Each row below held
against the plan. The fix is in the specification, and the last column names
the test or run that covers it. Bench runs are named by their ``+test``
argument (verification.rst).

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
       specified. The interface specification now states that a core reset
       clears the result fields only when it cancels a start or a solve, or
       lasts long enough for the APB side to see CORE_RESET (three ``pclk``
       periods).
     - not tested at the ports, stated in interface.rst and the known
       limitations of both releases
