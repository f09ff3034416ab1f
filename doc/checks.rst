Project checks
==============

The ``signoff`` command judges timing, layout, equivalence and the testbench,
but several targets of the specification are outside it. We measure those with
six short scripts in ``scripts/``. Each prints a small table and ends with one
line, ``PASS: NAME`` or ``FAIL: NAME``, and exits non-zero on a miss. A script
that can't find or read its inputs also fails.

.. list-table::
   :header-rows: 1

   * - script
     - measures
     - target
     - reads
   * - ``clock_report.tcl``
     - insertion delay and skew of ``clk``
     - at most 350 ps and 80 ps
     - database after the clock tree or after routing
   * - ``stage_table.tcl``
     - worst path of each lane pipeline stage E0 to E9
     - slack above zero, at least 70% of the period
     - routed database
   * - ``fanout_table.tcl``
     - sinks of every flop in the lanes and the sequencer
     - at most 24
     - routed database or a netlist
   * - ``vt_share.py``
     - SLVT cells among all standard cells
     - at most 25%
     - final netlist
   * - ``scan_shift_sim``
     - shift through every scan chain
     - pattern out of each ``scan_out`` after the chain length
     - final netlist and the chain description
   * - ``xprop_sim``
     - unknown control outputs after reset
     - none
     - RTL, or the final netlist

``make own-checks`` runs all six on the routed database of ``build/flow``
(``6_final.odb`` with ``6_final.spef``, ``6_final.v`` and the chain list),
writes each report to ``build/checks/``, prints each verdict line and fails
when any script fails. ``CHECK_RESULTS``, ``CHECK_REPORTS`` and ``CHECKS_OUT``
point it at another routed database, and ``make signoff`` runs it on all
three: release 1.0's, the ECO's of release 1.1 (``build/eco1``, whose chain
list has the new flop in chain 7) and the compact derivative's
(``build/compact``). It runs beside and after the whole ``signoff`` runs, and
the target fails when any of them does. The planted faults of the scripts are
in release 1.0's configuration and run there. An item that an own script
misses and that stays open is a row of ``tb/pending`` with a key of the
project's own (``lp_stage_table:E0``), since the signoff command reads a
row keyed by a configuration's name as one of its own checks.

Four more scripts serve the floorplan and the reset rules, outside the own
scripts:

- ``scripts/check_floorplan.py`` holds a placed database and the flow settings
  to the floorplan and scan targets, release 1.0's (``--plan release``) or the
  derivative's (``--plan compact``: 64% to 70% starting utilization, a die of
  at most 44,000 um2 and its macro arrangement). ``make ci`` runs it on the
  global placement of both.
- ``scripts/density_table.py`` measures the cell area against the free rows
  per region, in bins of a fiftieth of the core width.
- ``tests/reset_width_tb.sv`` (``make reset-width``, in ``make ci``) gives the
  patched RTL idle core resets at the worst phase against ``pclk`` and fails
  unless the minimum width of ``rst_n`` clears COUNT, EARLY_STOP and BRANCH.
- ``tests/port_reset_tb.sv`` (``make port-reset``, in ``make ci``) holds the
  port handshakes of release 1.0's RTL and of the patched copy to the rule
  that no port accepts a transfer while the logic behind it is in reset.
- ``tests/slew_round_guard.tcl`` (``make compact-check-slew-round
  SLEW_GUARD_ODB=NAME``) runs the final test of the compact derivative's slew
  round (``flow/slew_eco.tcl``, Physical notes, Closure of the derivative) on
  any database of the flow folder. It reads the round's settings, procedures
  and REPORT section as text and runs them unchanged, except that its SPEF
  goes elsewhere, and it fails (FLW-0959) when a pin is over the slew limit
  of 320 ps in the flow's extraction. It is not part of ``make ci``, since it
  needs a routed database.

Port handshakes at a reset
--------------------------

The port reset testbench samples every port 1 ps before each rising edge of
its clock and models each synchronized reset as the two flops of
``reset_sync``. It runs three scenarios in sequence:

