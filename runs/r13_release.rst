R13 Release run of release 1.0
==============================

The release commit is 3972643. R13 cloned it afresh, linked
``build/`` to an empty folder under ``/var/cache``, and ran one command, with
the thread count that the Makefile pins (``NUM_CORES`` 12, sign-off ``-j 8``):

.. code-block:: sh

   make signoff

and then, on the same build, with a folder of its own so that the first
run's report stays:

.. code-block:: sh

   signoff run signoff/dpd_adapter.toml --release --out build/signoff_release

The checkout lay beside the locked limits, so ``lock`` compared them.
``.ci/run`` ran on the same commit in a third fresh clone, with an empty HOME
and ``NUM_CORES=8``, while the whole sign-off run of ``make signoff`` went on.

Views build at 47f7f88
----------------------

Before the release commit, ``make signoff`` ran once from an empty build
folder at 47f7f88, the commit that gave the target its present order. Its
routed database had the SHA-256 of R12's
(``7843503c5315f28ad798878353d441bd895d4bc019626bb149ccd55f268511e9``), and
the seven text views that it built equalled the committed ones byte for byte.
Its manifest, which names that run, that commit and that database, became
``views/MANIFEST`` in the release commit. Its whole sign-off run ended in
SIGNOFF PASS with 29 checks passed (``lock`` had no locked limits beside that
checkout and did not apply), ``--record`` left ``runs/signoff.csv`` unchanged,
and the own scripts passed. It took 73.6 minutes to the routed database and
57.8 more for the rest of ``make signoff``.

Verdicts
--------

``make signoff`` exited 0 after 2 hours 16 minutes. The signoff command's own
lines, in the order it printed them:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 133 s
   SIGNOFF PARTIAL dpd_adapter (not signed off): 1 passed; not run: lock, design, ...

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  bench        13 of 13 items passed, 161 s
   PASS  crossings    8 of 8 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  parasitics   3 of 3 items passed, 220 s
   PASS  electrical   13 of 13 items passed, 220 s
   PASS  corners      11 of 11 items passed, 222 s
   PASS  slack        36 of 36 items passed, 226 s
   PASS  macros       15 of 15 items passed, 230 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 306 s
   PASS  exceptions   3 of 3 items passed, 435 s
   PASS  clocks       16 of 16 items passed, 436 s
   PASS  constrained  19 of 19 items passed, 436 s
   PASS  sdc          21 of 21 items passed, 436 s
   PASS  rtl          7 of 7 items passed, 866 s
   PASS  power        4 of 4 items passed, 987 s
   PASS  routing      6 of 6 items passed, 1062 s
   PASS  gatesim      18 of 18 items passed, 1116 s
   PASS  ir           2 of 2 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 1458 s
   PASS  mutants      2 of 2 items passed, 1516 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 934 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_adapter: 30 passed; not applicable: frozen, antenna, levels, record

The first two lines are the extraction alone (``make signoff-parasitics``),
whose PARTIAL verdict only says that the other checks were not run. The
recorded file equals the committed ``runs/signoff.csv``: ``git status`` showed
no change after the run. Every figure of the report equals that of the views
build at 47f7f88, except the RTL simulation's run time (44.7 s against
39.0 s).

``signoff run --release`` on the same build:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  bench        13 of 13 items passed, 90 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  crossings    8 of 8 items passed, 154 s
   PASS  macros       15 of 15 items passed, 188 s
   PASS  electrical   13 of 13 items passed, 191 s
   PASS  parasitics   3 of 3 items passed, 192 s
   PASS  corners      11 of 11 items passed, 193 s
   PASS  slack        36 of 36 items passed, 195 s
   PASS  lvs          7 of 7 items passed, 286 s
   PASS  clocks       16 of 16 items passed, 421 s
   PASS  constrained  19 of 19 items passed, 421 s
   PASS  exceptions   3 of 3 items passed, 421 s
   PASS  sdc          21 of 21 items passed, 421 s
   PASS  power        4 of 4 items passed, 539 s
   PASS  gatesim      18 of 18 items passed, 602 s
   PASS  ir           2 of 2 items passed, 713 s
   PASS  rtl          7 of 7 items passed, 732 s
   PASS  routing      6 of 6 items passed, 844 s
   PASS  drc          3 of 3 items passed, 852 s
   PASS  mutants      2 of 2 items passed, 926 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 970 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd_adapter: 31 passed; not applicable: frozen, antenna, levels

Its report marks the run as a release run, with nothing left unrun, and its
figures equal those of the ``make signoff`` run but for the RTL simulation's
run time. ``record`` compared the figures with the committed
``runs/signoff.csv`` and passed. The ``--release`` run took 31.8 minutes on
a quiet machine, against 40.8 for the whole run inside ``make signoff``,
which shared the machine with ``.ci/run``.

