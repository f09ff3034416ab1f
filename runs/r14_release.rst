R14 Release run of release 1.1
==============================

The release commit is 200f711. R14 cloned it afresh, linked ``build/`` to an
empty folder under ``/var/cache``, and ran one command, with the thread count
that the Makefile pins (``NUM_CORES`` 12, each whole sign-off run ``-j 7``):

.. code-block:: sh

   make signoff

and then, on the same build, the release run of each configuration side by
side, each with a folder of its own:

.. code-block:: sh

   signoff run signoff/dpd_adapter.toml --release -j 7 --out build/signoff_release/dpd_adapter
   signoff run signoff/dpd_adapter_eco1.toml --release -j 7 --out build/signoff_release/dpd_adapter_eco1

The checkout lay beside the locked limits, so ``lock`` compared them.
``.ci/run`` ran on the same commit in a second fresh clone, with an empty HOME
and ``NUM_CORES=8``, while the first stages of ``make signoff`` ran.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dpd_adapter: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS dpd_adapter_eco1: 30 passed; not applicable: antenna, levels, faults, record
   make signoff exit 0 after 10181 s

The own scripts, on release 1.0's database and then on the ECO's:

.. code-block:: text

   PASS: clock_report
   PASS: stage_table
   PASS: fanout_table, at most 23 sinks (limit 24)
   PASS: vt_share, SLVT 1.0% (limit 25%)
   PASS: scan_shift_sim
   PASS: xprop_sim

and the same six lines for the ECO's database. Both hand-off checks passed
for both databases. ``.ci/run`` passed in 903 s.

The release runs, side by side on the same build, in 42.2 minutes (the
ECO's configuration ended after 27.6):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd_adapter: 31 passed; not applicable: frozen, antenna, levels
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd_adapter_eco1: 31 passed; not applicable: antenna, levels, faults

Both reports say ``release: true`` with nothing left unrun, and the checkout
was clean after all four runs (``git status`` printed nothing).

``record`` does not apply to a run with ``--record``, which writes the rows
instead, and ``faults`` does not apply to the ECO's configuration, whose
scripts' planted faults run in release 1.0's. ``frozen`` does not apply to
release 1.0, which starts from no earlier layout.

Repeatability
-------------

- Release 1.0's routed database has the SHA-256 of R12 and R13
  (``7843503c5315f28ad798878353d441bd895d4bc019626bb149ccd55f268511e9``), and
  every stage stamp had R13's key.
- The ECO's netlist, DEF, GDS (with its dates set to zero) and SPEF (without
  its ``*DATE`` line) equal those of the ECO trial. Its ``.odb`` file
  (``c79d033c…``) differs from the trial's (``6b8fa18f…``) in data that the
  DEF does not carry, so its SHA-256 names this build only.
- All nine text views of each release equal the committed ones byte for byte.
- ``--record`` left ``runs/signoff.csv`` unchanged: both rows equal the
  committed ones.

The ECO
-------

.. code-block:: text

   changed endpoint u_apb/apb_rdata\[5\]/D: old function with a cube added or taken away
   changed endpoint u_seq/branch/D: old function with a cube added or taken away
   new register u_cfg.status_branch: cone copied
   1707 endpoint(s) restructured by synthesis with the same function, 3 changed
   1 new register(s), 7 new gate(s)

   cells added: 8 (1 registers)
   cells removed: 0
   cells resized: 0
   start cells moved: 0
   nets routed again: 21
   nets whose wiring changed: 40
   router markers: 0
   stage time: 1008 s

Sign-off's ``frozen`` check gave the same figures (cells_added 8,
cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 40) and passed
ports, pins, pin order, outline, placement and clock tree, with the new flop
as the one listed exception. The goals passed: 0 cells moved (at most 0) and
8 added (at most 30). The new flop sits in chain 7, which is 341 flops long.

Timing of the ECO's database
----------------------------

Worst slack in ps, with release 1.0's from the same run. Every TNS is zero.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - func
     - SS
     - +32.3
     - +32.3
     - +22.1
     - +22.8
   * - func
     - TT
     - +181.2
     - +181.7
     - +11.2
     - +12.0
   * - func
     - FF
     - +254.5
     - +254.5
     - +3.6
     - +3.9
   * - shift
     - SS
     - +92.3
     - +62.5
     - +22.1
     - +22.8
   * - shift
     - TT
     - +285.4
     - +270.0
     - +11.2
     - +12.0
   * - shift
     - FF
     - +392.0
     - +380.7
     - +3.6
     - +3.9

The worst shift setup of 1.1 runs from ``rst_n`` to ``u_seq/branch``, through
the reset tree's root net and the ECO's inverter and AND gate (the reset
synchronizer is bypassed in shift mode). Power is 71.67 mW and the worst
static drop 0.76%, as in 1.0. The clock report of the ECO's database gives
320.1 ps of insertion and 43.7 ps of skew at SS.

Function of the patched copy
----------------------------

The bench passed on the patched RTL and on both netlists of the ECO (20 of
20 gate-level runs), equivalence passed against the resynthesized patched
copy, and the RTL comparison passed. Mutants: 28 of 30 caught over all
modules and 20 of 20 in control logic, with the two survivors of release 1.0
(``lane.sv:975`` and ``sequencer.sv:686``). The draw reached none of the new
lines, so planted faults stand in for them (doc/verification.rst). Coverage:
99.6% of lines and 98.8% of branches.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - step of make signoff
     - minutes
   * - release 1.0, synthesis to the routed database (detailed routing 30.6)
     - 59.0
   * - release 1.0, hold ECO stage
     - 18.6
   * - release 1.0, final report and GDS
     - 5.4
   * - release 1.0, extraction and views
     - 4.3
   * - patched copy and its synthesis
     - 4.5
   * - ECO stage (``eco1.tcl``; detailed routing 13.9)
     - 18.2
   * - ECO, final report and GDS
     - 4.1
   * - ECO, extraction and views
     - 4.0
   * - whole signoff runs side by side (ECO's 27.1, 1.0's 40.7)
     - 40.7
   * - own scripts on both databases side by side
     - 10.8
   * - all of make signoff
     - 169.7

The machine's memory in use peaked at 39.1 GB, while the two whole runs ran
side by side; the detailed routing of the ECO stage peaked at 35.0 GB.
``.ci/run`` shared the machine during synthesis and placement, so those steps
ran slower than alone (synthesis 5.1 minutes, against 3.7 in R13).

Not run
-------

- The chip-level flat timing that the integration notes advise was not run.
- The short idle core reset of DR-17 is not tested at the ports.