- ``stream``: five core resets with a capture streaming, and six with the
  solve's coefficient beat held on offer by a low ``coef_tready``, which the
  sink raises between the second and third ``clk`` edges of the reset.
  ``cap_tready`` and ``coef_tvalid`` must be low at every edge at which the
  synchronized reset is high, and no beat may be taken after the second edge.
- ``apb``: 24 APB resets, 4 to 7 ``pclk`` periods long at three phases, each
  with a read or a write of TERMS whose access phase would end at the third
  ``pclk`` edge that samples ``presetn`` low. ``apb_ready`` must be low through
  the reset and the two cycles after it, the held access must complete at the
  next edge, and a held write must then take effect.
- ``status``: 16 solves of ``tests/cases/terms1`` that an APB reset of 4 to 7
  periods meets while armed, with STATUS read back to back from the end of the
  reset, starting on either of the two cycles of an access. The first read
  with BUSY clear must show COUNT, EARLY_STOP, BRANCH and BAD_CAPTURE as a
  read two accesses later does, and as a solve without an APB reset does.

A trial that does not reach the state it tests (for example no coefficient
beat on offer at the second edge) is a miss. The run prints a line for each
scenario and one verdict line, and it fails on any miss and on a time-out.
``PORT_RESET_RTL`` names other RTL folders, and
``PORT_RESET_ARGS=+scenario=NAME`` runs one scenario. Both RTLs take about
80 s: two builds of 20 s, then both simulations side by side.

On the RTL before commit 1a8154d, which holds the three handshakes low by the
synchronized reset and BUSY set through the copy of the result, each scenario
failed when run alone, with the same counts on both releases:

.. list-table::
   :header-rows: 1

   * - scenario
     - misses
     - printed
   * - ``stream``
     - 22
     - every trial: ``cap_tready high at clk edge 3 of a core reset,
       cap_tvalid 1`` or ``coef_tvalid high at clk edge 3 of a core reset,
       coef_tready 1``, and one beat taken after edge 2
   * - ``apb``
     - 72
     - every access completed at edge 3, and for a write ``apb_ready high at
       pclk edge 3 of an APB reset, a write completed`` and ``the write
       completed at pclk edge 3, and TERMS reads 0x00000004``
   * - ``status``
     - 24
     - ``apb_ready`` high at edge 3 in all 16 solves, and in 8 of them, one of
       each pair of start cycles, ``the first read with BUSY clear is
       0x00000002, and a read two later 0x00000102`` (``0x00000122`` in
       release 1.1)

With only the BUSY part undone (the earlier ``cfg_sync.sv`` in the present
RTL), ``stream`` and ``apb`` passed and ``status`` failed with the 8 early
reads alone.

Timing scripts
--------------

The three OpenROAD scripts share ``scripts/load_ss.tcl``. It reads the SS
Liberty of the LVT, RVT and SLVT cells with the three SRAM views, the design
(``ODB``, or ``NETLIST`` with ``TOP``), and ``constraints/func.sdc`` (or
``SDC``), with every clock propagated. Parasitics come from ``SPEF`` if set,
else from ``6_final.spef`` beside a ``6_*.odb`` database, else they are
estimated from placement with clock wires on M5. The first line of each report
says which was used. Run them from the project root:

.. code-block:: sh

   results=build/flow/results/asap7/dpd_adapter/base
   ODB=$results/6_final.odb openroad -exit -no_init -no_splash scripts/clock_report.tcl
   ODB=$results/6_final.odb openroad -exit -no_init -no_splash scripts/stage_table.tcl
   ODB=$results/6_final.odb openroad -exit -no_init -no_splash scripts/fanout_table.tcl

Note that a pipe into ``tee`` (for ``runs/stage_table.txt``) needs
``set -o pipefail`` to keep the exit status.

Clock report
~~~~~~~~~~~~

The sinks are the clock pins of every register and SRAM macro clocked by
``clk``, through the clock gates. Clock gate pins are not sinks. For each sink
we take the late rising arrival from the clock port, derated as the SDC
derates it. Insertion delay is the largest arrival, and skew is the largest
minus the smallest. Both come from the same late analysis, so the 5% OCV
derate is not counted into the skew a second time. The report can be run
right after the tree (``4_cts.odb``) and again on the routed database.

