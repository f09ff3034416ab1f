R15: release run of release 1.2
===============================

The release candidate is b6ea939. R15 cloned it afresh into
``/var/cache``, with an empty ``build/`` folder in the clone, and ran one
command, with the thread counts that the Makefile pins (``NUM_CORES`` 12 for
release 1.0 and its ECO, 8 for the derivative, each whole run ``-j 7``):

.. code-block:: sh

   make signoff

and then, on the same build, the release run of each configuration, each
with a folder of its own: release 1.0's and the derivative's side by side,
then the ECO's:

.. code-block:: sh

   signoff run signoff/dpd_adapter.toml --release -j 7 --out build/signoff_release/dpd_adapter
   signoff run signoff/dpd_adapter_compact.toml --release -j 7 --out build/signoff_release/dpd_adapter_compact
   signoff run signoff/dpd_adapter_eco1.toml --release -j 7 --out build/signoff_release/dpd_adapter_eco1

``.ci/run`` ran on the same commit in a second fresh clone, with an empty
HOME, while the first stages of ``make signoff`` ran. It passed in 1,099 s.

make signoff
------------

.. code-block:: text

   SIGNOFF PASS dpd_adapter: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS dpd_adapter_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dpd_adapter_compact: 30 passed; not applicable: frozen, antenna, levels, record
   make signoff exit 2 after 18,224 s (303.7 minutes)

``make signoff`` failed, and the only cause is the derivative's stage table
(``FAIL: stage_table``, E0 at 68% against the 70% floor), the open item that
``tb/pending`` lists under the project's own key. The three whole runs gave
SIGNOFF PASS, and their ``--record`` rows equal the committed ones: the
checkout was clean after them.

Release 1.0's routed database has SHA-256 7843503c5315f28a… as before. The
derivative's final database has SHA-256 9fc4482295f23e8c…, byte for byte
C4's of the development build, and its views equal the committed
``views/compact/`` from C4.

Own scripts, on release 1.0's, the ECO's and the derivative's databases:

.. code-block:: text

   release 1.0 and the ECO, each: PASS clock_report, stage_table, fanout_table
   (at most 23 sinks), vt_share (SLVT 1.0%), scan_shift_sim, xprop_sim
   derivative: PASS clock_report, fanout_table (at most 23 sinks), vt_share
   (SLVT 1.0%), scan_shift_sim, xprop_sim; FAIL stage_table (E0 at 68%)

The hand-off checks of the LEF and both Liberty views passed for all three.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - step of make signoff (clock time from its start)
     - ended at minute
   * - release 1.0 routed (detailed routing from 20:18 to 20:49)
     - 60
   * - the derivative routed, after waiting for the lock
     - 113
   * - release 1.0's ECO stage and final stage
     - 134
   * - the derivative's clock ECO round
     - 158
   * - the ECO of release 1.1 to its final database
     - 177
   * - the derivative's hold ECO, final stage and views
     - 209
   * - release 1.0's and the ECO's whole runs, side by side
     - about 270
   * - the derivative's whole run and the own scripts
     - 304

The detailed routers took turns under the lock: the derivative's global and
detailed route waited 36 minutes for release 1.0's detailed route, and release
1.0's ECO waited for the derivative's. Memory in use peaked at 41,829 MB (``free
-m``, sampled every 30 s).

Release runs
------------

The release runs ran side by side as above, in 65 minutes in all:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd_adapter: 31 passed; not applicable: frozen, antenna, levels
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd_adapter_compact: 31 passed; not applicable: frozen, antenna, levels
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd_adapter_eco1: 32 passed; not applicable: antenna, levels

``--release`` accepted the ``tb/pending`` row under the project's own key
(``compact_stage_table:E0``), which signoff leaves to the project. The
checkout was clean after all runs (``git status`` printed nothing). The
hand-off manifests in ``views/`` are R15's and name b6ea939 from its clean
checkout; the views themselves equal the committed ones.

Not run
-------

- The chip-level flat timing that the integration notes advise was not run.
- ``make signoff`` ends in failure as long as the stage table's E0 on the
  derivative stays under its floor.
