Physical design
===============

``dpd_adapter`` is hardened as one flat ASAP7 macro with OpenROAD-flow-scripts.
The flow settings are in ``flow/config.mk`` and our own steps are hooks in
``flow/``: macro placement, the power grid, pin placement, the scan swap and
the chain stitching. The constraints for the two modes are in
``constraints/``. This note gives the floorplan, the grid, the clock plan and
the constraint choices, and what has been run so far.

Floorplan
---------

The die is a 3:2 rectangle sized for 54% utilization of the synthesized cells
and the eight SRAMs. ``flow/die_size.py`` derives it from ``1_synth.odb``
(``make die-size``), and the numbers are then written into ``DIE_AREA`` and
``CORE_AREA``. The outline below is that of the frozen RTL (commit 4f14b80),
and it is fixed from the freeze on.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis (LANES = 4)
     - 11,615 um2
   * - SRAM macros
     - 16,543 um2
   * - core needed at 54%
     - 52,143 um2
   * - core
     - 280.80 x 185.76 um (52,161 um2, 54.0%)
   * - die
     - 285.12 x 190.08 um

The core sits 2.16 um inside the die on every side, which leaves room for the
pins outside the core rows. The die height is a whole number of row pairs
(0.54 um), so that 1.5 times the height is a whole number of sites (0.054 um).

Macro placement
---------------

Every SRAM has all its pins on its left edge on M4, with the read data in the
lower third, the write data in the middle and the address and controls at the
top. Every macro faces its pins toward the lane field, which fills the middle
and the south of the core. ``flow/macros.tcl`` finds the macros by their
wrapper instance and places them relative to the core edges.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - place
   * - ``u_mem_q0``, ``u_mem_q1``
     - fakeram7_256x256
     - MY, R0
     - north edge, facing pair around a 25 um channel
   * - ``u_mem_q2``, ``u_mem_q3``
     - fakeram7_256x256
     - MY, R0
     - north edge, facing pair around a 25 um channel, ``u_mem_q3`` flush east
   * - ``u_mem_work``
     - fakeram7_64x256
     - MY
     - west edge, top of the column, beside the Q banks
   * - ``u_mem_obs``, ``u_mem_tx``
     - fakeram7_64x256
     - MY
     - west edge, below ``u_mem_work``, by the capture pins
   * - ``u_mem_r``
     - fakeram_256x64
     - R0
     - south edge at 45% of the core width, pins toward the back-substitution

Two fakeram7_256x256 (84 um each) stacked would not fit the 188 um core height
with their halos and the lane field, so the four Q banks stand in one row. The
two pairs sit back to back with a 2.16 um gap that holds no row. The column
macros are 2.16 um apart for the same reason.

A pair channel carries at most 2 x 256 read bits down to the lanes, the
shared write bus (``lane_word``, 256 bits) and about 22 address and control
nets, so about 790 nets. The 25 um channel has 694 M3, 490 M5 and 347 M7
vertical tracks once the supply straps are taken out, about 1,530 in all, so
the nets need about half of them.

Keep-outs:

- Every macro has a row halo of 1.08 um (four rows) on each side
  (``MACRO_ROWS_HALO_X``, ``MACRO_ROWS_HALO_Y``), which keeps cells clear of
  the pins and the macro grid.
- A soft blockage covers the lower third of each pair channel (25 x 28 um),
  where the read buses leave it. Global placement keeps logic out of the
  channel mouths, while repair and hold buffers can still be legalized there.
- Hold buffers must fit beside the pins. About five buffers on each SRAM input
  (265 inputs on a 64x256, 267 on a 256x256) take 97 um2 of BUFx2, or about
  200 um2 at half density. That is a 4.2 um strip along a column macro's pin
  edge, and 28% of the upper two thirds of a pair channel, which serves two
  banks.

Origins are on the site grid in x and on multiples of 2.16 um in y. 2.16 um is
the least common multiple of the row height (0.27 um) and the M4 track pitch
(0.048 um), so the macro pins land on M4 tracks in both orientations.

Pin placement
-------------

``flow/pins.tcl`` runs after the power grid. It spreads each group evenly over
the free routing tracks of its layer between two points of its edge, so no pin
sits under a supply strap.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - span
   * - ``coef_*``
     - west
     - M4
     - from 3 um to the bottom of ``u_mem_tx``
   * - ``cap_*``
     - west
     - M6
     - over ``u_mem_tx`` and ``u_mem_obs``
   * - ``clk``
     - south
     - M5
     - 3 to 4 um from the southwest corner
   * - ``rst_n``
     - south
     - M5
     - 5 to 6 um
   * - ``scan_en``, ``test_mode``, ``scan_in[i]``, ``scan_out[i]``
     - south
     - M5
     - from 10 um to 30% of the width, in chain order
   * - ``done``, ``irq``
     - south
     - M5
     - 36% to 40% of the width
   * - ``pclk``, ``presetn``, ``apb_*``
     - south
     - M5
     - 58% to 97% of the width

The capture pins lie on M6 over the capture memories, so their wires cross the
macros above the M1 to M4 obstruction and reach the capture unit on the pin
side of the column.

Power grid
----------

``flow/pdn.tcl`` builds one grid for VDD and VSS.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - followpin rails on every row
     - 0.018
     - 0.54
   * - M5
     - straps over rows and macros, vias down to the M4 SRAM supply rails
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8
     - mesh
     - 1.6
     - 21.6
   * - M9
     - mesh, the block's supply pins
     - 1.6
     - 21.6

Signals route on M2 to M7 (``MAX_ROUTING_LAYER = M7``), and M8 and M9 carry
power only. The SRAM supply pins are M4 rails across the whole macro, so the
core M5 straps pass over each macro and a macro grid drops vias to M4.

Two via settings differ from pdngen's defaults, because the default arrays
break the deck:

- M6 to M7 has a cut pitch of 0.078 um, for the 45 nm V6 spacing.
- M8 to M9 has a cut pitch of 0.114 um.

The platform gives M8 and M9 no resistance, which stops the flow's own drop
analysis. ``flow/layer_rc.tcl`` sets the extraction rules' 8.4 and 8.9 ohm/um
for a minimum-width wire before the final report. The static drop (2% per
rail with 3 mW per 256x256, 1.5 mW per 64x256 and 1 mW for the 256x64) is
judged by sign-off on the routed database.

The macro grid's halo is half the rows' halo (0.54 um). With the two equal,
the last rail below each row of SRAMs lay on the halo's edge and got no vias
up to M5 along the banks; in R07 that rail carried the worst VSS drop (2.03%,
14.2 mV, all along it).

Clock plan
----------

``clk`` enters at the southwest corner and ``pclk`` on the south edge with the
APB pins. Our two hooks build the tree for ``clk`` in the clock tree stage.

``flow/clock_trunk.tcl`` runs before the tree builder:

- It takes the eight SRAM clock pins off the net, so the builder can't put the
  macros on a tree of their own.
- It swaps the clock gates to ICGx3 and moves each to the median of its
  registers. Each gate drives its 3 to 17 registers directly, so the gate is
  the last level of the tree. Where some of a gate's registers lie more than
  25 um from the median of the rest (register copies placed near their loads),
  they get a copy of the gate, with the same clock, enable and test enable, at
  their own median. On the frozen RTL's placement that made 18 copies and
  brought the farthest register from 112 um to 25 um of its gate; in R07, with
  the gates left where the placer put them, 269 clock pins behind them broke
  the 60 ps slew limit at TT.