The script then measures the same arrivals of ``clk`` and ``pclk`` at FF for
the chip, which balances its registers to them. It starts itself again in a
second openroad session on the FF Liberty (``scripts/corner_liberty.tcl``),
because with both corners loaded the fast corner is timed with slow delays.
The FF session reads the parasitics of the SS part, or ``FF_SPEF`` if set. A
table gives the earliest, mean and latest arrival and their spread for the
registers and the SRAM clock pins of each clock at both corners. The verdict
is still the SS insertion delay and skew alone. If the FF session stops or
gives no arrivals of either clock, the script fails.

Stage table
~~~~~~~~~~~

Each stage is the set of paths between two groups of cells, and the table
gives the worst of them:

.. list-table::
   :header-rows: 1

   * - stage
     - from
     - to
   * - E0
     - ``e0_*`` registers under ``u_seq``
     - SRAM macro input pins, clock pin aside
   * - E1
     - SRAM macros (clock pin)
     - ``e1_*`` registers under ``g_lane*``
   * - E2 to E7
     - ``e(N-1)_*`` registers under ``g_lane*``
     - ``eN_*`` registers under ``g_lane*``
   * - E8
     - ``e7_*`` registers under ``g_lane*``
     - ``e8_*`` registers under ``u_tree``
   * - E9
     - ``e8_*`` registers under ``u_tree``
     - ``e9_*`` registers under ``u_tree``

A register belongs to stage N when the last part of its instance name, after
the module path and any generate block, starts with ``eN_`` (for example
``g_lane[2].u_lane/e3_a_i[5]$_DFF_P_``). The share of the period that a stage
uses is (period - slack) / period, the period at which that stage alone would
just meet setup. A stage passes with positive slack and a share of at least
70%. A stage with no register or no path fails.

Yosys names a flop after the port that it drives when there is one, so a stage
register that drives a module output of another name loses its ``eN_`` name
and drops out of the table. The RTL keeps such outputs named after the stage
(``e7_product_i``) to avoid that.

Fanout table
~~~~~~~~~~~~

For each flop under ``g_lane*`` or ``u_seq`` the script follows every net from
its outputs through buffers and inverters (Liberty ``is_buffer`` or
``is_inverter``) and counts the first other input pins and output ports that it
reaches. A scan flop's next ``SI`` counts as a sink. The table lists the worst
20 flops with the buffers and inverters passed on the way.

Netlist scripts
---------------

``reports`` is the flow's reports folder beside ``results``
(``build/flow/reports/asap7/dpd_adapter/base``).

.. code-block:: sh

   scripts/vt_share.py $results/6_final.v
   scripts/scan_shift_sim $results/6_final.v $reports/scan_chains.txt
   scripts/xprop_sim
   scripts/xprop_sim --netlist $results/6_final.v

The two simulations run Icarus Verilog (``iverilog -g2012``) with the kit cell
models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell`` and the SRAM models
of ``rtl/models``. Icarus rejects the edge-sensitive ``ifnone`` paths in the
kit models, so ``scripts/asap7_models.py`` writes a copy without the specify
blocks into the scratch folder, ties the ``delayed_*`` pins that the timing
checks would drive to their ports, and adds the L and SL flavours of every
cell. The models then have no delays. Scratch files go to
``build/scripts/scan_shift_sim`` and ``build/scripts/xprop_sim``.

SLVT share
~~~~~~~~~~

Cells are counted by their suffix (``_SL``, ``_L``, ``_R``) in the netlist.
Tap, fill and decap cells are left out, and so are the SRAM macros. Any other
cell name fails the check.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The chains come from ``scan_chains.txt``, which the scan stitch step
(``flow/scan_stitch.tcl``) writes to the flow's reports folder: a line
``chain INDEX CLOCK COUNT scan_in[INDEX] scan_out[INDEX]`` for each chain,
followed by its flops in shift order, one indented name a line. The index is the bit of
``scan_in`` and ``scan_out``. The chains must be exactly 0 to 7, their counts
must add up to the scan flops of the netlist, and the first and last flop of
each must be scan flops of the netlist. Every element is an SDFH, which has
only ``QN``, so each one inverts.

