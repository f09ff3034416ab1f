R18: release run of the mended RTL, release 1.0 and the ECO of release 1.1
==========================================================================

R18 is the release run of the mended RTL for release 1.0 (``dpd_adapter``)
and the ECO of release 1.1 (``dpd_adapter_eco1``). It checked out e208124
afresh, with ``build/`` linked to an empty folder, and ran one command, with
the thread counts that the Makefile pins (``NUM_CORES`` 12, each whole run
``-j 7``) and the router lock in a shared file:

.. code-block:: sh

   ROUTER_LOCK=/var/cache/roller-dpd/router.lock \
       make signoff RELEASE=1 CONFIGS="dpd_adapter dpd_adapter_eco1"

The command was first started with the compact derivative in ``CONFIGS``
too. At minute 124 release 1.0's detailed route had ended after 71 minutes
(its first pass alone took 21.6), and the derivative was in global routing,
waiting for the router after it. On this machine the build would have ended
after the session's time, so the first launch was stopped and the command
above was started in the same clone and build folder. Each stage that had
finished kept its stamp, so release 1.0's flow went on from its hold ECO.
The compact derivative has no release run. The checkout was clean
afterwards (``git status`` printed nothing).

``.ci/run`` ran on e208124 in a second fresh clone, with an empty HOME,
beside the synthesis and placement of the first launch. It passed in
1,749 s.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL dpd_adapter (not signed off): 30 passed; failed: size; not applicable: frozen, antenna, levels
   SIGNOFF FAIL dpd_adapter_eco1 (not signed off): 31 passed; failed: size; not applicable: antenna, levels

A release run holds every check to the release bars, where nothing may be
open. The size check is the one that fails in both, on the locked row of
``tb/pending``:

.. code-block:: text

   fail cells: 82974 cells (at most 75000), buffers and ties aside; 50000 planned
   fail cells: 82876 cells (at most 75000), buffers and ties aside; 50000 planned

R17's development runs gave SIGNOFF OPEN on the same item. Every other check
passed in both runs. ``lock`` passed (3 of 3 and 2 of 2 items), so this clone
stood where the signoff command finds the locked files. ``record`` passed
with 18 of 18 figures in each, against R17's figures in the committed
``runs/signoff.csv``. ``faults`` replayed 10 planted faults for release 1.0
and 6 for the ECO. ``frozen`` passed (7 of 7) and the ECO's goals passed
(5 of 5).

Figures
-------

The figures are those of R17:

- release 1.0: setup +15.9 ps at SS and hold +2.9 ps at FF, power 71.655 mW
  on the workload (estimate), 583,017 um of wire
- the ECO: setup +15.9 ps and hold +3.3 ps at FF, 71.655 mW, 583,463 um of wire

Own scripts on release 1.0's database: clock report (insertion 318.7 ps,
skew 50.1 ps at SS), stage table (E0 at 74%, 249.5 ps of slack), fanout
table (at most 22 sinks), SLVT share 1.1%, scan shift, four-state reset. All
passed, and on the ECO's database too (clock report, stage table, fanout
table at most 22 sinks, SLVT 1.1%, scan shift, four-state reset).

Repeatability
-------------

- Release 1.0's routed database has R17's SHA-256
  (``9cf0863abb6b559faee147852ac6149dac1ad88fbd69b61f5731188b1abf1c9e``).
  Its hold ECO made the same three edits.
- The ECO's ``.odb`` file (``cce27003…``) differs from R17's
  (``2241ed06…``), as the ECO's database did in R14, in data that its views
  do not carry. R17's DEF and GDS of the ECO are gone with its build folder,
  so they were not compared.
- Every one of the nine text views of each configuration that the hand-off
  builds wrote equals the committed one byte for byte (``views/``,
  ``views/eco1/``). Only the manifests differ, in the commit and in the
  checksums of the build files (GDS and SPEF, which carry dates, and the
  ECO's database).

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - step (clock time from the first launch)
     - ended at minute
   * - release 1.0's global route
     - 51
   * - release 1.0's detailed route (71 minutes)
     - 122
   * - the first launch stopped, the second started
     - 124
   * - release 1.0's hold ECO (3 edits) and final stage
     - 174
   * - release 1.0's extraction and views
     - 184
   * - the ECO of release 1.1: the patched copy's synthesis, the ECO stage, final stage
     - 240
   * - the ECO's extraction and views
     - 249
   * - release 1.0's own scripts, beside its whole run
     - 270
   * - release 1.0's whole run
     - 323
   * - the ECO's whole run, beside its own scripts
     - 325
   * - make signoff ended
     - 342 (exit 2, from the two whole runs and from ``make
       release-keys-check``, which fails for every configuration since
       1a8154d changed their keys)

Memory in use peaked at 35.0 GB (``free -m``, sampled every 30 s), in release
1.0's detailed route.

Not run
-------

- The compact derivative's release run (above).
- ``make release-keys-record``: the runs failed, so no configuration has a new
  release, and ``runs/release_keys.txt`` keeps R16's keys.
- The chip-level flat timing that the integration notes advise.
