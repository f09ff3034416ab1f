:orphan:

Release 1.0
===========

Release 1.0 of ``dpd_adapter`` is commit
39726439cd0a00fd4ecee4adc3bf4292db677420 (``3972643``). It
holds the RTL, the flow, the constraints, the sign-off configuration, the
committed hand-off views and ``runs/signoff.csv`` that the release run read.
The commits after it up to 74cbb21 change only the README, this note, the
figures in the integration notes and the run records in ``runs/``. Later
commits add release 1.1 and correct the hand-off views. Up to commit 1a8154d,
which mends the RTL, they change nothing that release 1.0's routed database is
built from, so that database is rebuilt from this commit.

Runs behind it
--------------

R13 (``runs/r13_release.rst``) is the release run. A fresh checkout of
``3972643``, with ``build/`` linked to an empty folder, ran ``make signoff``
as its only command, on the 12 threads that the Makefile pins, and then the
release run of the signoff command on the same build:

.. code-block:: sh

   make signoff
   signoff run signoff/dpd_adapter.toml --release --out build/signoff_release

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff``: the whole ``signoff run`` with ``--record``
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, levels, record
   * - ``make signoff``: the project's own scripts (``make own-checks``)
     - PASS, all six scripts and the two hand-off checks
   * - ``signoff run --release`` on the same build
     - SIGNOFF PASS: 31 passed; not applicable: frozen, antenna, levels
   * - ``.ci/run`` with an empty HOME, on ``3972643``
     - passed, in 12.9 minutes

The build repeats: R13's routed database has the SHA-256 of R12's and of the
views build at 47f7f88, the seven text views that it built equal the
committed ones byte for byte, and ``--record`` left ``runs/signoff.csv``
unchanged.

Hand-off views
--------------

Committed in ``views/`` (Integration notes, Hand-off views):

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``dpd_adapter.lef``
     - ``375fc6d2a93666f4fafb89bd96b22074ed64eea8601d1ba8f0a251f44a065e47``
   * - ``dpd_adapter_ss.lib``
     - ``cb589649f7f9cd039d888a646275d8cfd7f33b13c567e3ec95a671e05a2daffa``
   * - ``dpd_adapter_ff.lib``
     - ``e6345e15177bfad6b3025afc0cac8c07d532620fa26a438ea78658a103abe0fb``
   * - ``func.sdc``
     - ``218877ff3b7517b4b45f0089621c727285c13102659ac3778f3a7f8cc97ac430``
   * - ``shift.sdc``
     - ``381e7254f949ce7071fb960b22b4c1353427fbf783c9d73f1e88816d712a9b43``
   * - ``stage_table.txt``
     - ``160cc27cebdf57041d4f5f38388765f49fb1a66652894e8bfce9ff1067467763``
   * - ``fanout_table.txt``
     - ``9cc91be253df251b2eb9dbeefad45e7bb13068d6a3e6268362d23e00cecb917f``
   * - ``MANIFEST`` (from the views build at 47f7f88)
     - ``8dc14a41a85e349f7a5e27ef9ce907c8ebfa85884687d43f6d4895bb63c8c59b``

The Liberty views of 3972643 have one clock-to-output table for each output,
from the late arrival, and setup and hold without the block's derates. They
were rebuilt from the same routed database with the corrected view scripts of
241e9ca (Release 1.1 below), which also write an early twin for each corner.
The LEF, SDC and tables came out unchanged:

.. list-table::
   :header-rows: 1

   * - file, rebuilt at 241e9ca
     - SHA-256
   * - ``dpd_adapter_ss.lib``
     - ``d1a51b7fefe6d7afce220d8e59a94edcf63a7d31843161e087d77a7ab0863bcd``
   * - ``dpd_adapter_ss_early.lib``
     - ``e15883450b4fc55df0f6cffe423baaa27e9834e8e92156585d6039c184ce5603``
   * - ``dpd_adapter_ff.lib``
     - ``51f6fc519ed7a34eddf2be6e9886919ff7e79ac067807c4ebb9c359442f09ec8``
   * - ``dpd_adapter_ff_early.lib``
     - ``34a9ba18a63b578537f9d966efd58504d1490f2bd947cd4a66a17ca113c8732f``