- It places a trunk of two BUFx16f, one at the pin and one halfway along an L
  from the pin to the centroid of the ``clk`` sinks, and gives the trunk nets
  after the first buffer a rule of minimum width and double spacing. The deck
  allows only odd multiples of the minimum width on M4 to M7 (M4.W.3 to
  M7.W.3), and a double-width M5 jog broke that in R09. The port's own net
  keeps the default rule, since a wider rule left six markers at the pin in
  R07. Clock nets are routed on M4 to M7.
- It hands the builder only the tap net and ``pclk``, so the trunk is not
  buffered again and the gated nets get no level of their own. The builder
  uses BUFx4, BUFx8 and BUFx12f with clusters of 20 sinks within 50 um.

``flow/clock_leaves.tcl`` runs after it:

- It reads the SDC again with ``::clock_tree_built`` set, so the clocks are
  propagated and the port budgets count from the mean register arrival.
- It walks the trunk from the port to the tap and gives every net the trunk
  rule again. The builder's wire repair splits long trunk nets with buffers of
  its own (``wire9728`` in R09), and each piece must carry the same rule.
- Each SRAM gets two BUFx12f: one at the tree net whose estimated arrival
  comes nearest to 20 ps ahead of the latest register, and one beside the
  macro's clock pin. With a single buffer at the source, the far macros saw
  154 ps of wire and 349 ps of slew at their pins. A macro that lands later
  than the latest register moves to an earlier source, and one that is more
  than 30 ps early gets small buffers ahead of its pin buffer, stepped by the
  delay that the last one gave.
- A register leaf whose latest pin is more than 25 ps ahead of the latest
  register gets BUFx2 delay cells ahead of its driver, one a round while the
  last step still fits, unless the leaf also drives a buffer, a gate or a
  macro's buffer. A delay cell placed after the driver carried the leaf's 20
  registers, added 76 ps with 139 ps of slew and became the latest pin itself
  (R08).
- Setup and hold are then repaired and the cells legalized.

The clock's own cells (trunk, tree, gates and macro buffers) are SLVT, and
only the delay cells are LVT. Clock wires are estimated on M5 (19 ohm/um)
instead of the platform's 51 ohm/um in both hooks and in our own scripts.

Insertion delay and skew at SS, estimated wires after the tree unless marked:

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - insertion (ps)
     - skew (ps)
   * - R05
     - stock tree
     - 564
     -
   * - R06
     - designed trunk, gates listed to the builder
     - 410
     -
   * - R06
     - designed trunk, gates driving their registers directly
     - 373
     - 58
   * - R07
     - the same, routed
     - 366
     - 91
   * - R08
     - the same on the frozen RTL
     - 395.8
     - 73.0
   * - trial on R08's placement
     - SLVT clock cells, gates at their registers, two buffers a macro,
       delays ahead of the leaf drivers
     - 316.2
     - 29.7

Scan
----

Synthesis maps every flop to DFFHQN (DFFHQx4 is kept out, since it has no
scan twin). ``flow/scan_swap.tcl`` replaces each DFFHQN by the SDFH of the same
drive and flavour after the floorplan and ties its SE pin to ``scan_en``. The
kit's ``scan_replace`` fails here, and a master swap is refused because SDFH
has more pins, so each flop is rebuilt under its own name. SDFH has only QN,
so every chain inverts at every stage.

``flow/scan_stitch.tcl`` stitches eight chains after global placement:

- Each chain holds flops of one clock only. Chain 7 takes the ``pclk`` flops
  of the APB registers and the crossings, and chains 0 to 6 share the ``clk``
  flops.
- The ``clk`` flops are cut into seven stripes of equal length from west to
  east. Each chain runs north through the western half of its stripe and back
  south through the eastern half, so it starts and ends near its pins on the
  south edge.
- The two stages of every synchronizer stay together and in order. No chain
  can then end on a first stage, and a first stage feeds only its second.
- ``scan_out`` was tied low in the RTL. Its tie cell is removed and the port
  moves to the last flop of its chain.
- Every scan port gets a BUFx4 beside its pin, so no port meets a flop
  directly. The input buffer also gives the first SI the hold margin that a
  port with no minimum input delay lacks (``scan_in[7]`` missed hold by 7.9 ps
  without it in R07).