``.ci/run`` on 3972643, with an empty HOME: passed, in 12.9 minutes (774 s),
with ``PASS lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` in its
function run, the floorplan and constraint checks of the flow through global
placement, and ``PASS placement``, ``exceptions``, ``constrained`` and ``sdc``
in ``signoff run --early``.

Repeatability
-------------

The routed database has the SHA-256 of R12's and the views build's. The
netlist ``6_final.v`` has R12's SHA-256 (manifest of 080970e). The seven
text views equal the committed ones byte for byte, and ``rebuilt`` says the
same. The GDS and the SPEF differ in their checksums from the views build's
and R12's, because both carry the time of writing: with the dates of the
GDS's library and structure records set to zero, R13's GDS and the views
build's have the same SHA-256
(``6edc55a1dd5c8510d7ce7ea1f17adef7874a1f98c037eb6596f35b1e62e3f2d5``), and
the two SPEF files differ only in their ``*DATE`` line. R12's GDS and SPEF
were not kept, so that comparison was made between the two builds of this
session only.

Timing
------

Sign-off's timing (the whole run of ``make signoff``). Every WNS is positive,
so every TNS is 0.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - hold TNS (ns)
   * - func
     - SS
     - +32.3
     - 0
     - +22.1
     - 0
   * - func
     - TT
     - +181.2
     - 0
     - +11.2
     - 0
   * - func
     - FF
     - +254.5
     - 0
     - +3.6 (``u_tree/g_e8_i[0].e8_i_part[6]``)
     - 0
   * - shift
     - SS
     - +92.3
     - 0
     - +22.1
     - 0
   * - shift
     - TT
     - +285.4
     - 0
     - +11.2
     - 0
   * - shift
     - FF
     - +392.0
     - 0
     - +3.6
     - 0

Worst slew 0.294 ns at SS, 0.271 at TT and 0.272 at FF against 0.32; worst
capacitance 17.9 fF against 23.0. Clock-pin slew 50.1 ps at TT against 60.
Port skew of ``clk`` 13.1 ps at SS, 9.8 at TT and 11.2 at FF. Mean ``clk``
arrival at the registers 275.8 ps at SS, 219.8 at TT and 190.2 at FF;
``pclk`` 89.0, 68.1 and 56.8 ps. Power 71.67 mW at TT on the workload, 41.66
of it in the SRAMs. Static drop 0.76% on VDD and 0.74% on VSS. No router
violation, no open, no short, no deck marker.

Own scripts
-----------

``make own-checks``, the last step of ``make signoff``, on the same database:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``clock_report.tcl``
     - PASS, insertion 319.4 ps, skew 44.5 ps (registers 276.7 to 319.4 ps,
       SRAM clock pins 274.9 to 302.5 ps, SS, extracted)
   * - ``stage_table.tcl``
     - PASS, E0 72%, E1 82%, E2 81%, E3 79%, E4 96% (slack 37.6 ps), E5 81%,
       E6 79%, E7 82%, E8 85%, E9 86%
   * - ``fanout_table.tcl``
     - PASS, at most 23 sinks (limit 24)
   * - ``vt_share.py``
     - PASS, SLVT 1.0%
   * - ``scan_shift_sim``
     - PASS, 8 chains (7 of 1,414 flops on ``clk``, 1 of 340 on ``pclk``)
   * - ``xprop_sim``
     - PASS, 860 core and 81 APB samples after reset, none unknown
   * - hand-off checks (``make handoff``, inside ``make signoff``)
     - LEF pins PASS; Liberty arcs against flat timing PASS at SS and FF

Time and memory by stage
------------------------

Times from the stage logs' ends; memory from the flow's own figure for each
step where it gives one, and otherwise the largest process in a sample taken
every 15 seconds (marked "sampled"). Global placement ran while the views
build's sign-off run used 8 threads, and the whole sign-off run while
``.ci/run`` used 8, so those two times are longer than on a quiet machine
(global placement took 4.1 minutes in the views build).

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - peak memory (GB)
   * - synthesis
     - 3.7
     - 0.9
   * - floorplan
     - 1.0
     - 1.2
   * - global placement
     - 7.6
     - 2.0
   * - placement: resizing, detailed placement, timing repair
     - 2.9
     - 1.5
   * - clock tree
     - 5.0
     - 2.1
   * - global route
     - 5.6
     - 3.3
   * - detailed route
     - 29.5
     - 35.1
   * - ECO, select
     - 1.6
     - 1.8 (sampled)
   * - ECO, apply
     - 19.4
     - 36.1 (sampled)
   * - final report and GDS
     - 4.2
     - 3.7
   * - sign-off's extraction (``signoff-parasitics``)
     - 2.2
     - 2.3 (sampled)
   * - hand-off views and their checks
     - 2.4
     - 1.6 (sampled)
   * - whole ``signoff run``, ``-j 8``
     - 40.8
     - 11.1 for the largest process (sampled)
   * - own scripts
     - 9.9
     - 1.4 (sampled)
   * - ``make signoff`` in all
     - 136.1
     - 36.2 (``/usr/bin/time``, largest process)
   * - ``signoff run --release``
     - 31.8
     - 11.8 (``/usr/bin/time``, largest process)
