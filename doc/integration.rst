Integration notes
=================

The chip carries four ``dpd_adapter`` macros, and each copy serves two
transmit branches. A capture brings its branch on ``cap_tuser``, and the
coefficients of its solve carry it back on ``coef_tuser``, so the two branches
of a copy take turns on one capture port. Release 1.1 adds STATUS.BRANCH by an
ECO on release 1.0's routed database (Physical design, Functional ECO of
release 1.1), and is the copy to integrate. Its layout differs from 1.0's by
eight cells, and its pins, outline and clock tree are 1.0's. The figures below
come from R13, the release run of release 1.0 (``runs/r13_release.rst``),
unless a row names another run. R14, the release run of release 1.1
(``runs/r14_release.rst``), gave the figures of the ECO's database.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the routed
database (``6_final.odb`` and the files beside it) and the parasitics that
the ``signoff`` command extracted at each corner, and then runs the two
hand-off checks (Project checks, Hand-off checks). The text views are
committed, release 1.0's in ``views/`` and release 1.1's in ``views/eco1/``
(``make handoff HANDOFF_OUT=build/eco1/handoff`` with the ECO's database,
which ``make signoff`` runs). Netlist, SPEF and GDS stay in the build folder,
and the manifest gives the SHA-256 of every file with the run, the commit
that built it and whether its checkout was clean. Release 1.1's LEF equals
release 1.0's byte for byte, since the ECO moved no pin and no cell.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - kept in
   * - layout, the GDS that sign-off reads
     - ``dpd_adapter.gds``
     - build folder
   * - abstract
     - ``dpd_adapter.lef``
     - ``views/``
   * - timing in mode func, at SS and FF, late arrivals
     - ``dpd_adapter_ss.lib``, ``dpd_adapter_ff.lib``
     - ``views/``
   * - the same, early arrivals, read with ``read_liberty -min``
     - ``dpd_adapter_ss_early.lib``, ``dpd_adapter_ff_early.lib``
     - ``views/``
   * - netlist, scan stitched
     - ``dpd_adapter.v``
     - build folder
   * - parasitics at SS and FF
     - ``dpd_adapter_ss.spef``, ``dpd_adapter_ff.spef``
     - build folder
   * - constraints by mode
     - ``func.sdc``, ``shift.sdc``
     - ``views/``
   * - lane stage table and fanout table at SS
     - ``stage_table.txt``, ``fanout_table.txt``
     - ``views/``
   * - manifest
     - ``MANIFEST``
     - ``views/``

The abstract has the outline, every pin on its edge and layer as routed,
blockages over the whole block on M1 to M9 and the implant layers, and VDD
and VSS as their 13 M9 straps each. The two tables come from
``stage_table.tcl`` and ``fanout_table.tcl`` on the flow's own extraction
beside the database (``6_final.spef``), as ``make own-checks`` runs them.

Each timing model is written by ``write_timing_model`` in an openroad session
that has only its own corner's Liberty and SPEF loaded. Its arcs count from
the block's pins: setup and hold of every input against ``clk`` or ``pclk``,
clock-to-output of every output that is not constant, as a table over the
load, and the insertion delay of each clock. It also gives the pin
capacitances and the outline area (54,195.6 um2). The chip should note that:

- The models are written from ``constraints/func.sdc`` without its driving
  cells. The clock-to-output tables carry no derate, so the chip's own
  drivers and OCV derate count once on them.
- Each corner has two views. The main one holds the late clock-to-output and
  slew of every output, and its early twin the earliest. The chip reads the
  main view with ``read_liberty -max`` (or plainly) and the twin with
  ``read_liberty -min``, so its hold checks at registers fed by the block see
  the earliest arrival. OpenSTA keeps only the first of two timing groups on
  one arc, so the early arrival can't stand beside the late one in one file.
- Setup and hold of every input carry the block's derates, since a chip
  derates delay arcs but never a check value: setup is the longest data path
  with the late derate against the capture clock with the early one, and hold
  the shortest data path with the early derate against the late clock.
- The output tables are anchored to flat timing at the load where OpenSTA
  reads them, the 4 fF port load plus the output pin's own capacitance (the
  wire inside the block), and keep the last buffer's slope around it.
- The constraints source the ``signoff`` command's ``sdc.tcl`` for the mean
  clock arrival that the port budgets count from. They time the block alone,
  and the chip times each copy by its Liberty view.