Kept in the build folder and rebuilt by ``make signoff`` (``build/handoff``),
as R13 wrote them:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256 in R13
   * - routed database ``6_final.odb`` (``build/flow/results``)
     -
     - ``7843503c5315f28ad798878353d441bd895d4bc019626bb149ccd55f268511e9``
   * - ``dpd_adapter.v``
     - 16,060,087
     - ``6a85462696a5c6b4f11bfa3209f05944a5424f4d3544dcad4708a29a0014dc44``
   * - ``dpd_adapter.gds``
     - 127,190,652
     - ``815c27d393e2ef7e3c94cce878a0a7ce9e00c049d1a57eb15330f8976a5cbadd``
   * - ``dpd_adapter_ss.spef``, ``dpd_adapter_ff.spef``
     - 134,049,857
     - ``c68da92443f51e3449efb2463633001541ae812c35212d9cf2fc7fda97c688a0``

The database and the netlist repeat exactly. The GDS carries the time it was
written in each library and structure record, and the SPEF in its ``*DATE``
line, so their checksums change with every build: with those dates set to
zero, or the ``*DATE`` line left out, R13's GDS and SPEF equal those of the
views build at 47f7f88. The SS and FF SPEF files are one extraction, since the
kit has one set of RC rules.

Known limitations
-----------------

- The block misses the requirements' size of about 50,000 cells plus eight
  SRAMs. It synthesizes to 88,355 cells at four lanes (R13), the smallest
  legal lane count (Specification, Size).
- Hold inside the block at FF is +3.6 ps in the block's own sign-off. A
  chip's flat timing can read it a few picoseconds worse, so the chip should
  time each copy flat with its netlist and FF SPEF (Integration notes,
  Known limitations).
- Each output of the Liberty views of 3972643 has one clock-to-output table,
  from the late arrival, and setup and hold carry no derate. The views now
  committed correct both.
- The SRAMs are the kit's fakeram macros: typical Liberty only, used at every
  corner with a 10% derate, and empty cells in the GDS, so the chip brings in
  a real layout for each (Integration notes, SRAM views).
- The solve takes 54,584 ``clk`` cycles for four terms at four lanes, 27,292
  scaled to eight lanes against the limit of 40,000.
