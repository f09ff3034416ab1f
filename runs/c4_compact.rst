C4: clock round ahead of the hold ECO
=====================================

C4 rebuilt the derivative's ECO stage in the development build at commit
30c555f, where the clock ECO round (``flow/compact/clock_eco.tcl``) runs on the
routed database and the hold ECO (``flow/compact/hold_eco.tcl``, which is
``flow/eco.tcl`` started from the clock round's database) runs after it. The
routed database was C2's and C3's, so only the ECO stage, the final report,
the GDS and the views were made again:

.. code-block:: sh

   make compact-final
   make compact-views
   make handoff-views HANDOFF_OUT=build/compact/handoff VIEWS_OUT=views/compact

The clock round found the same three pins as in C3, on the routed database:

.. code-block:: text

   clock pin u_convert/c16_iq_sum[0]$_SDFF_PN0_/CLK: 57.3 ps at TT
   clock pin u_convert/c16_qi_sum[0]$_SDFF_PN0_/CLK: 57.4 ps at TT
   clock pin u_convert/c16_qq_carry[30]$_DFF_P_/CLK: 62.0 ps at TT
   clock ECO: 3 clock pins over 95% of 60.0 ps at TT
   clock ECO: 3 new cells, the router changed the wiring of 21 nets (5 routed again on purpose), 0 markers

The hold ECO then saw the buffered clocks, found the scan path that C3 missed
and put a hold buffer ahead of it, besides the five second drivers of C2:

.. code-block:: text

   before the ECO: worst setup 8.23 ps, worst hold -1.78 ps
   hold {u_convert/c16_ii_carry[23]$_DFF_P_/SI}
   ECO: the router changed the wiring of 25 nets (12 were routed again on purpose), 0 markers
   after the ECO: worst setup 8.59 ps, worst hold -0.43 ps

The ECO's own figure of -0.43 ps is the flow's view with its own extraction and
the specified input budgets, as in C2 (-0.44 ps there, +5.6 ps at sign-off).
The clock round took 25 minutes and the hold ECO 27 (detailed routing 18.4,
peak 30.0 GB), on eight threads; the final report and GDS took 3.5 and the
views 5.7.

Sign-off
--------

The views were committed (f5039ad) and the whole run
(``signoff run signoff/dpd_adapter_compact.toml -j 10 --record``) and the own
scripts ran on C4's database, side by side, in 24 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 174 s
   PASS  clocks       16 of 16 items passed, 377 s
   PASS  drc          3 of 3 items passed, 1084 s
   PASS  faults       6 of 6 items passed
   figures: ... setup_slack_ns=0.008595 hold_slack_ns=0.004265 ... die_area_um2=43954
   SIGNOFF PASS dpd_adapter_compact: 30 passed; not applicable: frozen, antenna, levels, record

   PASS: clock_report
   FAIL: stage_table, 1 stage(s) with slack at or below zero or under 70% of the period
   PASS: fanout_table, at most 23 sinks (limit 24)
   PASS: vt_share, SLVT 1.0% (limit 25%)
   PASS: scan_shift_sim
   PASS: xprop_sim

.. list-table::
   :header-rows: 1

   * - figure
     - C3
     - C4
   * - setup at SS, func and shift
     - +8.6 ps, +11.2 ps
     - +8.6 ps, +8.9 ps
   * - hold at FF, TT, SS
     - **-1.4**, +6.3, +16.6 ps
     - +4.3, +7.7, +16.6 ps (all on ``u_seq/second_word[0][13]`` SI)
   * - worst clock-pin slew at TT
     - 45.0 ps
     - 45.0 ps
   * - insertion and skew at SS (own clock report)
     - 325.3 ps, 59.0 ps
     - 324.9 ps, 59.0 ps
   * - static drop, VDD and VSS
     - 0.82%, 0.75%
     - 0.82%, 0.75%
   * - faults check
     - 6 of 6 caught
     - 6 of 6 caught

The stage table still finds E0 at 68% (298.8 ps of slack to the chip enable
of ``u_mem_q3``), the row of ``tb/pending``. The whole run wrote the
derivative's rows of ``runs/signoff.csv``; the release run R15 compares its
figures with them.
