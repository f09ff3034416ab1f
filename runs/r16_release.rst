R16: release run of release 1.2.1
=================================

The release candidate is 4e31b05, which changes only how ``make signoff``
runs its whole runs (doc/release.rst, Release 1.2.1). R16 cloned it afresh
into ``/var/cache``, with an empty ``build/`` folder in the clone, and ran
one command, with the thread counts that the Makefile pins (``NUM_CORES`` 12
for release 1.0 and its ECO, 8 for the derivative, each whole run ``-j 7``):

.. code-block:: sh

   make signoff RELEASE=1

``.ci/run`` ran on the same commit in a second fresh clone, with an empty
HOME, beside the first stages of ``make signoff``. It passed in 911 s.

make signoff RELEASE=1
----------------------

.. code-block:: text

   SIGNOFF PASS dpd_adapter: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS dpd_adapter_compact: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS dpd_adapter_eco1: 31 passed; not applicable: lock, antenna, levels
   make signoff RELEASE=1 exit 2 after 18,193 s (303.2 minutes)

Each whole run is a release run (``--release``): ``record`` passed with 18 of
18 items in each, against the committed ``runs/signoff.csv``, and ``faults``
replayed 10 planted faults for release 1.0, 6 for the derivative and
6 for the ECO. The checkout was clean afterwards (``git status``
printed nothing).

``lock`` was not applicable in these three runs: the clone stood where the
signoff command finds no locked files to compare with. ``signoff run
--only lock`` for each configuration, on the same commit in a clone where it
finds them, passed (3 of 3, 2 of 2 and 3 of 3 items), so the lock check was
run, but in a run of its own and not inside the whole runs.

Release 1.0's routed database has SHA-256 7843503c5315f28a… as in R13 to
R15, and the derivative's 9fc4482295f23e8c… as in C4 and R15. Each view that
the three hand-off builds wrote equals the committed one byte for byte
(``views/``, ``views/eco1/``, ``views/compact/``), and the hand-off checks of
the LEF and both Liberty views passed for all three.

Own scripts (``make own-checks-all``):

.. code-block:: text

   own scripts, release 1.0:
   PASS: clock_report
   PASS: stage_table
   PASS: fanout_table, at most 23 sinks (limit 24)
   PASS: vt_share, SLVT 1.0% (limit 25%)
   PASS: scan_shift_sim
   PASS: xprop_sim
   own scripts, ECO of release 1.1:
   PASS: clock_report
   PASS: stage_table
   PASS: fanout_table, at most 23 sinks (limit 24)
   PASS: vt_share, SLVT 1.0% (limit 25%)
   PASS: scan_shift_sim
   PASS: xprop_sim
   own scripts, compact derivative:
   PASS: clock_report
   FAIL: stage_table, 1 stage(s) with slack at or below zero or under 70% of the period
   PASS: fanout_table, at most 23 sinks (limit 24)
   PASS: vt_share, SLVT 1.0% (limit 25%)
   PASS: scan_shift_sim
   PASS: xprop_sim

The derivative's stage table (``build/compact/checks/stage_table.txt``):

.. code-block:: text

   E0  u_seq/e0_sub$_DFFE_PP_/QN -> u_mem_q3/u_macro/ce_in  833.3 ps of 1132.1, slack 298.8 ps, 68%  MISS

This is the row of ``tb/pending`` (C4 and R15 read 299.0 ps of slack), and
the only reason that the command exited 2.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - step of make signoff RELEASE=1 (clock time from its start)
     - ended at minute
   * - release 1.0 routed
     - 54
   * - the derivative routed, after waiting for release 1.0's router
     - 105
   * - release 1.0's ECO stage and final stage
     - 129
   * - the derivative's clock ECO round
     - 155
   * - the ECO of release 1.1 to its final database
     - 178
   * - release 1.0's and the ECO's views
     - 190
   * - the derivative's hold ECO and final stage
     - 207
   * - the derivative's views
     - 217
   * - the whole runs of release 1.0 and the derivative, side by side
     - 263 (the derivative's at 249)
   * - the ECO's whole run, beside the own scripts on all three databases
     - 303

Memory in use peaked at 37,762 MB (``free -m``, sampled every 30 s), at
minute 186, during the derivative's hold ECO. The release sequence of R15, which
ran ``make signoff`` (303.7 minutes) and then the three release runs (65
minutes), took 6.2 hours; R16's one command took 5.1 hours. The build to
the last views took 217 minutes (R15: 209) and the whole runs with the own
scripts 86 (R15: 95), so ``make signoff`` itself took as long as in R15; the
saving is the second set of whole runs that R15 made by hand.

Not run
-------

- The chip-level flat timing that the integration notes advise was not run.
- ``make signoff`` ends in failure as long as the stage table's E0 on the
  derivative stays under its floor.
