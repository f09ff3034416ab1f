ECO trial of release 1.1
========================

The trial built the ECO of release 1.1 (STATUS.BRANCH) on release 1.0's
routed database and signed both databases off, in the development build, to
decide the method before the release run. The frozen database came from
R13's build (SHA-256 ``7843503c…``, the database of doc/release.rst), and its
stamps held, so ``make final`` redid nothing. Every command ran at the
Makefile's pinned 12 threads:

.. code-block:: sh

   make eco1
   signoff run signoff/dpd_adapter_eco1.toml -j 8 --out build/signoff/dpd_adapter_eco1
   make handoff                      # release 1.0's views with the corrected scripts
   make handoff HANDOFF_OUT=build/eco1/handoff HANDOFF_ODB=build/eco1/flow/results/asap7/dpd_adapter/base/6_final.odb \
       HANDOFF_PARASITICS=build/signoff/dpd_adapter_eco1/parasitics HANDOFF_CHECKS=build/eco1/checks
   signoff run signoff/dpd_adapter.toml -j 7 --out build/signoff/dpd_adapter
   signoff run signoff/dpd_adapter_eco1.toml -j 7 --record --out build/signoff/dpd_adapter_eco1

The last two ran side by side, as ``make signoff`` runs them.

Finding the patch
-----------------

The first version of ``eco/eco1_cones.py`` compared the two synthesized
netlists structurally and copied the cone of every endpoint whose structure
differed. Synthesis of the patched copy restructures logic far from the
patch (the lane modules and the sequencer among it), and the script asked
for 7,978 cells. Three changes brought the patch to its size:

.. list-table::
   :header-rows: 1

   * - version
     - changed endpoints
     - new cells
   * - structure only, whole cones
     - 1,710
     - 7,978
   * - the endpoints of the patch only, cones copied with structural reuse
     - 2
     - 42
   * - reuse of nets proved equal by random simulation and a truth table over
       at most 20 shared nets
     - 2
     - 48
   * - endpoints judged by function, cones patched with cubes of existing nets
       proved on decision diagrams
     - 2
     - 6

Equal simulation of random values is no proof for the rare cases of an
address decode, which a uniform draw almost never hits, so the final version
proves every reuse on binary decision diagrams and treats a restructured
endpoint as changed only when its cone reaches a new register or its values
differ.

The bench patch then showed that a core reset of four ``clk`` cycles while a
start is armed left the cancelled solve's branch for STATUS to copy
(DR-16). The sequencer's ``branch`` register gained its reset, which synthesis
names ``branch$_SDFFE_PP0P_`` where the frozen netlist has
``branch$_DFFE_PP_``, so registers are matched without the suffix. The
endpoint became a third change, patched as its old next state AND NOT
``rst``, and the patch grew to eight cells.

The first trial of ``eco1.tcl`` put the new flop into chain 7 after the first
stage of ``u_cfg.u_sync_core_reset``, so that stage would have fed the new
flop as well as its second stage. The script now never inserts after a
``sync_q1`` flop.

Results
-------

.. code-block:: text

   cells added: 8 (1 registers)
   cells removed: 0
   cells resized: 0
   start cells moved: 0
   nets routed again: 21
   nets whose wiring changed: 40
   router markers: 0
   stage time: 1009 s

The detailed router took 13.7 of the stage's 17 minutes, at a peak of
34.9 GB. Sign-off of the ECO's database:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 278 s
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS dpd_adapter_eco1: 30 passed; not applicable: antenna, levels, faults, record

The first whole run of the ECO configuration, before its views were committed
and its row of ``runs/signoff.csv`` recorded, failed only ``rebuilt`` and
``record``. The run above (``--record``) wrote that row. ``faults`` does not
apply, since the planted faults of the own scripts are in release 1.0's
configuration and run there. Release 1.0's configuration gave SIGNOFF PASS on
its database with the corrected views (31 checks passed; frozen, antenna and
levels do not apply), its 10 planted faults all caught.

.. list-table:: Worst slack in ps, release 1.0 (R13) and the ECO's database
   :header-rows: 1

   * - mode, corner
     - setup 1.0
     - setup ECO
     - hold 1.0
     - hold ECO
   * - func, SS
     - +32.3
     - +32.3
     - +22.1
     - +22.8
   * - func, TT
     - +181.2
     - +181.7
     - +11.2
     - +12.0
   * - func, FF
     - +254.5
     - +254.5
     - +3.6
     - +3.9
   * - shift, SS
     - +92.3
     - +62.5
     - +22.1
     - +22.8
   * - shift, TT
     - +285.4
     - +270.0
     - +11.2
     - +12.0
   * - shift, FF
     - +392.0
     - +380.7
     - +3.6
     - +3.9

Every TNS is zero. The worst shift setup moved to the new reset term of
``u_seq/branch``: in shift mode ``test_mode`` bypasses the reset synchronizer,
so the path runs from ``rst_n`` through the reset tree's root net and the new
inverter and AND gate, against the 5 ns budget of a shift-mode input. Power
(71.67 mW), drop (0.76%), the stage table and the fanout table are those of
1.0 within a few tenths of a picosecond. The views of the ECO's database
differ from 1.0's only in their timing figures (up to about 2 ps) and in the
stage table, and its LEF equals 1.0's byte for byte.

The own scripts then ran on the ECO's database (``make own-checks
CHECK_RESULTS=build/eco1/flow/results/asap7/dpd_adapter/base
CHECK_REPORTS=build/eco1/flow/reports/asap7/dpd_adapter/base
CHECKS_OUT=build/eco1/checks``), and all six passed:

.. code-block:: text

   PASS: clock_report
   PASS: stage_table
   PASS: fanout_table, at most 23 sinks (limit 24)
   PASS: vt_share, SLVT 1.0% (limit 25%)
   PASS: scan_shift_sim
   PASS: xprop_sim

The clock report gives 320.1 ps of insertion and 43.7 ps of skew at SS
(319.4 and 44.5 on release 1.0's database, whose wiring the router touched in
40 nets), and 341 ``pclk`` registers. ``.ci/run`` with an empty HOME on
200f711, the commit of the release run, passed in 903 s, beside that run.

Not run in the trial: ``make signoff`` as one command from an empty build and
``--release`` for either configuration. R14 runs them.