The testbench is generated for the chains. It holds ``scan_en`` and
``test_mode`` high, clocks ``clk`` and ``pclk`` together at 10 ns, and shifts
into each ``scan_in`` a pattern 32 bits longer than the longest chain
(``00110101`` followed by a 16-bit maximal-length sequence, seeded per chain).
From shift L on, where L is the chain's flop count, ``scan_out`` must carry the
pattern, inverted when L is odd. A chain one flop too long or too short can't
match the sequence. Unknown values count as errors.

Reset simulation
~~~~~~~~~~~~~~~~

``tests/xprop_tb.sv`` holds both resets low for eight ``pclk`` cycles, releases
``presetn`` and then ``rst_n`` ten ``clk`` cycles later, writes TERMS, the six
TAP registers and four THRESH registers, reads STATUS, writes START, sends an
eight-beat capture that ``cap_tlast`` ends early, and clears the interrupt.
From the point where both resets have been low for four edges of their own
clocks, it samples ``cap_tready``, ``coef_tvalid``, ``coef_tlast``, ``done``
and ``irq`` in the middle of every ``clk`` cycle and ``apb_ready`` and
``apb_slverr`` in the middle of every ``pclk`` cycle. An unknown sample, an
access that gets no ``apb_ready``, or a START that does not raise
``cap_tready`` within 500 cycles fails the run. The SRAM models drive X after
a cycle with ``ce_in`` low, so memory data is unknown until written. In the
netlist run the scan inputs are held low.

Low-power derivative tests
--------------------------

The low-power derivative's gates need three tests that neither the bench nor the
signoff command gives. Each runs on the patched RTL in ``build/lp`` and fails on
a missing report, a crash or a time-out.

.. list-table::
   :header-rows: 1

   * - target
     - measures
     - must hold
   * - ``make macro-clock-pulses``
     - each SRAM's clock pulses against the cycles with its chip enable high, on
       the bench's workload, by a checker bound into the wrappers
       (``tests/macro_clock_check.sv``)
     - equal counts for all eight macros, no pulse with the chip enable low, and
       the bench passes
   * - ``make sram-guard``
     - the wrappers with their macro models in Icarus and Verilator
       (``tests/sram_guard_tb.sv``): reads back to back, a read followed by an
       idle cycle, the first access, a period change and scan shift
     - valid data in the cycle after a read, and unknown data (another word in
       Verilator) one cycle later after an idle cycle
   * - ``make convert-gate-proof``
     - the conversion before and after its datapath gate, as a miter under
       SymbiYosys (``tests/formal/``), proven by induction over the cycle: a
       history task (k-induction, depth 41) proves equal valids and an open
       gate under every valid, one task for each of the 18 stages carries the
       equality of a valid stage to the next from an unconstrained state, a
       ports task gives the outputs from the stage equalities, and a cover
       shows that each stage's assertion can be reached
     - equal valids in every cycle, and equal outputs and operand under them;
       all 21 tasks pass in about 25 s

``make ci`` runs the first two. The proof is run by hand.

The proof is for functional mode (``scan_en`` low) and takes the inverse square
root's results as shared inputs. Its stage tasks are stricter than the design
needs, since a stage that read a register two stages back would fail its task
even when both copies agree. There is no bounded check of the data path to the
pipeline's depth: with the two copies' products left unmerged, such runs
reached depth 12 of 41 in 900 s, so the proof replaced them with the stage
tasks, in which the solver merges the copies.

Each was run once on a bad input:

- ``make macro-clock-pulses MACRO_CLOCK_FAULT=tests/cases/faults/sram_gate_stuck_on.patch``
  (the Q banks' gates held open) passed the bench and failed the count on
  ``u_mem_q0`` to ``u_mem_q3``, for example 224,477 pulses against 6,912
  enabled cycles on ``u_mem_q0``. With ``sram_gate_late.patch`` the bench
  failed and the checker found pulses with the chip enable low on the three
  64-word memories. The clean run counted 201,216 enabled cycles and as many
  pulses on ``u_mem_tx`` and 200 on ``u_mem_r``.
- ``make convert-gate-proof CONVERT_GATE_FAULT=tests/cases/faults/convert_gate_early_close.patch``
  (the gate closes with a beat still in stage 17) failed in the history task
  at step 19 and in the stage 18 task. The target also fails when a task times
  out, as a run with the time-out cut to 1 s showed.
- ``make sram-guard SRAM_GUARD_MODELS=rtl/models`` (the frozen, unguarded models
  behind the gate) failed in both simulators: a read one cycle late after an
  idle cycle still saw the word (3 of 6 checks of case 2 for each wrapper). The
  guarded models passed every check.

The bound checker needs the wrappers, which synthesis flattens, so the pulse
count runs on the RTL only and at zero delay. It counts with ``scan_en`` low,
and the workload never shifts. The guard test changes the period only at a
rising edge: a read in the last cycle before a change to a shorter period is
not guarded by the model, and a high phase shorter than half the period gives
a false unknown.

Failure runs
------------

Every script was run once on an input that must fail. These runs were made
before the block's first routed database, on a scratch design with the same
module, instance and register names as ``dpd_adapter`` (four lanes, two SRAMs,
clock gates and eight scan chains), taken through the flow to global routing
with estimated parasitics. The reset simulation ran on that design's RTL,
since the top level was not yet written.

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - result
   * - ``clock_report.tcl``
     - the placed database before the clock tree
     - FAIL, insertion 6,161 ps and skew 5,829 ps. After the tree it passed
       with 301 ps and 42 ps.
   * - ``stage_table.tcl``
     - a copy of ``constraints/func.sdc`` with the ``clk`` period cut to 600 ps
     - FAIL, all ten stages, the worst (E6) at -847 ps
   * - ``fanout_table.tcl``
     - a netlist in which one lane flop drives 30 gates, 14 directly, 8 through
       a buffer and 8 through two inverters
     - FAIL, 30 sinks. The same netlist with 24 gates passed.
   * - ``vt_share.py``
     - a copy of the netlist with every RVT cell renamed to SLVT
     - FAIL, SLVT 61.3%. The netlist as placed passed at 5.8%.
   * - ``scan_shift_sim``
     - a copy of the netlist in which the scan input of one flop of chain 3
       is moved to the output of the flop before its predecessor, so the chain
       is one flop shorter than its description
     - FAIL, chain 3 with 128 errors in 238 bits. The other seven chains, and
       all eight in the unchanged netlist, shifted clean.
   * - ``xprop_sim``
     - a copy of the RTL with the reset of ``irq`` removed
     - FAIL, ``irq`` unknown from the first sample after reset. The unchanged
       RTL and its placed netlist passed.

The chain list's format was changed after the first routed database (R07),
whose stitch step writes each chain's flops under its line. The new reader
was run once on a copy of that list with one flop line deleted and failed
(``FAIL: scan_shift_sim, bad_chains.txt gives chain 0 1263 flops and lists
1262``). On the unchanged list all eight chains of R07 shifted clean.

The slew round's final test was run on the compact derivative's hold ECO
database of R17 (``5_4_eco.odb``), whose net in lane 3 sign-off had read at
0.337 ns. It failed with FLW-0959 on the same two pins that sign-off reported
(``g_lane[3].u_lane/_09215_/C`` and ``_09214_/Y``), and on the slew round's
database of C5 (``5_5_slew_eco.odb``) it passed (``runs/c5_compact.rst``).

A missing input fails too (``FAIL: vt_share, no netlist ...``), as does a
stage or a group of flops that is not found. A script that stops on a Tcl or
tool error exits non-zero without a verdict line.

Sign-off faults
---------------

Every whole sign-off run also shows that each script can still fail. The
``faults`` check of ``signoff`` plants one bad input for each script in a
throw-away copy of the project and its build folder, and runs the script there
on the routed files that ``make own-checks`` reads, unless the table says
otherwise. A fault counts as caught when the script exits non-zero and prints
the text below, and the same command must pass on an unchanged copy first.
The entries are the ``[[fault]]`` blocks under OWN CHECK FAULTS in
``signoff/dpd_adapter.toml``, and the files that plant them are in
``tests/cases/faults/``. A build that finds nothing to
change stops with an error, which sign-off counts as a failed fault.

.. list-table::
   :header-rows: 1

   * - script
     - fault and how it is planted
     - caught by
   * - ``clock_report.tcl``
     - ``clock_trunk_weak``: ``weak_clock_trunk.tcl`` follows the chain of
       buffers from the ``clk`` port to the tap and swaps each for
       BUFx2_ASAP7_75t_SL in the copy's ``6_final.odb``. No net changes, so
       the extracted parasitics still fit.
     - the verdict line ``FAIL: clock_report``
   * - ``stage_table.tcl``
     - ``adder_tree_rvt``: ``slow_adder_tree.tcl`` gives every cell under
       ``u_tree``, clock gates aside, its RVT twin in the copy's database.
     - ``stage(s) with slack at or below zero``
   * - ``fanout_table.tcl``
     - ``lane_flops_merged``: ``netlist_faults.py fanout`` moves every load of
       the lane flop with the second most direct loads to the one with the
       most, as if two register copies had been merged. The script reads the
       netlist (``NETLIST``), which takes one minute instead of three.
     - ``flop(s) over 24 sinks``
   * - ``vt_share.py``
     - ``slvt_share_high``: ``netlist_faults.py slvt`` moves every third LVT
       cell of the netlist to SLVT.
     - ``FAIL: vt_share, SLVT``
   * - ``scan_shift_sim``
     - ``scan_flop_skipped``: ``netlist_faults.py scan`` connects the SI of
       the flop after the middle of chain 3 to the flop before the middle, so
       the chain is one flop shorter than its description.
     - ``1 chain(s) did not shift the pattern through``
   * - ``xprop_sim``
     - ``irq_reset_missing``: ``irq_reset.patch`` takes ``core_irq`` out of
       the sequencer's reset, and the script runs on the patched RTL.
     - ``XPROP unknown irq``

We ran the six with ``signoff run signoff/dpd_adapter.toml --only faults -j 4``
on a copy of R09's build folder. Every command passed on the unchanged copy,
and every fault was caught. The run took 31 minutes, most of it in the two
scan simulations of 15 minutes each.

.. list-table::
   :header-rows: 1

   * - fault
     - unchanged copy
     - with the fault
   * - ``clock_trunk_weak``
     - insertion 324.4 ps, skew 49.9 ps
     - insertion 381.2 ps, skew 50.0 ps (three trunk buffers swapped)
   * - ``adder_tree_rvt``
     - every stage passes, E8 +139.0 ps, E9 +74.2 ps
     - E8 -76.3 ps, E9 -195.4 ps (2,892 cells swapped)
   * - ``lane_flops_merged``
     - at most 20 sinks
     - 38 sinks on ``g_lane[0].u_lane/e1_is_fused``
   * - ``slvt_share_high``
     - SLVT 1.0%
     - SLVT 33.3%
   * - ``scan_flop_skipped``
     - eight chains clean
     - chain 3 with 742 errors in 1,442 bits, the other seven clean
   * - ``irq_reset_missing``
     - no unknown output
     - 564 unknown samples, the ten reported all ``irq`` from the first
       sample on

Hand-off checks
---------------

``make handoff`` writes the views for chip integration (Integration notes,
Hand-off views) and then runs two more scripts, which hold the abstract and
the timing models to the routed database. They print a table and a verdict
line like the scripts above, exit 1 on a difference and 2 when they can't run,
and write their reports to ``build/checks/``. ``make check-handoff`` runs
them again on the views in ``build/handoff/``.

Abstract
~~~~~~~~

``check_handoff_lef.py`` (``openroad -python``) reads ``dpd_adapter.lef`` and
``6_final.odb`` and passes when:

- the macro's size is the die's;
- every port of the database, signal or supply, has a pin of the same name and
  direction, and the LEF has no other pin;
- each pin has exactly the shapes of the database, layer and rectangle to the
  database unit;
- each signal pin touches one edge of the die, the same one in both, and
  VDD and VSS are on M9 alone;
- the blockages on M1 to M7 each cover the whole die.

Timing models
~~~~~~~~~~~~~

``check_handoff_liberty.py`` compares the view of one corner with flat timing
of the block at that corner. It runs its own openroad session on the kit's
Liberty of the corner, ``6_final.odb`` and the SPEF that the view was written
from. It reads ``constraints/func.sdc`` without its driving cells and makes that
copy itself instead of taking the one of the views stage.

Each corner has two views. ``dpd_adapter_CORNER.lib`` carries the late
clock-to-output, and its early twin ``dpd_adapter_CORNER_early.lib`` the
early one. A chip reads the twin with ``read_liberty -min`` beside the view
with ``-max``. OpenSTA keeps only one timing group for each pair of pins and
timing type, and it ignores ``min_delay_flag``, so both tables can't share one
file. The script finds the twin beside the view (or takes ``--early``), and
everything in the twin apart from the clock-to-output tables must equal the
view.

The chip derates the views' delays with its own OCV derates but never their
check values, so the figures are taken as follows:

- Setup of an input is the data delay from the port, less the clock latency
  from the clock pin to the same register, plus the register's setup time,
  the worst over every register that the port reaches. It is taken with the
  derates of ``func.sdc``, so the longest data path is late and the capture
  clock early.
- Hold of an input is the late clock latency less the early data delay plus
  the hold time, with the same derates, so the shortest data path meets the
  latest capture clock. Both are taken for each clock.
- Clock-to-output is the late arrival at the port from the launching edge of
  each clock, and in the twin the early one, both without derates. The slew at
  the port is compared in the same way.
- A timer reads an output table at the net's load plus the output pin's
  capacitance, which is the wire inside the block. The script reads each
  table at the port load plus that capacitance. The view gives the larger of
  the rise and fall constraints and tables, and the twin the smaller of its
  tables.

An early table above the late one at any load also fails.

A figure passes within 2 ps or 1% of the flat figure, whichever is larger.
An arc that only one side has fails, and so do a clock pin without
capacitance and a cell without area. ``rst_n`` and ``presetn`` reach only
their synchronizers under ``set_max_delay``. ``write_timing_model`` still
gives each a setup arc from the data delay and clock latency of those paths,
so the views stage and the script take their setup figures from the same
paths, and they are compared like the others.
The script parses both views itself and has OpenSTA read them once, which
fails the check if it can't.

We checked once with a small wrapper netlist in ``sta`` that the chip's
reading agrees. With each view read by ``-max`` and its twin by ``-min`` at
4 fF on every output, the timer's late and early arrivals and slews at all 75
outputs were within 0.0001 ps of flat timing at both corners. A second ``rising_edge`` group in the
same file was dropped without a warning, and ``set_timing_derate -early``
scaled the twin's arcs but left its hold constraints alone.

Hand-off failure runs
~~~~~~~~~~~~~~~~~~~~~

Both scripts were run on the views of R09 (``6_final.odb`` and the SPEF of
its sign-off run) with ``make handoff``, and on inputs that must fail:

.. list-table::
   :header-rows: 1

   * - script
     - input
     - result
   * - ``check_handoff_lef.py``
     - the abstract of R09
     - PASS, 243 pins: 68 on M4 and 68 on M6 at the west edge, 105 on M5 at
       the south edge, 13 each of VDD and VSS on M9
   * - ``check_handoff_lef.py``
     - the abstract as ``write_abstract_lef`` wrote it, before its blockages
       were widened
     - FAIL, 7 differences: the blockages on M1 to M7 end at 282.96 by
       188.969 um
   * - ``check_handoff_liberty.py``
     - the SS and FF views of R09
     - PASS at both corners. Setup and hold of all 121 inputs agree to
       0.01 ps, clock-to-output of the 75 outputs within 0.16 ps at SS and
       0.09 ps at FF.
   * - ``check_handoff_liberty.py``
     - the SS view as ``write_timing_model`` wrote it, before
       ``handoff_liberty.py``
     - FAIL, 70 outputs off by -21.8 ps (``apb_rdata[10]``) to +11.6 ps

The early twins, the derated hold constraints and the reading at the pin's
capacitance came after release 1.0. We ran the extended script with ``make
handoff`` on the R13 database and the parasitics of its sign-off run, and on
the release 1.0 FF view, which has none of them:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the SS and FF views and their twins from ``make handoff``
     - PASS at both corners, every figure within 0.01 ps of flat timing
   * - the release 1.0 FF view, with a copy of itself as its twin
     - FAIL, 356 figures off: hold up to 14.8 ps below flat timing
       (``scan_in[0]``), clock-to-output 13.9 ps late and the early one
       17.0 ps late (``apb_rdata[10]``), slews up to 12.1 ps off
   * - the FF view with no twin beside it
     - FAIL (exit 2), ``no file ...dpd_adapter_ff_early.lib``

The sign-off configuration plants faults in the built views of the copy
(``[[fault]]`` under HAND-OFF VIEWS in ``signoff/dpd_adapter.toml``):

.. list-table::
   :header-rows: 1

   * - fault
     - planted by
     - caught by
   * - ``handoff_clock_pin_layer``
     - ``sed`` moves the ``clk`` pin of ``dpd_adapter.lef`` from M5 to M4
     - ``of the database is not in the LEF``
   * - ``handoff_liberty_corner``
     - the FF view is copied over the SS view
     - ``figure(s) of the SS view off flat timing``
   * - ``handoff_liberty_early``
     - the FF view is copied over its early twin
     - ``MISS early clock-to-output of``
   * - ``handoff_liberty_setup``
     - ``perl`` scales every setup constraint of the SS view and its twin by
       0.95
     - ``MISS setup of``

We ran both with ``signoff run --only rebuilt,faults -j 1`` in a scratch copy
of the project whose build folder held the R09 database and the views above.
Both commands passed on the unchanged copy, and both faults were caught. The
abstract showed 2 differences (the ``clk`` shape on M5 missing, one on M4
extra), and the SS check 314 figures off, the worst a setup figure 234.6 ps
below flat timing (``apb_addr[4]``). The two took 394 s. In the same copy,
``rebuilt`` passed on all seven views, failed when one setup value of the
committed SS view was changed by 4%, and failed when ``build/handoff`` was
missing.

``handoff_liberty_early`` came later, and its two commands were run by hand
in a scratch copy whose ``build/handoff`` held the views above. The check
passed on the unchanged copy. With the FF view copied over its twin it
failed with all 75 early clock-to-output figures off, from 4.6 ps
(``apb_rdata[10]``) to 14.5 ps (``cap_tready``) above flat timing. It has not
yet run inside a whole ``signoff`` run.

The derated setup constraints came after that. We rebuilt the views with
``make handoff`` on the same database and parasitics. Every setup constraint
rose, by 20.8 ps at SS and 13.2 ps at FF in the median and by at most 33.8 ps
(``apb_addr[2]`` at SS):

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the SS and FF views and their twins from ``make handoff``
     - PASS at both corners, all 123 setup figures within 0.01 ps
   * - the views from before the change, setup without derates
     - FAIL at both corners, all 123 setup figures below flat timing, by up to
       33.8 ps at SS (``apb_addr[2]``) and 19.7 ps at FF (``coef_tready``)
   * - ``handoff_liberty_setup`` planted in a scratch copy
     - FAIL, 116 setup figures off, the worst 29.2 ps below flat timing
       (``apb_addr[2]``)

The check passed on the unchanged copy before the fault was planted. The
seven setup figures that still passed are within 40 ps of zero, where 5% is
inside the 2 ps bound. This fault has not yet run inside a whole ``signoff``
run either.