``make signoff`` builds the views on its way: from the routed database it
runs the ``signoff`` command's extraction alone (``signoff run --only
parasitics``), then ``make handoff`` from those parasitics, then the whole
sign-off run and the project's own scripts. The whole run holds each
committed view equal to the one in ``build/handoff/`` (``[[rebuilt]]``).
When a change to the design is meant to change the views, commit the change
and run, in a clean checkout of that commit,

.. code-block:: sh

   make signoff
   make handoff-views

``make handoff-views`` copies the text views and the manifest into
``views/`` for the next commit. That first ``make signoff`` fails
``rebuilt``, and the next one judges the new views. The manifest is left out
of that comparison, since it names the commit. The SS and FF SPEF files hold
the same extraction, because the kit has one set of RC rules.

The manifest names the commit that ``make handoff`` ran on, and its
``checkout`` line says whether that checkout was clean. Clean means that
every tracked file is as committed and that ``rtl/`` and ``eco/`` hold no
untracked file, because the Makefile builds every ``*.sv`` and ``*.patch``
found there. The checkout is judged when the views build starts and again
when the manifest is written, so one that changed in between is not clean
either. A committed manifest must come from a clean build. ``make
handoff-views`` refuses a manifest that says ``NOT CLEAN`` or has no
``checkout`` line, and one whose checksums do not match the views beside it.
There is no override. Trial views are read in ``build/handoff/`` and are not
copied.

The manifests in ``views/`` and ``views/eco1/`` are R14's, from its fresh
checkout of release 1.1's commit, and name that commit. They were written
before the ``checkout`` line existed and were copied by hand.

Outline and pins
----------------

The block is a 285.12 x 190.08 um rectangle, fixed at RTL freeze, with its
core 2.16 um inside the edge on every side. Every signal pin lies on the west
or the south edge, 0.5 um deep, and the north and east edges have none.
Positions are in um from the southwest corner of the block in R0, read from
R13's abstract (``views/dpd_adapter.lef``).

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge
     - layer
     - position (um)
   * - ``coef_tdata[63:0]``, ``coef_tvalid``, ``coef_tready``,
       ``coef_tlast``, ``coef_tuser``
     - 68
     - west
     - M4
     - y 3.04 to 40.00
   * - ``cap_tdata[63:0]``, ``cap_tvalid``, ``cap_tready``, ``cap_tlast``,
       ``cap_tuser``
     - 68
     - west
     - M6
     - y 43.09 to 135.50
   * - ``clk``
     - 1
     - south
     - M5
     - x 3.04
   * - ``rst_n``
     - 1
     - south
     - M5
     - x 5.00
   * - ``scan_en``, ``test_mode``, then ``scan_in[i]`` and ``scan_out[i]``
       for i = 0 to 7
     - 18
     - south
     - M5
     - x 10.04 to 85.50
   * - ``done``, ``irq``
     - 2
     - south
     - M5
     - x 102.68, 114.01
   * - ``pclk``, ``presetn``, ``apb_*``
     - 83
     - south
     - M5
     - x 165.37 to 276.54

The capture pins lie on M6 over the two capture memories and the coefficient
pins on M4 below them, so both streams face the predistorter datapath west of
the copy. Every copy must be placed in R0. A mirrored copy would move ``clk``
away from the southwest corner, where the chip's clock spine drops, and the
streams off the west edge.

The pins sit on the platform's tracks as ``make_tracks`` lays them from the
block's origin (M4 and M5 at a 0.048 um pitch from 0.012 um, M6 at 0.064 um
from 0.016 um). With the chip's tracks laid the same way from its own origin,
a copy's pins stay on the chip's tracks when its origin is on a multiple of
0.048 um in x and 0.192 um in y.

Keep-outs:

- The block's signals use M2 to M7 and its supply mesh M8 and M9 over the
  whole outline, so no chip wire may cross it. The chip's supply joins the M9
  straps from above (see Power).
- The block is timed with each output driving 4 fF, about 20 um of wire and a
  few gate inputs, so the chip's first cell on each output and its last cell
  on each input must sit within about 20 um of the pin. The west edge from
  y = 3 to 136 um and the south edge from x = 3 to 277 um need room for those
  cells and an escape track for every pin (0.53 um apart on M4, 1.09 um on M6,
  1.2 um or more on M5), so no other macro may abut them.

Compact derivative
------------------

Release 1.2 adds ``dpd_adapter_compact``, release 1.1's function in a smaller
outline (Physical design, Compact derivative). A chip may place it in place of
release 1.1. Its ports, modes, constraints (``views/compact/func.sdc`` and
``shift.sdc`` equal those of release 1.1), port budgets, resets, scan and
supply rules are those of this document. What differs is the layout and the
views, which are in ``views/compact/``:

- The outline is 256.77 x 171.18 um (43,954 um2, 81% of release 1.1's), with
  the core 2.16 um inside the edge, and the copy must be placed in R0.
- The pins keep their edges and layers, with the positions below, read from
  the derivative's abstract (``views/compact/dpd_adapter.lef``). The scan and
  test pins moved west of the R memory.
- The supply mesh has 12 M9 straps a rail, 21.6 um apart, as in release 1.1.
- The timing views are built from its own routed database, so every arc
  differs from release 1.1's.

.. list-table::
   :header-rows: 1

   * - pins
     - edge, layer
     - position (um)
   * - ``coef_*``
     - west, M4
     - y 3.04 to 72.40
   * - ``cap_*``
     - west, M6
     - y 75.47 to 165.71
   * - ``clk``, ``rst_n``
     - south, M5
     - x 3.04, 5.00
   * - ``scan_en``, ``test_mode``, ``scan_in[i]``, ``scan_out[i]``
     - south, M5
     - x 10.04 to 35.48
   * - ``done``, ``irq``
     - south, M5
     - x 92.46, 102.68
   * - ``pclk``, ``presetn``, ``apb_*``
     - south, M5
     - x 148.96 to 249.04

The west edge from y = 3 to 166 um and the south edge from x = 3 to 250 um
need the same room for the chip's first and last cells as in release 1.1.

Clocks
------

``clk`` enters on M5 at x = 3.04 um, 3 um from the southwest corner, and the
block balances its own tree from that pin. A trunk of buffers runs to the
centroid of the sinks, a built tree follows, and every clock gate sits among
its registers (Physical design, Clock plan). ``pclk`` enters with the APB pins at
x = 165.37 um and has its own tree. The two clocks are asynchronous, and the
chip need not relate them.

The chip balances the registers that exchange data with a copy to the
arrival of ``clk`` at the copy's registers:

.. list-table::
   :header-rows: 1

   * - arrival from the pin, extracted
     - SS
     - FF
     - source
   * - ``clk``, mean over the registers
     - 275.8 ps
     - 190.2 ps
     - R13 sign-off
   * - ``clk``, registers, earliest and latest with the 5% late derate
     - 276.7 to 319.4 ps (42.7 ps spread)
     - 188.9 to 219.0 ps (30.1 ps spread)
     - R13 database, ``clock_report.tcl``
   * - ``clk``, SRAM clock pins, the same
     - 274.9 to 302.5 ps
     - 191.1 to 211.3 ps
     - R13 database, ``clock_report.tcl``
   * - ``pclk``, registers, the same
     - 93.0 to 98.9 ps
     - 58.4 to 63.8 ps
     - R13 database, ``clock_report.tcl``
   * - ``pclk``, mean over the registers
     - 89.0 ps
     - 56.8 ps
     - R13 sign-off

The specification limits insertion to 350 ps and skew to 80 ps at SS. R13
measured 319.4 ps and 44.5 ps with our own script. The script also measures
the FF arrivals, in a session of its own with the FF Liberty; all ``clk``
sinks at FF lie between 188.9 and 219.0 ps. The ECO of release 1.1 adds one
``pclk`` sink and leaves the ``clk`` tree as it was. The constraints assume
that ``clk`` reaches the pin through a BUFx4, as every input does.

Port budgets
------------

Each budget is the part of the period that the chip takes outside the block,
counted from the mean arrival of the port's clock at the block's registers.
For an input it is the latest time after that edge at which the pin may
change, and for an output it is the time that the chip's path needs after the
pin, setup of its capture register included. The minimum delays are zero, so
the chip may not change an input before the edge at the registers. The
functional budgets of the first four rows are the specification's
(``signoff/dpd_adapter.limits.toml``). The others, and every shift budget, are
ours (``constraints/func.sdc``, ``constraints/shift.sdc`` and
``signoff/dpd_adapter.toml``).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, in and out
     - shift, in and out
   * - ``cap_tdata``, ``cap_tvalid``, ``cap_tlast``, ``cap_tuser``,
       ``cap_tready``
     - ``clk``
     - 425 ps
     - 5 ns
   * - ``coef_tdata``, ``coef_tvalid``, ``coef_tlast``, ``coef_tuser``,
       ``coef_tready``
     - ``clk``
     - 380 ps
     - 5 ns
   * - ``done``, ``irq``
     - ``clk``
     - 470 ps
     - 5 ns
   * - ``apb_*``
     - ``pclk``
     - 5 ns
     - 5 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 470 ps
     - 5 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 5 ns
     - 5 ns
   * - ``rst_n``, ``presetn``
     - none
     - 943 ps from the pin to the synchronizer
     - 943 ps

Every input is driven by a BUFx4_ASAP7_75t_L and every output loads 4 fF, in
both modes. A chip that drives a pin more weakly or loads it more must time
the difference itself. Each port has its own buffer inside the block, and in
R13 the registers at the ports were at most 13.1 ps from the mean ``clk``
arrival at SS (sign-off's port skew).

Resets and bring-up
-------------------

``rst_n`` resets the core, which is everything on ``clk``, and ``presetn``
resets the APB registers and the APB side of the crossings. Both are
asynchronous and active low, and each passes two plain flops of its own clock
before it acts, because no ASAP7 scan flop has an asynchronous clear.
Assertion and release both take effect two rising edges later, so the clock
must run throughout. Hold ``rst_n`` low for at least one ``pclk`` period plus
one ``clk`` period (10.943 ns), and ``presetn`` for at least four rising
``pclk`` edges, as before. A driver on ``clk`` may instead hold ``rst_n`` low for 11 cycles,
since what counts is that 11 rising ``clk`` edges sample it low. A core reset
of 10 ns, for example, can fall between two ``pclk`` edges while the core is
idle, and then the APB side never sees it and keeps the last COUNT, EARLY_STOP
and BRANCH (Specification, Clocks, resets and modes). Either reset may be
asserted alone and at any time. What each one does alone, and which ports stay
quiet during it, is given in the Interface document (Resets).

Software brings a copy up in this order:

#. Run ``clk`` and ``pclk``, and hold ``rst_n`` and ``presetn`` low.
#. Release ``presetn``. ``apb_ready`` is low during the APB reset and for two
   ``pclk`` cycles after it, so an early access simply waits.
#. Release ``rst_n``, before or after ``presetn``, and read STATUS until
   CORE_RESET is clear. A START written while CORE_RESET is set is refused
   with ``apb_slverr``.
#. Write TERMS, TAP0 to TAP5 and THRESH0 to THRESH15, then CTRL.START. Once
   ``cap_tready`` is high, the branch sends its 512 beats with its own
   ``cap_tuser``.
#. Wait for ``irq`` (or poll STATUS.BUSY) and take the coefficients from the
   coefficient stream. Read COUNT, EARLY_STOP and BRANCH (release 1.1,
   the branch that the solve served) from a STATUS read that shows BUSY
   clear, then clear ``irq`` with CTRL.IRQ_CLEAR. A new START is accepted from
   then on.

A rejected capture sets STATUS.BAD_CAPTURE and leaves the solve armed, so the
branch simply sends the next capture. The register map is in the Interface
document (Registers, Solve sequence). In functional use ``scan_en`` and
``test_mode`` must be tied low.

Scan
----

Eight chains of SDFHx1 flops are stitched after global placement, each on one
clock. Chains 0 to 6 share the ``clk`` flops and chain 7 takes the ``pclk``
flops. SDFHx1 has only QN, so every flop inverts, and a chain of odd length
delivers the inverse of what it was given. The stitch follows placement, so
the lengths change with every layout.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops (R13)
     - ``scan_out`` against ``scan_in``
   * - 0 to 6
     - ``clk``
     - 1,414
     - same polarity
   * - 7
     - ``pclk``
     - 340 (341 in release 1.1)
     - same polarity in 1.0, inverted in 1.1

The stitch step writes every chain with its flops in shift order to
``scan_chains.txt`` in the flow's reports folder. The tester's patterns must
come from the list of the run that is handed over, and the list goes with
that run's netlist. Our shift simulation (``scan_shift_sim``) passed all eight
chains of R13.

In shift mode (``constraints/shift.sdc``) ``clk`` and ``pclk`` both run at
10 ns and ``scan_en`` and ``test_mode`` are high. The stream, APB and scan
ports have 5 ns in and out, and both resets keep the functional bound of one
core period from the pin with no hold check, with the drivers, loads and
uncertainties of functional mode. No chain
crosses between the clocks, so the tester may run them in phase. With
``scan_en`` high every clock gate is open. Hold ``rst_n`` and ``presetn`` high
while shifting. ``test_mode`` bypasses the reset synchronizers, so in a
capture cycle the reset pins act on the flops directly.

Power
-----

The supply pins are VDD and VSS, each 13 vertical M9 straps 1.6 um wide at a
21.6 um pitch over the core height (y 2.15 to 187.93 um). The first VSS strap
is at x = 3.36 um and the first VDD strap at x = 5.96 um. Below them the grid
runs down through M8 to M5 and the rails (Physical design, Power grid).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - power at TT on the bench's workload, whole block
     - 71.67 mW
     - R13 sign-off
   * - of it, the eight SRAMs
     - 41.66 mW
     - R13 sign-off
   * - static drop, VDD
     - 0.76% (5.35 mV)
     - R13 sign-off
   * - static drop, VSS
     - 0.74% (5.19 mV)
     - R13 sign-off

The SRAM power is their typical Liberty figures on the workload plus the
figures that the specification gives for this analysis, 3 mW per 256x256,
1.5 mW per 64x256 and 1 mW for the 256x64, which sign-off adds to each
instance (17.5 mW in all). The power and the drop are therefore estimates.
Four copies running the workload together draw about 287 mW at TT.

The drop was computed with each net fed along the whole length of its M9
straps, so it is the block's own share. The chip's drop up to the straps adds
to it. Under a single 2% budget per rail from the chip's supply to the cells,
the chip may drop at most 1.23% on VDD and 1.25% on VSS on the way to each
copy at this power. Every strap must be joined to the chip's grid. If the chip
feeds the straps at a few points only, the block's own drop rises and must be
computed again with those points as the sources.

SRAM views
----------

The eight SRAMs are the kit's fakeram macros: four fakeram7_256x256, three
fakeram7_64x256 and one fakeram_256x64. Their views limit what the block's
figures mean:

- Their Liberty is typical only (0.7 V, 25 C) and is used unchanged at SS, TT
  and FF. The constraints give the SRAM cells a cell-delay derate of 10% early
  and late, twice the design's 5% OCV, to cover that. Every slack on a path
  that starts or ends at an SRAM is an estimate, and so is the power above.
- The kit has a LEF abstract for each but no layout. The block's GDS holds
  each SRAM as an empty cell (``GDS_ALLOW_EMPTY`` in ``flow/config.mk``), so
  DRC and LVS cover the block around the macros only, and the chip must bring
  in a real layout for each.
- The kit's simulation model of the 64x256 is an empty stub. Gate-level
  simulation of a copy needs our models in ``rtl/models``.

Known limitations
-----------------

R13 is the release run of release 1.0 (``runs/r13_release.rst``), signed off
with SIGNOFF PASS, on the same routed database as the closing run R12. R14
(``runs/r14_release.rst``) signed off the database of release 1.1.
Their limitations:

.. list-table::
   :header-rows: 1

   * - limitation
     - figure
     - run
   * - hold inside the block at FF is small
     - +3.6 ps at FF (``u_tree/g_e8_i[0].e8_i_part[6]``), +11.2 ps at TT,
       +22.1 ps at SS in release 1.0; +3.9, +12.0 and +22.8 ps in release 1.1
     - R13 and R14 sign-off
   * - solve time at four lanes
     - 54,584 ``clk`` cycles (51.5 us) for a four-term solve, 27,292 scaled to
       eight lanes against the limit of 40,000
     - R13 sign-off bench
   * - a core reset shorter than one ``pclk`` period plus one ``clk`` period
       while the core is idle can leave COUNT, EARLY_STOP and BRANCH in place
     - at the worst phase, 943 ps and 10 ns of ``rst_n`` low keep the result
       and 10.943 ns clears it (Design review, DR-17)
     - ``make reset-width`` on the RTL of release 1.1
   * - setup, hold, power and drop rest on the SRAMs' typical-only Liberty
     - estimates at SS and FF (SRAM views)
     - R13, R14

The views of release 1.0 as released (3972643) had one clock-to-output table
for each output, from the late arrival, and setup and hold without the
block's derates. The views now committed for both releases correct that, and
the chip should take them, not those of 3972643.

The block's hold slack at FF is +3.6 ps in its own sign-off, with the chip's
drivers and loads of Port budgets. A chip's flat timing can read hold inside a
block a few picoseconds worse than the block's own sign-off, because the
clock arriving at the pin is the chip's, not an ideal edge through a BUFx4.
So the chip should time each copy flat, with the netlist and
``dpd_adapter_ff.spef`` of the release build, at FF, and not rely on the
Liberty view alone for hold inside the block.

With two branches taking turns, each branch can have a four-term solve about
every 103 us, not counting the captures.
