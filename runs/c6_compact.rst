C6: the compact derivative's chain again, with the slew round, and its whole run
================================================================================

C5 (``runs/c5_compact.rst``) ran the compact derivative's slew round on R17's
build, and its second whole run, the first without the ``tb/pending`` row of
the slew miss, was lost with its machine. C6 is a development run that builds
the derivative's chain from its routing on and gives it that whole run.

It ran one command in a fresh clone of 7c099b8, with the thread counts that
the Makefile pins (the derivative's flow on 8 threads, its whole run ``-j
7``) and the router lock in a shared file:

.. code-block:: sh

   ROUTER_LOCK=/var/cache/roller-dpd/router.lock \
       make signoff CONFIGS=dpd_adapter_compact

``build/`` was linked to a folder in which ``make compact-cts`` had run at
8c41718, whose stage keys of the derivative 7c099b8 keeps, so every stage up
to the clock tree kept its stamp. The command ran the rest: global and
detailed routing, fill, the clock ECO round, the hold ECO, the slew round, the
final stage, the extraction at SS and FF, the views and their checks, the
own scripts and the whole run. ``make release-keys-check`` failed at the
start, as it has for every configuration since 1a8154d changed the keys (no
release has the mended RTL), and the command went on.

The chain
---------

The flow's log read, step by step:

.. code-block:: text

   clock ECO: 6 new cells, the router changed the wiring of 18 nets (7 routed again on purpose), 0 markers
   ECO: 21 edits written to 5_4_eco_edits.txt
   after the ECO: 2 pins over the slew limit, 7 over 95% of it
   slew round: 4 edits written to 5_5_slew_eco_edits.txt
   slew round: the router changed the wiring of 15 nets (8 were routed again on purpose), 0 markers
   after the slew round: 0 pins over the slew limit, 0 over 95% of it

The flow's own timing after each ECO (``worst setup -4490.67 ps``) is the
path from the free ``test_mode`` that sign-off holds constant (README, Open).

The routed database has C5's SHA-256
(``d69b5a9c0c094740a8269e9b6bafd50c04155b582bc65281a003319455ae9ca1``), bit
for bit, so the chain made the same edits as R17 and C5 (the slew round chose
the same four lane 3 nets). Each of the nine text views that the hand-off wrote equals the one
in ``views/compact/`` byte for byte. Only the manifest differs, in the commit
and in the checksums of the GDS and the SPEF files, which carry dates.

Sign-off
--------

.. code-block:: text

   OPEN  size         1 of 2 items passed, 86 s
           fail cells: 82876 cells (at most 75000), buffers and ties aside; 50000 planned [open: ...]
   PASS  electrical   13 of 13 items passed, 661 s
   SIGNOFF OPEN dpd_adapter_compact (not signed off): 29 passed; open: size; not applicable: frozen, antenna, levels, record

Every check but ``size`` passed, and ``size`` is open on the locked row of
``tb/pending``, as in release 1.0 and its ECO. This is the derivative's first
verdict since the mend without a row for a miss of its own: ``electrical``
passed every slew and capacitance item at each corner and mode, with no pin
over the limit (0.2961 ns at SS, against 0.32). ``lock`` passed (3 of 3),
``rebuilt`` passed (9 of 9: the committed views are the build's), ``faults``
replayed 6 planted faults, and ``mutants`` caught 28 of 30 and 20 of 20.
``record`` wrote its 16 figures, which equal those that C5 recorded in
``runs/signoff.csv`` (the file did not change). ``make signoff`` exited with
status 2, from ``release-keys-check`` (above). The checkout was clean
afterwards (``git status`` printed nothing).

Every own script passed on the same database (``build/own_checks_*.log``):
clock report, stage table, fanout table (at most 22 sinks, limit 24), SLVT
share (1.0%), scan shift and the four-state reset simulation.

Figures
-------

The figures are C5's:

- setup at SS +5.4 ps in func (``u_convert/c15_uq[15]`` to
  ``u_convert/c16_iq_sum[27]``) and +72.6 ps in shift
- hold +3.7 ps at FF, +5.4 ps at TT, +8.6 ps at SS, in both modes
- worst slew at SS 0.296 ns (``g_lane[3].u_lane/g_e1_q[1].e1_q_part[6]/D``),
  0.220 ns at TT, 0.208 ns at FF
- static drop 0.81% on VDD and 0.65% on VSS
- 72.94 mW on the workload at TT, 12,722 um2 of cells, 563,692 um of wire

Setup, hold, power and drop rest on the SRAMs' typical-only views, so they
are estimates.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - step
     - clock time (UTC)
   * - global route (16.5 minutes)
     - 19:51 to 20:07
   * - detailed route (104 minutes, peak memory 30,132,752 kB)
     - 20:07 to 21:51
   * - fill and the clock ECO's selection
     - 21:53
   * - the clock ECO round (6 cells, with its reroute)
     - 21:53 to 22:51
   * - the hold ECO (with its reroute)
     - 22:54 to 23:52
   * - the slew round (with its reroute)
     - 23:56 to 00:57
   * - the final stage, the GDS and the report
     - 01:04
   * - the extraction, the views and their checks
     - 01:23
   * - the own scripts (beside the whole run)
     - 01:23 to 01:38
   * - the whole run (48 minutes)
     - 01:23 to 02:11

Not run
-------

- A release run of the derivative. With nothing open allowed, it would fail
  on the size check, the locked row of ``tb/pending``, as R18 did for release
  1.0 and its ECO.
- ``.ci/run`` (the commits after 8c41718, on which it last passed, change
  only documents and run records).
