C7: the compact derivative's release run on the mended RTL
==========================================================

C7 is the release run of the compact derivative (``dpd_adapter_compact``)
on the mended RTL, which R18 (``runs/r18_release.rst``) left out. It cloned
34c1b95 afresh and ran one command, with the thread counts that the Makefile
pins (the derivative's flow on 8 threads, its whole run ``-j 7``) and the
router lock in a shared file:

.. code-block:: sh

   ROUTER_LOCK=/var/cache/roller-dpd/router.lock \
       make signoff RELEASE=1 CONFIGS=dpd_adapter_compact

``build/`` was linked to C6's build folder (``runs/c6_compact.rst``). Every
stage key of the derivative at 34c1b95 is C6's, since the commits after
7c099b8 change only documents and run records, so every flow stage kept its
stamp (``make -n compact-views`` printed "Nothing to be done for 'final'").
The command ran the extraction at SS and FF, wrote the views and ran their
checks, then the own scripts and the release run. ``make
release-keys-check`` failed at the start, as it has for every configuration
since 1a8154d changed the keys, and the command went on. It exited with
status 2. The checkout was clean afterwards (``git status`` printed nothing).

Each of the nine text views that the hand-off wrote equals the one in
``views/compact/`` byte for byte, and the final database is C6's
(``d69b5a9c0c094740a8269e9b6bafd50c04155b582bc65281a003319455ae9ca1``).

Verdict
-------

.. code-block:: text

   FAIL  size         1 of 2 items passed, 110 s
           fail cells: 82876 cells (at most 75000), buffers and ties aside; 50000 planned [open: ...]
   PASS  electrical   13 of 13 items passed, 358 s
   PASS  faults       6 of 6 items passed, 272 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL dpd_adapter_compact (not signed off): 30 passed; failed: size; not applicable: frozen, antenna, levels

A release run holds every check to the release bars, where nothing may be
open, so the size check, open in C6 on the locked row of ``tb/pending``,
fails here, as it did for release 1.0 and its ECO in R18. Every other check
passed. ``lock`` passed (3 of 3), so the clone stood where the signoff
command finds the locked files. ``rebuilt`` passed (9 of 9). ``record``
compared its 18 figures with C6's in the committed ``runs/signoff.csv`` and
passed; the file did not change. ``faults`` replayed 6 planted faults, and
``goals`` passed (2 of 2).

Every own script passed on the same database (``build/own_checks_*.log``):
clock report, stage table, fanout table (at most 22 sinks, limit 24), SLVT
share (1.0%), scan shift and the four-state reset simulation.

Figures
-------

The figures are C6's: setup +5.4 ps at SS, hold +3.7 ps at FF, 72.942 mW on
the workload at TT (estimate), 12,722 um2 of cells, 563,692 um of wire.

Time
----

.. list-table::
   :header-rows: 1

   * - step
     - clock time (UTC)
   * - the extraction, the views and their checks
     - 03:17 to 03:33
   * - the own scripts (beside the release run)
     - 03:33 to 03:52
   * - the release run (43 minutes)
     - 03:33 to 04:16

``.ci/run`` ran on 34c1b95 in a second fresh clone with an empty HOME,
beside the extraction, the views and the first half of the release run. It
passed in 1,842 s.
