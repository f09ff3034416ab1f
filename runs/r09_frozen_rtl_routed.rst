R09 Frozen RTL routed, streamed and signed off whole
====================================================

The frozen RTL (commit 4f14b80) from its synthesized netlist of R08 to GDS,
with the flow of commit 7646517 on 12 threads (``make final NUM_CORES=12``),
then ``make signoff``: the whole ``signoff run`` in modes ``func`` and
``shift`` at SS, TT and FF on the extracted database, with ``--record``, and
the project's own scripts on the same database.

Changes since R08, each from a finding of R07's sign-off or R08's tree:

- Each clock gate sits at the median of its registers, with a copy where its
  registers split (18 copies); the farthest register came from 112 um to
  24 um of its gate.
- The clock's own cells are SLVT; each SRAM is fed by one buffer at its source
  and one at its pin; matching delays go ahead of a leaf's driver instead of
  after it.
- The macro grid's halo is half the rows' halo, so the rail under the SRAM
  banks has its vias.
- Design repair keeps a tenth of the slew limit in hand.
- Every scan port has its buffer, and the clock port's net keeps the default
  rule (both from R07, first built here).

Flow, by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - 293 hold buffers; setup met after repair
   * - clock tree (estimated wires, ``clock_report.tcl``)
     - insertion 316.6 ps, skew 30.0 ps; 1,461 hold buffers (1,250 in R08);
       setup +2.5 ps after repair
   * - global route
     - no overflow (16.2% of the resources, M2 32%), 718,713 um; +1.3 ps
       setup and 66 hold buffers after repair
   * - detailed route
     - 81 minutes, 34.6 GB at peak, 0 markers after 7 iterations, 581,612 um
   * - final
     - 88,993 cells (fill and taps aside), 10,206 flops, 410 clock gates, 923
       SLVT cells; cell and macro area 29,087 um2, 55.8% of the core

Sign-off (``signoff run``, -j 8, 55 minutes): **SIGNOFF FAIL**. Every check
passes except these:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +14.0 ps at SS; hold -1.4 ps at FF in both modes, three
       endpoints (two ``u_mem_r`` write-data pins and ``cap_tdata[55]`` into
       the capture register); every other corner and mode met
   * - electrical
     - slew at FF in both modes: 16 pins up to 0.3256 ns against 0.32, all on
       one BUFx10 net of 90 loads (``net7944``); SS 0.3119 and TT 0.3101 ns
   * - drc
     - two markers of M5.W.3 (an M5 horizontal width that is an even multiple
       of the minimum) at (116.22, 51.16) and (116.22, 50.87): a jog of the
       trunk's double-width rule
   * - routing, ir, clocks, electrical
     - also marked failed only because their rows in ``signoff/pending`` had
       nothing left to hold: the router's markers, the VSS drop, the
       clock-pin slew and the scan port buffers all pass now

With ``signoff/pending`` brought up to date (the four rows that held nothing
removed, the three misses above listed with their figures), the whole run was
made again on the same database (-j 8, 57 minutes, ``--record``): **SIGNOFF
OPEN**, 25 checks passed, open: drc, slack, electrical; not applicable:
frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults.

Figures from the first run: static drop VDD 0.72%, VSS 0.64% (2.03% in R07);
clock-pin slew at TT 42.7 ps at worst (167.7 ps in R07); port skew of ``clk``
11 ps at SS; power 71.3 mW at TT on the workload, 41.7 mW of it in the SRAMs;
LVS, equivalence, the RTL comparison, the bench on the synthesized and final
netlists (18 of 18), coverage, mutants (28 of 30, 20 of 20), structure and
crossings pass.

Own scripts on the routed database (``make own-checks``, extracted
parasitics at SS):

.. code-block:: text

   sinks        pins  earliest ps    latest ps
   registers    9866        288.9        324.4
   macros          8        274.4        299.6
   insertion 324.4 ps (limit 350), skew 49.9 ps (limit 80)       PASS: clock_report

   stage  E0  E1  E2  E3  E4  E5  E6  E7  E8  E9
   share  78% 76% 85% 79% 91% 82% 76% 77% 85% 92%   every slack positive
                                                                PASS: stage_table
   PASS: fanout_table, at most 20 sinks (limit 24)
   PASS: vt_share, SLVT 1.0% (limit 25%)
   PASS: scan_shift_sim
   PASS: xprop_sim

ECO attempt. ``flow/eco.tcl`` (``make eco-trial``) was then run on the
router's database of R09 on 12 threads. Its extraction gave the same worst
hold as the sign-off (-1.38 ps) and worst setup +14.04 ps, and it chose three
hold endpoints (``u_mem_r`` write data 29, 30 and 33; the third input path of
the sign-off, ``cap_tdata[55]``, had 3 ps or more in the flow's constraints),
the two nets near the slew limit (``net7944``, 90 loads, and
``u_seq/_0924_``) and the two nets on the trunk rule (``net9727``,
``clk_trunk_net_29726``). The five new cells legalized within 9.9 um. The
detailed router's first pass was clean over 20% of the die, then reported
978,447 markers at 38 GB, and the run was stopped. A second trial, which
unlocked the other cells only after routing instead of while the incremental
global route was open, gave the same 978,447 markers at the same point (30% of
the first pass) and was stopped too. In both the router assigned tracks to
every wire of the block (359,730 vertical and 251,456 horizontal). R09's
database is left as the router made it, and its misses stay open in
``signoff/pending``.