The chains are written to ``scan_chains.txt`` in the reports folder, each
with its clock, its length, its ports and its flops in shift order from
``scan_in`` on.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` are in ps and fF and
read in this order: clocks, derates, case analysis, drivers and loads, port
budgets, exceptions. They also hold when read again after the tree
(``set ::clock_tree_built 1``), when the clocks are propagated and the budgets
count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - setting
     - func
     - shift
   * - ``clk`` period
     - 943 ps
     - 10 ns
   * - ``pclk`` period
     - 10 ns
     - 10 ns
   * - ``scan_en``, ``test_mode``
     - 0, 0
     - 1, 1
   * - uncertainty, setup and hold
     - 28 ps, 8 ps
     - 28 ps, 8 ps

Derates are 5% early and late on all cells and nets, and 10% on the SRAM cells
(``set_timing_derate -cell_delay`` on their lib cells), because their Liberty
is typical only at 0.7 V. Every figure that rests on an SRAM arc is therefore
an estimate.

Every input is driven by a BUFx4 (LVT), a mid-size buffer such as a
neighbouring block's output stage, and every output drives 4 fF, about 20 um
of wire and a few gate inputs.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, in and out
     - shift, in and out
   * - ``cap_*``
     - ``clk``
     - 425 ps
     - 5 ns
   * - ``coef_*``
     - ``clk``
     - 380 ps
     - 5 ns
   * - ``done``, ``irq``
     - ``clk``
     - 470 ps
     - 5 ns
   * - ``scan_in[0:6]``, ``scan_out[0:6]``
     - ``clk``
     - 470 ps
     - 5 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 5 ns
     - 5 ns
   * - ``apb_*``
     - ``pclk``
     - 5 ns
     - 5 ns
   * - ``rst_n``, ``presetn``
     - ``clk``, ``pclk``
     - bounded, see below
     - 943 ps, no hold check

The exceptions, each with its reason in the SDC:

- ``rst_n`` and ``presetn`` in functional mode reach only their two-flop
  synchronizers. Each path is bounded by ``set_max_delay 943
  -ignore_clock_latency``, and its hold check is dropped. In shift mode,
  where ``test_mode`` bypasses the synchronizers, both keep that bound and
  drop their hold check. The tester holds them high while shifting
  (integration notes, Scan).
- ``clk`` and ``pclk`` are asynchronous. Every crossing goes through a
  synchronizer or is held static by a synchronized handshake, so each
  direction is bounded by one core period (``set_max_delay 943
  -ignore_clock_latency``) and its hold check is dropped. There is no clock
  group and no full false path.
- The case analysis on ``scan_en`` and ``test_mode`` sets the mode.

The flow runs in one mode with ``flow/flow.sdc``, which reads
``constraints/func.sdc`` and then frees ``scan_en`` and ``test_mode``. The
shift paths from QN to SI and the test multiplexers are then timed and
hold-repaired in the flow as well, and sign-off holds each mode by its case
analysis.

Flow
----

``make synth``, ``floorplan``, ``global_place``, ``place``, ``cts``, ``route``
and ``final`` run the stages into ``build/flow/`` with twelve threads
(``NUM_CORES``), fixed because the detailed router's result depends on it. A stage is redone when the content of its inputs, its section
of ``flow/config.mk`` or an earlier stage changes, and file dates do not count,
so a fresh checkout over an old build folder redoes nothing.

Settings that differ from the platform, by stage:

- Synthesis keeps the hierarchy of every module above 1,000 gate equivalents
  (the lanes among them), uses no adder map and ``-noabc`` in Yosys's own
  script, and maps to LVT alone at the SS corner. DFFHQx4 and the kit's
  ``*x1p*`` and ``*xp*`` cells stay out.
- Repair works on both corners (``CORNERS = slow fast``, the SRAM views in
  both), and may use RVT and SLVT. SLVT must stay under a quarter of the cells.
- Design repair keeps a tenth of the slew limit in hand (``SLEW_MARGIN =
  10``), since two pins were 7% over the limit after routing in R07.
- No net may drive more than 48 loads (``set_max_fanout`` in
  ``flow/flow.sdc``), which design repair obeys at both corners. In R09 one
  repair buffer drove 90 loads over about 60 um near the capture memories,
  and its loads ended 2% over the slew limit at FF after extraction. The
  bound has a cost that showed in R10: design repair after global routing
  split a scan-enable branch of 49 loads with the smallest buffer
  (``fanout12690``, a BUFx2 on 48 SE pins), which extraction put at 376 ps
  against 320. Swapping that buffer to SLVT gave 324 ps, so the ECO stage
  split its loads instead.
- Hold is repaired with 10 ps of margin (``HOLD_SLACK_MARGIN``) at both
  corners, and two path classes get more, set from the error measured on R09
  between the flow's last view (global-route parasitics, fast corner) and
  sign-off's extraction at FF, over every endpoint within 60 ps of its limit
  (``make hold-error``, which writes ``build/checks/hold_error.txt``):

  .. list-table::
     :header-rows: 1

     * - class
       - endpoints
       - flow minus sign-off, mean (ps)
       - largest (ps)
       - margin in the flow (ps)
     * - register to register
       - 16,859
       - 0.9
       - 11.1
       - 10
     * - SRAM data and address inputs
       - 994
       - -3.2
       - 17.3
       - 22, by a hold uncertainty of 20 ps at the SRAM clock pins
     * - input ports to registers
       - 260
       - 3.5
       - 23.9
       - 30, by a minimum input delay of -20 ps

  The SRAM pins sit on the macros' left edges on M4, where the global-route
  estimate misses the extracted wire most, and the input ports are driven
  from the die edge against a reference pin at the mean clock arrival. The
  larger margins live only in ``flow/flow.sdc``, so sign-off still times the
  specified budgets.
- Timing repair at the floorplan is turned off, because without wires it moved
  thousands of cells to SLVT. The placed netlist is repaired instead
  (``3_6_place_repair_timing``), and that database is ``3_place.odb``.
- ``flow/supplies.tcl`` connects the supplies of the cells that repair adds
  after the grid.
- The stock metrics reports are skipped, since they took several minutes a
  stage.

``make final`` runs an ECO stage on the routed database before the final
report (``make eco``, ``flow/eco.tcl``). It works in two sessions:

- ``ECO_STEP=select`` extracts the layout with the platform's rules, as the
  final report does, and times both corners against the specified budgets
  (the SRAM clock pins and the input ports lose the flow's extra hold margin).
  It lists one BUFx2 ahead of every endpoint whose hold slack is under 3 ps
  at either corner where setup keeps 40 ps, and a second driver for the far
  half of the loads of every net with a pin over 95% of the slew limit. It
  stops with an error rather than list over 200 edits.
- ``ECO_STEP=apply`` starts again from the routed database. With nothing
  listed it copies the database unchanged and says so, and the router does
  not run. Otherwise it removes the fillers, locks every other cell, makes
  the edits inside an incremental global route, legalizes, removes the wires
  of the touched nets only, and runs the detailed router. It fails on any
  router marker or open net, then puts the fillers back and connects the
  supplies.

``ECO_HOLD_PIN=PIN`` replaces the selection with one hold buffer ahead of
``PIN``, to prove the stage on a database that needs nothing.

The two sessions are needed because extraction rewrites the order of every
net's wire in memory, and a detailed router started after it reads the
untouched nets as broken. That was the cause of R09's failed trials, whose
router reported 978,447 markers. On ORFS's small ``gcd`` the same edit in one
session stopped the router with DRT-0206 on 49 untouched nets, and without the
extraction it routed clean, with 2 nets routed again and 7 nets changed in
all. The routed database keeps a guide for every net, and track assignment
covers all of them even in a good ECO, so the guide count is no sign of the
fault. At full size the router still sweeps the whole block in each pass,
however small the edit, so the stage takes a quarter of an hour or more, not
the few minutes of the small block. Full-size runs of the stage:

.. list-table::
   :header-rows: 1

   * - run
     - edit
     - nets routed again, changed
     - markers by pass
     - time, threads, peak memory
   * - R09, forced (stopped)
     - one hold buffer
     - 2, not counted
     - 39 after the first pass
     - 10 minutes of pin access and 37 for the first pass, 12 threads, 33 GB,
       on the machine of that session
   * - R10
     - a second driver for 24 of 48 scan-enable loads
     - 2, 17
     - 53, 15, 15, 0
     - 45 minutes, 12 threads, 34.7 GB, on the machine of that session
   * - R11
     - a second driver for 1 of the 3 loads of ``lane_word[83]``
     - 2, 24
     - 25, 25, 0
     - 17 minutes (13 in the router), 12 threads, 34.6 GB
   * - R11 copy, forced
     - one hold buffer ahead of ``g_lane[3].u_lane/g_e1_r[0].e1_r_part[9]``
       (D), the worst hold endpoint at FF in sign-off's timing
     - 2, 24
     - 25, 25, 25, 0
     - 25 minutes (20 in the router), 8 threads, 34.9 GB

In each, only the two nets of the edit lost their wires, and the router left
every other net as it was but for the 15 to 22 of its neighbours that it
changed. The forced run was made with ``make eco FLOW_WORK=build/flow_eco
NUM_CORES=8 ECO_HOLD_PIN='g_lane[3].u_lane/g_e1_r[0].e1_r_part[9]$$_DFF_P_/D'``
on a copy of R11's flow folder, and its database was not used further.

``make ci-flow`` runs synthesis through global placement for CI, then
``scripts/check_floorplan.py`` and ``flow/ci_checks.tcl`` in both modes.
The latter fails on a constraint that matches nothing, on an unconstrained
endpoint (``check_setup``), on a macro that is loose, off the site grid,
outside the core or overlapping another, and on a supply pin on no net or a
grid that ``check_power_grid`` finds open. OpenSTA passes no clock edge through
an ICG whose SE is held high, so in shift mode the registers behind the gates
look unclocked, and unclocked registers and unconstrained endpoints are judged
in functional mode only.

``make check-floorplan`` holds the placed database and the settings to the
targets: starting utilization between 52% and 56%, the 3:2 outline, macro
places and orientations, the halos and the two channel blockages, the side of
every pin and ``clk`` within 10 um of the southwest corner, signals on M1 to M7
with M8 and M9 for power only and the supply pins on M9, and eight chains,
each on one clock, balanced within two flops per clock and never ending on a
first synchronizer stage.

Results through placement
-------------------------

We have taken three versions of the RTL (``LANES = 4``) through placement at
943 ps, the last two after the long products were written in carry-save form.
Timing is at SS (0.63 V, 100 C) with placement parasitics and ideal clocks, so
it leaves out clock skew. Every path that starts or ends at an SRAM rests on
the typical-only SRAM views, so those slacks are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - first
     - second
     - third
   * - logic cells after synthesis, buffers and ties aside
     - 93,748
     - 88,689
     - 87,306
   * - scan flops, clock gates
     - 8,532, 260
     - 9,320, 296
     - 9,179, 296
   * - buffers after placement
     - 23,265
     - 6,316
     - 4,532
   * - utilization at start, after placement
     - 54.0%, not measured
     - 53.3%, 55.2%
     - 53.1%, 54.7%
   * - WNS before and after timing repair
     - -441 ps, -193 ps
     - -159 ps, -3.8 ps
     - -67 ps, -1.6 ps
   * - TNS after timing repair
     - -80.7 ns
     - -33 ps
     - -1.6 ps
   * - SLVT cells
     - 3.5%
     - 0.4%
     - 12 cells
   * - scan chains (``clk``, ``pclk``)
     - 7 x 1,170, 338
     - 7 x 1,283, 340
     - 7 x 1,263, 340

The die of all three is 288.36 x 192.24 um, derived from the first. The third
needs 286.74 x 191.16 um. The frozen RTL has its own outline (above).

In the first version the selector's squared correlation (-181 ps), the
back-substitution multiply straight from the ``u_mem_r`` read port (-193 ps)
and the lane multipliers of E3 to E6 (-155 to -162 ps, each launched by the
stage's pass-code register) failed. In the third version the worst path of
each unit and lane stage is:

.. list-table::
   :header-rows: 1

   * - unit or stage
     - worst slack
     - path
   * - lane E7
     - -1.6 ps
     - ``e6_product_i`` to ``e7_product_i``, second multiplier
   * - back-substitution
     - -0.1 ps
     - ``acc_i`` to ``acc_i``, accumulate
   * - lane E4
     - 5.7 ps
     - ``e3_is_scale`` to ``e4_n``, pass decode into the first multiplier
   * - conversion
     - 34 ps
     - ``c12_e`` to ``c13_pl``
   * - selector
     - 44 ps
     - accumulator to ``magnitude_i``
   * - lane E2, E3, E1, E6, E5
     - 95, 116, 120, 125, 161 ps
     -
   * - sequencer, E0, E9
     - 129, 162, 168 ps
     -

The adder tree (E8) has over 340 ps to spare, so it uses less than 70% of the
period, which the stage table will have to show on the routed database.

With ``ABC_AREA = 1`` the second version closed at placement with 5.5 ps to
spare, for 49% more logic cells and 30% more cell area (61.6% in the same
die). We keep the default script, since the third version comes within
2 ps with repair alone and 30% less cell area.

``make ci-flow`` took 23 minutes on four threads (synthesis 8, floorplan 1,
global placement 10), and the rest of placement 6 minutes. ``signoff run
--early`` on the placed database passes its lock, placement, sdc, constrained
and exceptions checks in both modes. Not run yet: the clock tree, routing, the
static drop and every sign-off check after placement.

Placement density in R09
~~~~~~~~~~~~~~~~~~~~~~~~

The routed layout of R09 (``runs/routed.png``) shows the east fifth of the
core, under and beside ``u_mem_q3``, almost free of standard cells, while the
lane field is packed and global routing used 32% of M2. We measured the cell
area against the free row area (macros, their halos and the tap cells taken
out) in square bins of 5.616 um, a fiftieth of the core width, on R09's global
placement (``3_3_place_gp.odb``) and on its repaired placement
(``3_place.odb``).

.. list-table::
   :header-rows: 1

   * - region
     - free rows (um2)
     - cells, global placement (um2)
     - fill
     - cells, placement (um2)
     - fill
   * - core
     - 34,156
     - 12,250
     - 35.9%
     - 12,285
     - 36.0%
   * - lane field, x 41 to 221 um, y 41 to 98 um
     - 9,997
     - 5,693
     - 56.9%
     - 5,690
     - 56.9%
   * - east fifth, x from 226.8 um
     - 7,471
     - 687
     - 9.2%
     - 684
     - 9.2%
   * - south of ``u_mem_q3``, x from 249 um
     - 3,368
     - 128
     - 3.8%
     - 127
     - 3.8%

After the clock tree and its hold buffers (``4_cts.odb``) the lane field is at
58.3% and the east fifth is still at 9.2%. The routed database itself was not
measured.

The empty east follows from the density target. The cells need 36% of the
free rows, and the global placer spreads them only until no bin is fuller than
``PLACE_DENSITY`` (0.60). The cells therefore take about 0.36 / 0.60 = 60% of
the rows, and the rest stays empty. The placer's own summary, which counts the
free area a little smaller, says the same:

.. code-block:: text

   [INFO GPL-1002] Placed Cell Area            13230.0646
   [INFO GPL-1003] Available Free Area         32885.3650
   [INFO GPL-1004] Minimum Feasible Density        0.4000 (cell_area / free_area)
   [INFO GPL-1007]     - For 90% usage of free space: 0.4470

Wirelength and timing decide where the empty rows lie, and nothing pulls cells
to the east:

- Every port but the APB group is on the west edge or the western part of the
  south edge. The APB pins reach the east fifth along the south edge, and the
  APB registers (249 um2) sit beside them.
- ``u_mem_q3`` stands flush with the east edge and faces its pins west into
  the channel it shares with ``u_mem_q2`` (x 224.7 to 249.7 um). Its read data
  go to 288 cells of the four lanes between x 133 and 226 um, and its address,
  enables and write data are driven from the lane field and the bank channels.
  None of its connections lies in the rows south of it.
- The lanes read seven of the eight macros, so the lane field centres between
  the west column and the bank row (lane centroids at x 157 to 171 um). Its
  east edge, a bulge between y 60 and 100 um, holds most of the cells in the
  east fifth (582 of 684 um2).
- Routability-driven placement found little to relieve. Its inflation added
  48 um2 (0.37%), and the global route of R09 had no overflow. Timing-driven
  placement added 280 um2 of repair and raised the target to 0.609.

We keep ``PLACE_DENSITY`` at 0.60. The empty rows in the east, about
6,800 um2, are spare room. They will be used on purpose, by a lower density or
a placement region, only if a closure run needs them, for example for
congestion or for hold buffers at the SRAM inputs.

Functional ECO of release 1.1
-----------------------------

Release 1.1 adds STATUS.BRANCH to the routed database of release 1.0 by a
functional ECO (``make eco1``). The frozen design is rebuilt as it was, so
``make signoff`` still gives release 1.0's database bit for bit. The change
lives in ``eco/``:

- ``rtl.patch``, ``tb.patch`` and ``design.patch`` are applied to a copy of
  ``rtl/``, ``tb/`` and ``design.json`` in ``build/eco1`` (``make
  eco1-copy``). The copy is synthesized exactly as the frozen RTL is, in a
  flow folder of its own (``make eco1-synth``).
- ``eco1_cones.py`` compares the frozen and the patched synthesis endpoint by
  endpoint (register inputs and outputs). Synthesis of the patched copy
  restructures logic that the patch never touched (1,707 endpoints have a new
  structure and the same function), so an endpoint counts as changed only
  when its cone reaches a new register or its simulated values differ. Each
  changed endpoint is then patched from nets that the routed database already
  has. Where the new function only adds cases to the old one, the old input is
  ORed with a cube of existing nets, and where it only drops cases, it is
  ANDed with the inverse of one. A new register's cone is copied gate by gate,
  taking every net whose function the routed database already has. Each
  function is compared on binary decision diagrams, so every reuse is exact,
  and the equivalence check of sign-off proves the result against the patched
  netlist.
- ``eco1.tcl`` makes the edits on the routed database: it removes the fillers,
  locks every cell, places each new cell at the mean of the cells it connects
  to, moves an input that hangs on a buffer tree's root to the nearest copy of
  the net, puts the new flop into the ``pclk`` chain between the two
  neighbours that lengthen it least (never after a synchronizer's first
  stage) on their clock leaf and scan enable, legalizes, routes the touched
  nets incrementally, and puts the fillers back. It stops if a start cell
  moved, on any router marker and on an open net. The flow's own final report
  and GDS steps follow.

The patch has three changed endpoints and eight cells:

.. list-table::
   :header-rows: 1

   * - endpoint
     - patch
     - cells
   * - ``u_cfg.status_branch``, new
     - a scan flop, with its next state copied from the patched netlist. The
       clear term and the busy-fall enable are taken from the nets that
       already feed ``status_early_stop``
     - SDFHx1, INVx1, AO21x1, OA211x2
   * - ``u_apb/apb_rdata[5]``
     - old next state OR (STATUS read in its setup phase AND BRANCH), the read
       term taken from two existing nets
     - AND3x1, OR2x2 (the inverter of BRANCH is shared)
   * - ``u_seq/branch``
     - old next state AND NOT ``rst``
     - INVx1, AND2x2

A plain copy of the patched netlist's cones would have needed 42 cells, since
synthesis restructured the whole read-data cone of ``apb_rdata[5]``. The new
flop sits at (182.9, 24.2) um beside the other status registers and takes the
``pclk`` leaf of its chain neighbours, so chain 7 is one flop longer (341).

The stage took 17 minutes in the ECO trial (runs/eco1_trial.rst), almost all
of it in the detailed router, which sweeps the whole block in each pass
however small the change, at a peak of 34.9 GB. No start cell moved, none was
removed or resized, and 40 nets have new wiring: 21 routed again on purpose
and their neighbours. Sign-off's ``frozen`` check holds ports, pins, pin
order, outline, placement and clock tree to release 1.0's database, with the
new flop as the one listed exception, and the configuration's own goals hold
the cells added to 30 and the cells moved to none.

Compact derivative
------------------

Release 1.2 adds a derivative of release 1.1 in a smaller outline
(``dpd_adapter_compact``, ``make compact-TARGET``). Its function is release
1.1's, so it is built from the patched copy of ``build/eco1``, and every target
but the die area is release 1.0's. Release 1.0 used 36% of its free rows for
cells and left the east fifth at 9.2% (Placement density in R09), so the
derivative is sized for the die-area goal of at most 44,000 um2 rather than for
a utilization. It is a full implementation with its own floorplan, in
``build/compact/flow`` with eight threads, and its settings are in
``flow/compact/``. The floorplan below was reviewed before the first placement
(design review, rows DR-18 to DR-33), and the changes that the review and the
first global placement called for are in it.

Outline
~~~~~~~

``flow/die_size.py --max-area 44000`` takes the largest 3:2 outline whose
height is a whole number of row pairs (0.54 um) and whose die area stays within
the goal. The width, 1.5 times the height, is then on the site grid.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis of the patched copy
     - 11,682 um2
   * - SRAM macros
     - 16,543 um2
   * - die
     - 256.77 x 171.18 um (43,954 um2, 81.1% of release 1.0)
   * - core, 2.16 um inside the die
     - 252.45 x 166.86 um (42,124 um2)
   * - starting utilization
     - 67.0%
   * - free rows, macros and halos taken out
     - 24,161 um2

Release 1.0's cells grew from 11,615 to 12,663 um2 between synthesis and the
routed database (scan, tree, repair and hold buffers). The same growth takes
the derivative to about 12,700 um2, 53% of its free rows.

Macro arrangement
~~~~~~~~~~~~~~~~~

As in release 1.0, every SRAM has all its pins on its west edge in R0 (east
in MY) on M4, with the read data in the lower third, the write data in the
middle and the address and controls at the top, and its supply rails on M4
across the whole macro. The origins are on the site grid (0.054 um) in x and
on multiples of 2.16 um in y, so the pins land on M4 tracks. The lanes read
every memory but ``u_mem_r``, so they sit in the middle with the memories
around them.

.. list-table::
   :header-rows: 1

   * - instance
     - macro, size (um)
     - orientation
     - origin (um)
     - place
   * - ``u_mem_q0`` to ``u_mem_q3``
     - fakeram7_256x256, 33.25 x 84.0
     - MY, R0, MY, R0
     - x 69.39, 127.66, 163.08, 221.35, y 84.24
     - north edge, two facing pairs around 25 um channels, ``u_mem_q3``
       flush east, as in release 1.0
   * - ``u_mem_tx``
     - fakeram7_64x256, 33.25 x 46.8
     - MY
     - 2.16, 120.96
     - west edge, flush north, pins east
   * - ``u_mem_obs``
     - fakeram7_64x256
     - MY
     - 2.16, 73.44
     - west edge, 0.72 um below ``u_mem_tx``
   * - ``u_mem_work``
     - fakeram7_64x256
     - R0
     - 221.35, 36.72
     - east edge, 0.72 um below ``u_mem_q3``, pins west
   * - ``u_mem_r``
     - fakeram_256x64, 16.72 x 42.0
     - MY
     - 37.53, 2.16
     - south edge, east of the pocket under the capture column, pins east

The reasons:

- The Q row depends only on the north and east edges, and the four banks
  (185.2 um with the channels and the 2.16 um back gap) still fit beside the
  west column with 34 um to spare. ``flow/compact/macros.tcl`` runs release
  1.0's script for it and then moves the other four macros.
- Two stacked Q banks need 168 um plus halos, more than the 166.86 um core,
  so the banks stay in one row.
- The working column is read and written in every pass, like a Q bank. In
  release 1.0 it stood on top of the west column, and the rows south of
  ``u_mem_q3`` held 3.8% of their area in cells. It now stands there, flush
  east and facing west, so the lane field has the capture memories on the
  west, the Q banks on the north and the working column on the east.
- The west column then holds only the capture memories. Every lane reads the
  magnitude word of ``u_mem_obs`` in E1, so ``u_mem_obs`` stands at the
  bottom, with its read pins at y 73 to 89 um, level with the lane field, as
  in release 1.0 (DR-20).
- The two 46.8 um memories of each stack stand 0.72 um apart, which leaves no
  row between their halos. Release 1.0's 2.16 um step gave 2.88 um and two
  rows in each gap, where buffers would have had no way out (DR-27). Hard
  blockages over those rows stopped the detailed placement of C1, since the
  tap cells in them no longer counted as placed in rows.
- ``u_mem_r`` stands on the south edge east of the pocket under the column.
  The first global placement (C1) filled the pocket with the conversion and put
  the back-substitution east of ``u_mem_r``, so the macro faces east, toward
  the back-substitution and the sequencer and selector that write it
  (DR-30). The coefficient stream runs from there to its pins on the west
  edge over the macro, on M5 and above.

In the low-power derivative the same arrangement holds, and each macro's clock
gate (Power recovery, SRAM clock gates) stands on the macro's pin side, in the
row of its clock pin, with its near edge 2 um from the macro's edge. The tree
step places and fixes the gates (``flow/lp/clock_tree.patch``). In L2 they
stood as follows (``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - gate
     - clock pin (um)
     - gate cell, lower left (um)
   * - ``u_mem_q0/u_gate``
     - 102.63, 167.96
     - 104.65, 167.94
   * - ``u_mem_q1/u_gate``
     - 127.67, 167.96
     - 124.52, 167.94
   * - ``u_mem_q2/u_gate``
     - 196.32, 167.96
     - 198.34, 167.94
   * - ``u_mem_q3/u_gate``
     - 221.36, 167.96
     - 218.21, 167.94
   * - ``u_mem_tx/u_gate``
     - 35.39, 167.58
     - 37.37, 167.40
   * - ``u_mem_obs/u_gate``
     - 35.39, 120.06
     - 37.37, 119.88
   * - ``u_mem_work/u_gate``
     - 221.36, 83.34
     - 218.21, 83.16
   * - ``u_mem_r/u_gate``
     - 54.24, 43.84
     - 56.21, 43.74

Each gate is an ICGx4 of 1.13 um, so its output pin lies 2.6 to 2.7 um from
the macro's clock pin.

Channels and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

- Each pair channel carries at most 2 x 256 read bits, the 256-bit write bus
  and about 22 address and control nets (about 790 nets) across about 1,530
  free vertical tracks on M3, M5 and M7, so half of them. The read pins lie in
  the lower third, at the blocked mouths, so the read-bus repeaters belong in
  the top rows of the lane field (DR-29).
- The capture gap is closed on the east by the back of ``u_mem_q0``, so its
  buses leave through the 34 um cut at y 84 um, which has about 2,180
  vertical tracks on M3, M5 and M7 (DR-21). With ``u_mem_obs`` at the bottom,
  the magnitude bus leaves below that cut. The residual write bus of
  ``u_mem_tx`` and the conversion's own nets still cross it.
- Every macro has a 1.08 um row halo, and the lower third of each pair
  channel is a soft blockage, as in release 1.0.
- Hold buffers need a strip of about 4.2 um along each 64x256 pin edge (five
  BUFx2 on each of 265 inputs at half density). The working column's strip
  faces the lane field, and the capture column's lies in the gap.

Pins
~~~~

``flow/compact/pins.tcl`` takes the procedures of release 1.0's pin script and
places the groups on the same edges and layers, with spans that follow the new
column and ``u_mem_r``. The scan and test pins stand west of ``u_mem_r``, which
takes their release 1.0 span, so the derivative's LEF differs from release
1.0's (DR-31).

.. list-table::
   :header-rows: 1

   * - pins
     - edge, layer
     - span (um)
   * - ``coef_*``
     - west, M4
     - y 3.0 to 72.4, below ``u_mem_obs``
   * - ``cap_*``
     - west, M6
     - y 75.5 to 165.7, over the capture column
   * - ``clk``, ``rst_n``
     - south, M5
     - x 3.0 and 5.0
   * - ``scan_en``, ``test_mode``, ``scan_in[i]``, ``scan_out[i]``
     - south, M5
     - x 10.0 to 35.5
   * - ``done``, ``irq``
     - south, M5
     - x 92.5 and 102.7
   * - ``pclk``, ``presetn``, ``apb_*``
     - south, M5
     - x 149.0 to 249.0

Power grid
~~~~~~~~~~

The grid is release 1.0's (``flow/pdn.tcl``), since its pitches follow the
SRAM rails and the deck, not the outline. Release 1.0 dropped 0.76% (VDD) and
0.74% (VSS) at 71.7 mW over 13 M9 pins a rail (R14). The derivative draws about
the same power over 12 M9 pins a rail, 21.6 um apart, with straps 10% shorter,
so the mesh's share stays near 0.75%. The local share rises with the cell
density, from 57% in release 1.0's lane field to about 64% here, and we bound
the drop at about 1.0% (DR-26). The macros' power densities (1.07, 0.96 and
1.42 W/mm2) lie below the block's 1.63 W/mm2, so they make no hot spot.

Clock
~~~~~

``clk`` enters at (3.0, 0) um, and the trunk and tree scripts are release
1.0's. Both are driven by the placement: the trunk runs an L from the pin to
the centroid of the ``clk`` sinks, with one BUFx16f at the pin and one halfway,
and the tree builder clusters the sinks from the tap. The centroid lies near
(105, 62) um, so the trunk is about 170 um long against about 225 um in
release 1.0. Measured from the tap, the farthest sinks are the clock pins of
``u_mem_q3`` (about 206 um) and ``u_mem_tx`` (about 180 um), and the nearest
macro is ``u_mem_r`` (about 100 um), so the leaf script's delay cells must
cover about 106 um of spread (DR-25). From the pin to ``u_mem_q3`` is about
380 um, against about 405 um in release 1.0, which measured 276 ps of mean
insertion and 39 ps of skew at SS (R14) against 350 and 80 ps.

Placement and its density
~~~~~~~~~~~~~~~~~~~~~~~~~

The placer's minimum feasible density is 0.57 to 0.58 here (cell area over its
free area), against 0.40 in release 1.0. In C1 we ran global placement of the first
arrangement at 0.66 and at 0.72 (DR-19). At 0.66 the conversion spread into
the channel of ``u_mem_q0`` and ``u_mem_q1``, and the placer's congestion
estimate overflowed 1.2% of the routing tiles (weighted congestion 1.035). At
0.72 the conversion stayed in the capture gap, and 0.88% overflowed (1.012).
``PLACE_DENSITY`` is 0.72, and every other setting is release 1.0's.

The first complete placement, that of the final arrangement in C2, was measured with
``scripts/density_table.py``, in bins of a fiftieth of the core width (5.05 um),
against the free rows (macros, halos and tap cells taken out):

.. list-table::
   :header-rows: 1

   * - region
     - free rows (um2)
     - cells, global placement (um2)
     - fill
     - cells, placement (um2)
     - fill
   * - core
     - 24,161
     - 12,303
     - 50.9%
     - 12,369
     - 51.2%
   * - lane field, x 37.5 to 221.4 um, y 2.2 to 84.2 um
     - 13,879
     - 8,817
     - 63.5%
     - 8,848
     - 63.7%
   * - capture gap, x 35.4 to 69.4 um, north of y 84.2 um
     - 2,603
     - 1,733
     - 66.6%
     - 1,775
     - 68.2%
   * - southwest pocket, x 2.2 to 37.5 um, y 2.2 to 73.4 um
     - 2,420
     - 1,260
     - 52.1%
     - 1,262
     - 52.1%
   * - southeast corner, under ``u_mem_work``
     - 1,179
     - 1
     - 0.1%
     - 1
     - 0.1%
   * - channel of ``u_mem_q0`` and ``u_mem_q1``
     - 1,948
     - 387
     - 19.9%
     - 389
     - 20.0%
   * - channel of ``u_mem_q2`` and ``u_mem_q3``
     - 1,872
     - 52
     - 2.8%
     - 55
     - 2.9%

The regions are whole bins, so their edges are those of the bins nearest the
stated extents. The conversion fills the capture gap and the pocket under the
column, and a little of the first pair channel. The back-substitution sits east
of ``u_mem_r``, the APB block along the south edge between x 150 and 200 um,
and the lanes, the adder tree and the selector in the lane field. The
southeast corner and the second pair channel stay almost empty, about
3,000 um2 in all, which leaves room for hold buffers at the working column and
the banks.

Closure of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

C2 (``runs/c2_compact.rst``) took the arrangement above to GDS with release
1.0's stages. Global routing had no overflow (M2 at 39.5% against 32% in
release 1.0), detailed routing ended with no marker after seven passes in
35.6 minutes at a peak of 30.1 GB, and the hold ECO made five edits. The whole
signoff run passed 28 checks: setup +16.1 ps (func) and +12.3 ps (shift) at
SS, hold +5.6 ps at FF, the static drop 0.82% (VDD) and 0.75% (VSS), both
goals. Our clock report gave 312.7 ps of insertion and 57.4 ps of skew at SS.

It failed the clock-pin slew at TT on one register
(``u_convert/c16_qq_carry[30]``, 62.0 ps against 60), which the tree builder
had hung at the far end of a long branch net in the first pair channel. The
flow times only SS and FF, and its ECO leaves clock nets alone, so the
derivative has a clock ECO round (``flow/compact/clock_eco.tcl``,
``CLOCK_ECO`` in the Makefile). It extracts the routed database in a session of
its own, times every register clock pin at TT and puts a BUFx4 (SLVT) beside
each pin over 95% of 60 ps, then routes the touched nets incrementally in a
second session, as the hold ECO does. Its extraction read 62.0 ps on that pin,
as sign-off did, and it chose three pins, which it routed with no marker.

In C3 (``runs/c3_compact.rst``) the round ran after the hold ECO. The clock
check passed (45.0 ps), but the later arrivals left one scan path at FF
1.4 ps short of hold, and nothing repaired hold after the round. Since C4
(``runs/c4_compact.rst``) the round runs first, on the routed database, and the
hold ECO starts from its result (``flow/compact/hold_eco.tcl``, ``HOLD_ECO`` in
the Makefile: ``flow/eco.tcl`` itself, reading the clock round's database).
The hold ECO then buffered that path, and C4's whole run gave SIGNOFF PASS:
setup +8.6 ps (func) and +8.9 ps (shift) at SS, hold +4.3 ps at FF, clock-pin
slew 45.0 ps at TT, static drop 0.82% (VDD). Our clock report gave 324.9 ps of
insertion and 59.0 ps of skew at SS. Release 1.0 keeps its single ECO round
and its stage keys.

In R17 (``runs/r17_mend.rst``), on the mended RTL, the derivative failed the
slew limit at SS on one lane 3 net: an AO22x1 that drives 112 um of wire to
a single AO221x1 read 0.337 ns at the load against 0.32. The hold ECO's
selection had already listed the net over 95% of the limit, but it splits a
net by moving the far half of its loads to a new buffer, and a net with one
load has nothing to move ("too few loads to split"). The wiring that the
ECO's router changed around it then took it over the limit, and the ECO's
own report read two pins over after its routing. The derivative therefore
has a third round, the slew round (``flow/slew_eco.tcl``, ``SLEW_ECO`` in
the Makefile), a stage of its own between the hold ECO and the final stage.
It reads the hold ECO's database, extracts it, and lists every net with a
pin over 95% of the limit. A net with one load gets a BUFx4 repeater
half-way along the line from its driver to the load; a net with more loads
is split as the hold ECO splits it. It routes the new nets in a second
session and stops when a pin is still over the limit. Release 1.0 keeps its
single ECO round and its stage keys; the low-power derivative does not run
the round yet.

C5 (``runs/c5_compact.rst``) ran the round on R17's build. It chose the four
single-load lane 3 nets that the hold ECO had left (``_02245_``,
``_02769_``, ``_02205_`` and ``q_slot[1]``), and its router took 22.5
minutes at a peak of 30.8 GB with no marker. Its extraction then read no
pin over 95% of the limit. Its first whole run passed every slew and
capacitance item at every corner, with the worst slew at SS 0.296 ns, and
failed only on the row of ``tb/pending`` that R17 had added for the miss,
which is removed. C6 (``runs/c6_compact.rst``) ran the derivative's chain
again from its routing on, in a fresh clone. The round chose the same four
nets, the round with its router took 61 minutes and left no marker, the
routed database came out bit for bit as C5's, and the whole run passed every
slew and capacitance item.

The stage table's E0 sits at its share floor: 70% of the period in C6's
database (282.4 ps of slack from ``u_seq/e0_valid`` to the chip enable of
``u_mem_q3``, ``views/compact/stage_table.txt``), where release 1.0's worst E0
path, to the same pin, takes 74% (``views/stage_table.txt``). The
sequencer's paths to the Q banks are shorter in the smaller die, so E0 uses
less of the period. No path is padded to raise its share.

Power recovery
--------------

Release 1.3 adds a low-power derivative of the compact derivative
(``dpd_adapter_lp``, ``make lp-TARGET``), with the goal of at most 64.0 mW on
the testbench's workload at TT, about 12% under the compact derivative's
72.4 mW. Function, cycle counts, outline and every other target are the compact
derivative's. The power changes are a patch of their own (``lp/rtl.patch``),
applied to a copy in ``build/lp`` after ``eco/``, so the frozen RTL, the ECO and
the compact derivative's flow stay as they are.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The figures below are from the compact derivative's sign-off run in R16
(``power/instances.tsv``, summed by ``scripts/power_breakdown.py`` with the
final netlist). Sign-off adds the specification's fixed figure for each macro
(17.5 mW for the eight) to the Liberty power of the netlist (54.9 mW).

.. list-table:: Power by kind in R16 (TT, workload of 211.7 us)
   :header-rows: 1

   * - Kind
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - SRAM macros (Liberty)
     - 22.82
     - 0.37
     - 1.03
     - 24.22
   * - Registers
     - 12.07
     - 1.56
     - 0.03
     - 13.66
   * - Combinational logic
     - 3.74
     - 4.01
     - 0.08
     - 7.83
   * - Clock buffers
     - 3.83
     - 3.81
     - 0.01
     - 7.65
   * - Clock gates
     - 0.59
     - 0.92
     - 0.01
     - 1.52

Sign-off's own split of the same run is 43.04 mW internal, 10.67 mW switching
and 1.17 mW leakage, or 9.20 mW clock, 13.66 mW sequential, 7.81 mW
combinational and 41.72 mW macro.

Almost all of the macros' 22.8 mW of internal power is the clock pin. The
kit's SRAM Liberty charges 1.345 pJ on each clock edge whatever ``ce_in`` is,
which is 2.85 mW for each macro at 1.06 GHz, and every macro is clocked from
``clk`` with no gate. The duty of each chip enable on the workload, from the
same run's activity, is low for all but the two capture memories:

.. list-table:: Chip enable duty and clock pin power in R16
   :header-rows: 1

   * - Macro
     - ``ce_in`` duty
     - Clock pin (mW)
     - Saved by a gate (mW)
   * - ``u_mem_tx``
     - 89.6%
     - 2.853
     - 0.30
   * - ``u_mem_obs``
     - 88.3%
     - 2.853
     - 0.33
   * - ``u_mem_work``
     - 5.5%
     - 2.854
     - 2.70
   * - ``u_mem_q0``
     - 3.1%
     - 2.853
     - 2.77
   * - ``u_mem_q1``
     - 2.2%
     - 2.853
     - 2.79
   * - ``u_mem_q2``
     - 1.3%
     - 2.853
     - 2.82
   * - ``u_mem_q3``
     - 0.1%
     - 2.853
     - 2.85
   * - ``u_mem_r``
     - 0.1%
     - 2.853
     - 2.85

By unit, the registers of the lanes and the adder tree are 96% behind clock
gates. Every other unit clocks its registers in every cycle, and where such a
unit is idle its power is almost all internal power of register clock pins:

.. list-table:: Ungated units in R16
   :header-rows: 1

   * - Unit
     - Registers
     - Internal (mW)
     - Switching (mW)
   * - ``u_convert``
     - 2,301
     - 3.00
     - 0.05
   * - ``u_select``
     - 837
     - 1.12
     - 0.05
   * - ``u_backsub``
     - 616
     - 0.78
     - 0.00
   * - ``u_seq``
     - 496
     - 0.70
     - 0.07
   * - ``u_capture``
     - 484
     - 0.61
     - 0.00
   * - ``u_invsqrt``
     - 311
     - 0.42
     - 0.01
   * - ``u_cfg``
     - 328
     - 0.40
     - 0.00

The conversion runs only while a capture streams in. Its input valid was high
for 0.9% of the workload, in four bursts of 512 beats, and its 18-stage
datapath shifts in every cycle.

Candidate fixes
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Fix
     - Estimated saving (mW)
     - Taken
   * - A clock gate on each SRAM, enabled by its chip enable
     - 17.4 (macro clock pins)
     - yes
   * - A clock gate on the conversion's datapath, open while a beat is in flight
     - 2.7 (3.0 less about 95 gate copies)
     - yes
   * - Clock gates on the selector, back-substitution and inverse square root
       by their phase of the solve
     - up to 2.2
     - no
   * - Load-enable gating of the configuration and capture registers
     - up to 1.0
     - no
   * - Fewer matching delay buffers in the clock tree
     - under 0.5
     - no

The estimate for a gate is the clock pin's internal power times the share of
cycles that the gate keeps closed. The two fixes taken bring the estimate to
about 52 mW, which meets the goal with margin, so the others are left for a
later release. Each needs a gate enable derived from the sequencer's phase,
with its own review.

Note that the kit's SRAM models charge the clock pin when ``ce_in`` is low,
whereas a real memory gates its internal clock by chip enable. On silicon,
most of the macros' part of the saving will therefore be smaller than these
models show, and the saving is reported in two parts: the macros' clock pins
and the logic.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper clocks its macro through an ICG whose enable is the macro's
chip enable and whose test enable is ``scan_en``. The ICG latches its enable
while ``clk`` is low, so the chip enable must settle before the rising edge at
the gate, as it must at the macro's ``ce_in``. The gate's clock arrives earlier
than the macro's by the gate's own delay. A read or write cycle clocks the
macro exactly as before, and an idle cycle gives it no edge. In scan shift
every macro is clocked in every cycle, as in the compact derivative.

The gate is an ICGx4 (SLVT), placed by the tree step beside its macro's clock
pin on the pin side, 2 um out, where the compact derivative put the macro's
pin buffer. The gate's output net is a stub of a few microns, so the macro pin
sees the gate's slew alone. The tree step takes the gate's clock input off the
net before the tree is built and hangs it on the register tree afterwards, from
a driving buffer at the chosen tree net, as it did with the pin buffer. The
macro matching then adds delay ahead of the gate's clock input. Insertion and
skew are measured to the register and macro clock pins, as before.

Conversion datapath gate
~~~~~~~~~~~~~~~~~~~~~~~~

The conversion's valid pipeline stays on ``clk`` with its reset. All other
registers of the conversion are clocked through one gate, open while the input
valid or any stage's valid is set, and closed once the last beat has left the
output stage. Every output of the conversion, and its operand to the shared
inverse square root, is used only with its valid, so the held words are never
read. The tree step splits the gate into copies as it does for the lanes'
gates. A copy grows from the register farthest from the median of those left
and takes its nearest registers, at most 16 within 30 um. In L1, copies of up
to 24 registers within 40 um left nine conversion clock pins at 58.9 to
64.9 ps of slew at TT, against the limit of 60 ps.

The simulation model of each SRAM made its output unknown after a clocked cycle
with ``ce_in`` low, which catches a read of the data in the wrong cycle. Behind a
gate such a cycle brings no edge. When ``ce_in`` is low at the falling edge of
the macro's clock, the patched model makes the output unknown a quarter period
after the rising edge that does not come, with the period taken as twice the
high phase that just ended. This holds for a clock of even duty whose period
changes only at a rising edge, as the testbench's does. A read in the last
cycle before a change to a shorter period is not guarded, and a high phase
shorter than half the period gives a false unknown (``make sram-guard``,
Project checks).

Implementation runs
~~~~~~~~~~~~~~~~~~~

L1 (``runs/l1_lp.rst``) reached detailed routing with no overflow and no
marker, and stopped in the clock ECO round on a pin-access error of the
router (DRT-1231). Its copies of the conversion's gate, of up to 24 registers
within 40 um, had also left nine conversion clock pins over 57 ps at TT.

L2 (``runs/l2_lp.rst``) took the derivative to GDS with copies of at most 16
registers within 30 um, and the clock round then had nothing to mend. The
hold ECO's router stopped on DRT-1231 twice, each time on a scan enable net of
lane 2 that the round had not touched, as the signoff command's notes warn.
The derivative's ECO rounds therefore run each try in a session of its own
(``flow/lp/route_retry.tcl``, ``ECO_TRIES``). The failing pin's net goes into
the round's strip file, and the next try takes its wire off ahead of the
router. A second router run inside the same session had left 179 markers on
the round's own nets, and the fresh third try routed clean.

L2's whole run gave 50.46 mW on the workload at TT against the compact
derivative's 72.39 mW, which meets the goal of 64.0 mW. The saving is
17.40 mW at the macros' clock pins and 4.53 mW in the logic (2.89 mW in the
conversion, 1.85 mW in the clock buffers, 2.92 mW in the registers in all).
Every timing, clock, drop and physical check passed except the slew at SS,
where six lane 3 nets of one or two loads reached 348 ps against 320. The
placement's and global route's repairs had read them under 288 ps on
estimated wires, and the hold ECO can only split nets with many loads. Our
own stage table read E0 at 69.7% (floor 70%), and the fanout table found
three lane 0 registers with 27 to 32 sinks, already so in the synthesized
netlist.

L3 leaves the repairs three tenths of the slew limit (``SLEW_MARGIN`` in
``flow/lp/config.mk``) and splits nets at 24 loads (``flow/lp/flow.sdc``),
since the five scan enable drivers of 48 loads that the ECO split in L2 had
read 443 ps at SS. It was started from the floorplan and has no result yet.

The fanout misses come from synthesis. The E2 subtract of the lane takes both
operands inverted by the compare, and synthesis folded the inversion into the
carry logic, where the copies of the compare and the operand bits feed many
gates. The same register reached 31, 7, 14 and 9 sinks in lanes 0 to 3 of
L2's synthesis. ``lp/fanout.patch`` keeps the inverted operands as wires
(``term_m``, ``term_beta``), so each copy of the compare drives its four
XORs. The synthesized netlist then has at most 19 sinks on a lane or
sequencer register, and the bench passes on the patched copy. The patch is
not a power change, so it stands beside ``lp/rtl.patch``. It changes the
synthesis, so the next run (L4) starts there, with L3's settings.