- The ECO stage takes 17 to 25 minutes at full size for a one- or two-cell
  edit (R13's: 21 minutes), since the detailed router sweeps the whole
  block in each pass (Physical notes, ECO).
- The bench leaves 2 of 30 mutants alive (Verification notes).
- At the first edge at which a reset acts, a port can still complete a
  transfer. ``cap_tready`` and ``coef_tvalid`` are high at the third rising
  ``clk`` edge that samples ``rst_n`` low, and ``apb_ready`` at the third
  rising ``pclk`` edge that samples ``presetn`` low, so a beat or an APB
  access completes there while the logic behind the port is in reset, and is
  lost. After an APB reset during a solve, BUSY reads clear for one ``pclk``
  cycle before COUNT and EARLY_STOP are copied. Commit 1a8154d mends both (Interface
  specification, Resets), and no release has that layout yet.
- The FF spread of the ``clk`` arrivals was not measured at release. It was
  measured later on the same database: 188.9 to 219.0 ps at the registers
  (Integration notes, Clocks).

Release 1.1
===========

Release 1.1 of ``dpd_adapter`` is commit
200f7119670b76d2505cf5f2e4c9ab760ee07123 (``200f711``). It adds STATUS.BRANCH
to release 1.0 by a functional ECO on 1.0's routed database, and corrects the
hand-off views of both releases. The commits after it change only the README,
this note, the figures in the integration notes and the run records in
``runs/``.

Runs behind it
--------------

R14 (``runs/r14_release.rst``) is the release run. A fresh checkout of
``200f711``, with ``build/`` linked to an empty folder, ran ``make signoff``
as its only command, on the 12 threads that the Makefile pins, and then the
release run of both configurations on the same build:

.. code-block:: sh

   make signoff
   signoff run signoff/dpd_adapter.toml --release -j 7 --out build/signoff_release/dpd_adapter
   signoff run signoff/dpd_adapter_eco1.toml --release -j 7 --out build/signoff_release/dpd_adapter_eco1

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff``: the whole run of ``signoff/dpd_adapter.toml``
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, levels, record
   * - ``make signoff``: the whole run of ``signoff/dpd_adapter_eco1.toml``
     - SIGNOFF PASS: 30 passed; not applicable: antenna, levels, faults, record
   * - ``make signoff``: the own scripts on both routed databases
     - PASS, all six scripts on each, and the two hand-off checks on each
   * - ``signoff run --release``, ``signoff/dpd_adapter.toml``
     - SIGNOFF PASS: 31 passed; not applicable: frozen, antenna, levels
   * - ``signoff run --release``, ``signoff/dpd_adapter_eco1.toml``
     - SIGNOFF PASS: 31 passed; not applicable: antenna, levels, faults
   * - ``.ci/run`` with an empty HOME, on ``200f711``
     - passed, in 903 s

The ECO trial (``runs/eco1_trial.rst``) decided the method on a development
build before the release run.

What changed since release 1.0
------------------------------

- STATUS bit 5, BRANCH (Interface specification). The RTL and bench changes are the
  patches in ``eco/``, applied to a copy in ``build/eco1``. The sequencer's
  ``branch`` register is now reset with the core (DR-16).
- The ECO stage (``make eco1``, Physical notes, Functional ECO of release
  1.1) adds eight cells to 1.0's routed database: none moved, removed or
  resized, 40 nets with new wiring. Its configuration,
  ``signoff/dpd_adapter_eco1.toml``, includes the same locked limits, holds
  ports, pins, pin order, outline, placement and clock tree to 1.0's database
  (``[frozen]``, the new flop listed), and adds the goals of no cell moved and
  at most 30 added.
- The Liberty views of both releases have an early twin for each corner
  (``dpd_adapter_ss_early.lib``, ``dpd_adapter_ff_early.lib``), setup and
  hold of every input carry the block's derates, and the output tables are
  anchored to flat timing where OpenSTA reads them. Release 1.0's views in
  ``views/`` were rebuilt from its routed database with the corrected view
  scripts (``flow/handoff_views.tcl``, ``flow/handoff_liberty.py``), and its
  configuration compares them. Its LEF, SDC and tables are unchanged.
- ``clock_report.tcl`` also measures the clock arrivals at FF.

Known limitations of the derivative:

- The lane stage table has E0 at 68% of the period against its floor of 70%,
  since the sequencer's wires to the Q banks are shorter in the smaller die.
  No path is padded; the row is in ``tb/pending``.
- Setup, hold, power and drop rest on the SRAMs' typical-only views, as for
  release 1.0, so they are estimates.

What did not change: ``rtl/``, ``tb/``, ``constraints/``, ``design.json``,
``flow/config.mk`` and the flow's stage scripts, so ``make signoff`` rebuilds
release 1.0's routed database with the SHA-256 above, as R14 did.

Hand-off views
--------------

Committed in ``views/eco1/``, built from the ECO's database and the
parasitics of its own extraction. R14 rebuilt each byte for byte. The LEF
equals release 1.0's, since no pin and no start cell moved.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``dpd_adapter.lef``
     - ``375fc6d2a93666f4fafb89bd96b22074ed64eea8601d1ba8f0a251f44a065e47``
   * - ``dpd_adapter_ss.lib``
     - ``97ff9726b50b761639c2828138eb751b14954e289724151a766cf1cea05ebfb9``
   * - ``dpd_adapter_ss_early.lib``
     - ``d727cf259bd9b497260f824fac9d93f03fa32ce0d4149ef684349368cead963a``
   * - ``dpd_adapter_ff.lib``
     - ``cfeaecb2bc93b052da45699d2b817333a6856242c0f0b06818d78300f4f30479``
   * - ``dpd_adapter_ff_early.lib``
     - ``53cb11c447b9ba82f5b99bd5b4881ea38a3ac6956ff0fb3d0f5b09d502824223``
   * - ``func.sdc``
     - ``218877ff3b7517b4b45f0089621c727285c13102659ac3778f3a7f8cc97ac430``
   * - ``shift.sdc``
     - ``381e7254f949ce7071fb960b22b4c1353427fbf783c9d73f1e88816d712a9b43``
   * - ``stage_table.txt``
     - ``5c30719e2e67d8421d218d231b5b60f331e4a3eee74587e478a63d91ff3749a3``
   * - ``fanout_table.txt``
     - ``9cc91be253df251b2eb9dbeefad45e7bb13068d6a3e6268362d23e00cecb917f``

The committed ``MANIFEST`` files of ``views/`` and ``views/eco1/`` are those
that R14 wrote from its fresh checkout of ``200f711``. They name that commit,
and every view checksum in them equals the committed view's. Until commit
4af8162 the committed manifests came from the ECO trial's builds and named
c4e5547 and 241e9ca with local changes. R14's manifests predate the
``checkout`` line, so ``make handoff-views``, which now refuses a manifest
without a clean ``checkout`` line, did not copy them; they were copied by
hand (Integration notes, Hand-off views).

Kept in the build folder and rebuilt by ``make signoff``
(``build/eco1/handoff``), as R14 wrote them:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256 in R14
   * - ECO database ``6_final.odb`` (``build/eco1/flow/results``)
     -
     - ``c79d033cce7ab0859a0c56ede1580f6f5020182354617df7d533ad5c7637a2e2``
   * - ``dpd_adapter.v``
     - 16,061,115
     - ``23e6dd2f1c3003560c43141be51c1a6b67b855fc97888eaca6fb8ad056269be5``
   * - ``dpd_adapter.gds``
     - 127,215,370
     - ``d502a407583c685b1a742801986ec51c7ff4fa270f1a598caf2c3671e858eb6d``
   * - ``dpd_adapter_ss.spef``, ``dpd_adapter_ff.spef``
     - 134,089,978
     - ``e6d5f994651e8bf4ea57ada7d1a0fd5a78b2c36e8d01436696b5371a7d399994``

The netlist, the DEF, the GDS with its dates set to zero and the SPEF
without its ``*DATE`` line equal those of the ECO trial. The ECO's ``.odb``
file differs from the trial's in data that the DEF does not carry, so its
checksum names R14's build only. Release 1.0's database in R14 had the
SHA-256 of R12 and R13.

Known limitations
-----------------

- The patched copy of the RTL synthesizes to 88,426 cells (R14), against
  about 50,000 cells plus eight SRAMs in the requirements. The layout is
  release 1.0's with eight cells added.
- A core reset shorter than one ``pclk`` period plus one ``clk`` period
  (10.943 ns) while the core is idle can leave COUNT, EARLY_STOP and BRANCH
  in place, although a core reset is meant to clear them (DR-17). Release 1.0
  behaves the same for COUNT and EARLY_STOP. The interface specification
  states the rule.
- At the first edge at which a reset acts, a port can still complete a
  transfer. ``cap_tready`` and ``coef_tvalid`` are high at the third rising
  ``clk`` edge that samples ``rst_n`` low, and ``apb_ready`` at the third
  rising ``pclk`` edge that samples ``presetn`` low, so a beat or an APB
  access completes there while the logic behind the port is in reset, and is
  lost. After an APB reset during a solve, BUSY reads clear for one ``pclk``
  cycle before COUNT, EARLY_STOP and BRANCH are copied. Commit 1a8154d mends
  both (Interface specification, Resets), and no release has that layout yet.
- Hold at FF is +3.9 ps in the ECO's sign-off; the chip should time each copy
  flat with its FF SPEF, as for release 1.0.
- The worst shift-mode setup is +62.5 ps at SS (1.0: +92.3 ps), on the ECO's
  reset term of ``u_seq/branch``.
- The ECO stage takes about 17 minutes for eight cells, since the detailed
  router sweeps the whole block in each pass.
- The ten bench runs take 50 to 58 s of Verilator time together, over the
  40 s that the signoff command asks for.
- No mutant of the draw falls in the new logic; planted faults stand in
  (Verification notes).
- The SRAMs are typical-only fakeram models, so setup, hold, power and drop
  are estimates, as for release 1.0.

Release 1.2
===========

Release 1.2 adds ``dpd_adapter_compact``, a derivative of release 1.1 in an
outline of 43,954 um2 (at most 44,000, 81% of release 1.1's), with release
1.1's function and every other target of release 1.0, and it brings the
corrections of the review of release 1.1. Releases 1.0 and 1.1 are unchanged:
``make signoff`` still rebuilds release 1.0's routed database and the ECO of
release 1.1, and signs both off beside the derivative.

Its release run, R15 (``runs/r15_release.rst``), checked out ``b6ea939``
afresh into an empty build folder, ran ``make signoff`` as its only command,
then ``signoff run --release`` for the three configurations on the same
build, and ``.ci/run`` with an empty HOME on the same commit:

- ``make signoff`` (303.7 minutes): SIGNOFF PASS for all three whole runs,
  release 1.0's routed database with SHA-256 7843503c… as before, the
  derivative's database byte for byte C4's; every own script passed on all
  three databases except the derivative's stage table (E0 at 68%), so the
  command exited 2.
- ``--release`` (65 minutes for the three): SIGNOFF PASS for
  ``dpd_adapter``, ``dpd_adapter_compact`` and ``dpd_adapter_eco1``, record
  18 of 18 each.
- ``.ci/run``: passed in 1,099 s.

The derivative's figures are C4's, which R15 repeated (``runs/c4_compact.rst``):
setup +8.6 ps at SS, hold +4.3 ps at FF, clock-pin slew 45.0 ps at TT,
324.9 ps of insertion and 59.0 ps of skew at SS, static drop 0.82%.

R15 took 6.2 hours in all, over the six hours in which a release run has to
land. Release 1.2.1 (below) changes only the procedure.

What changed since release 1.1
------------------------------

- The derivative (Physical design, Compact derivative): its own outline,
  macro arrangement, pins and placement density in ``flow/compact/``, a
  clock ECO round for register clock pins over the slew limit at TT
  (``flow/compact/clock_eco.tcl``) ahead of the hold ECO, which then starts
  from its database (``flow/compact/hold_eco.tcl``), the configuration
  ``signoff/dpd_adapter_compact.toml`` with the locked limits of
  ``signoff/dpd_adapter_compact.limits.toml``, and its views in
  ``views/compact/``. Its floorplan was reviewed before its first placement
  (Design review, DR-18 to DR-33).
- ``make signoff`` builds and signs off all three configurations, and CI adds
  the derivative's flow through global placement, its floorplan check held to
  its own outline and arrangement (``scripts/check_floorplan.py --plan
  compact``), its early constraint check, and the idle core reset of minimum
  width (``make reset-width``).
- The six STATUS.BRANCH faults are ``[[fault]]`` entries of both
  configurations of release 1.1's function, so every whole run replays them.
- A hand-off manifest gives its commit and whether the checkout was clean,
  and ``make handoff-views`` refuses one that was not. R15's manifests of
  ``views/``, ``views/eco1/`` and ``views/compact/`` named ``b6ea939`` from
  its clean checkout (committed in a8fedb6); R16's replaced them.
- ``rst_n`` must be low for one ``pclk`` period plus one ``clk`` period
  (10.943 ns), which closes DR-17. The interface specification, the
  specification and the integration notes give it.
- The project's open items are in ``tb/pending``, which is locked, and
  ``signoff/pending`` is gone.

Known limitations of the derivative:

- It synthesizes to 88,426 cells (C4), as release 1.1's patched copy does,
  against about 50,000 cells plus eight SRAMs in the requirements.
- Its port handshakes at a reset and its BUSY after an APB reset behave as
  release 1.1's (Known limitations of release 1.1).
- The lane stage table has E0 at 68% of the period against its floor of 70%,
  since the sequencer's wires to the Q banks are shorter in the smaller die.
  No path is padded; the row is in ``tb/pending``.
- Setup, hold, power and drop rest on the SRAMs' typical-only views, as for
  release 1.0, so they are estimates.

What did not change: ``rtl/``, ``tb/``, ``constraints/``, ``design.json``,
``eco/`` and release 1.0's flow scripts and settings (``flow/*.tcl``,
``flow/config.mk``). The Makefile's stage keys of release 1.0 are unchanged.

Release 1.2.1
=============

Release 1.2.1 has release 1.2's databases, views and figures, and changes
only how ``make signoff`` runs its whole runs, so that a release run lands
within six hours:

- ``make signoff RELEASE=1`` runs the three whole runs with ``--release`` in
  place of ``--record``. The signoff command refuses ``--record`` in a release
  run, and the release run's record check compares its figures with the
  committed ``runs/signoff.csv``, so one whole run a configuration does what
  R15 did with two. Without ``RELEASE`` the whole runs record, as before.
- The whole runs of release 1.0 and of the derivative run side by side, as
  R15's release runs did (65 minutes for all three), and then the ECO's
  beside the own scripts on all three databases (``make own-checks-all``),
  in place of 1.0's and the ECO's side by side, then the derivative's.

Nothing that a database, a view or a check is built from changed: the
stage keys and the thread counts are release 1.2's.

Its release run, R16 (``runs/r16_release.rst``), checked out ``4e31b05``
afresh into an empty build folder and ran ``make signoff RELEASE=1`` as its
only command, with ``.ci/run`` and an empty HOME on the same commit beside
its first stages:

- ``make signoff RELEASE=1`` (303.2 minutes, 5.1 hours): SIGNOFF PASS
  with ``--release`` for ``dpd_adapter``, ``dpd_adapter_compact`` and
  ``dpd_adapter_eco1``, record 18 of 18 each. Release 1.0's database has
  SHA-256 7843503c… and the derivative's 9fc44822… as in R15, and every view
  equals the committed one. Every own script passed on all three databases
  except the derivative's stage table (E0 at 68%), so the command exited
  2.
- The lock check was not applicable inside the three whole runs, since the
  clone stood where the signoff command finds no locked files; ``signoff run
  --only lock`` on the same commit passed for all three configurations.
- ``.ci/run``: passed in 911 s.

The hand-off manifests of ``views/``, ``views/eco1/`` and ``views/compact/``
are R16's and name ``4e31b05`` from its clean checkout.

Known limitations: release 1.2's.

After release 1.2.1
===================

Commit 1a8154d mends the RTL of every configuration. The three port
handshake outputs are held low at every edge at which their domain's
synchronized reset is high, and BUSY stays set through the ``pclk`` cycle in
which COUNT, EARLY_STOP and BRANCH are copied, after an APB reset too
(Interface specification, Resets). ``make port-reset`` tests both on the RTL
of release 1.0 and on the patched copy, and fails on the RTL before the mend
(Project checks, Port handshakes at a reset). The patches of ``eco/`` and
``lp/`` apply to the mended RTL unchanged.

R17 (``runs/r17_mend.rst``), a development run of ``make signoff`` from a
fresh checkout of 1a8154d, rebuilt all three configurations. Release 1.0's
and the ECO of release 1.1 leave only the size check open, the locked row of
``tb/pending``. The compact derivative also fails the slew limit at SS on two
lane 3 pins of one net (0.337 ns against 0.32), after its hold ECO, which is
a row of ``tb/pending`` too.

Commit 91aec94 gives the compact derivative a slew round after its hold ECO
(``flow/slew_eco.tcl``, Physical notes, Closure of the derivative), which
puts a repeater on each net of one load over 95% of the slew limit. C5
(``runs/c5_compact.rst``) ran it on R17's build: four lane 3 nets got a
repeater, no pin is over the limit, and the derivative's slew row has left
``tb/pending``. C5's first whole run failed only on that row. Its second,
without the row, was cut off before its verdict when the machine it ran on
was replaced, and its build folder went with it. C6
(``runs/c6_compact.rst``), ``make signoff CONFIGS=dpd_adapter_compact`` from
a fresh clone of 7c099b8, built the derivative's chain again from its routing
on. Its routed database is C5's bit for bit, and its whole run gave SIGNOFF
OPEN on the size check alone, with every other check passing.

Commit 6aa7917 changes how ``make signoff`` orders its work: every
configuration's views are built first, and each whole run shares the router
lock with the other whole runs only, so that no whole run runs beside a
detailed router.

The views in ``views/`` and ``views/eco1/`` are R17's, and their manifests
name 1a8154d; those in ``views/compact/`` are C5's, and their manifest names
91aec94 (C6 and C7 rebuilt them byte for byte). They are not a release. R18
(``runs/r18_release.rst``), the release run of release 1.0 and of the ECO of
release 1.1 from a fresh checkout of e208124, gave SIGNOFF FAIL for both on
the size check alone, since a release run allows nothing open. Every other
check passed, and it rebuilt release 1.0's database and the views of both
byte for byte. C7 (``runs/c7_compact_release.rst``), the compact
derivative's release run from a fresh clone of 34c1b95, gave SIGNOFF FAIL on
the same size check alone, with every other check passing. The views of
releases 1.0 to 1.2.1 are those of their release commits.
