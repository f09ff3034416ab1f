C3: clock ECO round of the compact derivative
=============================================

C3 rebuilt the derivative's ECO stage in the development build at commit
38d29c3, with the clock ECO round (``flow/compact/clock_eco.tcl``) after the
hold ECO, then its final report, GDS and views:

.. code-block:: sh

   make compact-final
   make compact-views

The hold ECO came out as in C2 (5 edits, 26 nets with new wiring, no marker).
The clock round then timed the register clock pins at TT:

.. code-block:: text

   clock pin u_convert/c16_iq_sum[0]$_SDFF_PN0_/CLK: 57.3 ps at TT
   clock pin u_convert/c16_qi_sum[0]$_SDFF_PN0_/CLK: 57.4 ps at TT
   clock pin u_convert/c16_qq_carry[30]$_DFF_P_/CLK: 62.0 ps at TT
   clock ECO: 3 clock pins over 95% of 60.0 ps at TT
   clock ECO: 3 new cells, the router changed the wiring of 19 nets (5 routed again on purpose), 0 markers

Each of the three pins has a BUFx4 (SLVT) beside it. The stage took about
45 minutes on eight threads, most of it in the two detailed routes, which
sweep the whole block.

Sign-off
--------

The whole run (``signoff run signoff/dpd_adapter_compact.toml -j 10
--record``) and the own scripts then ran on C3's database, after the views
were committed (92421c7):

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 207 s
           fail hold/func/FF: -0.001367 ns (at least 0), u_convert/c16_qq_sum[23]$_DFF_P_/QN to u_convert/c16_ii_carry[23]$_DFF_P_/SI; 1 of 22647 endpoints miss
   SIGNOFF FAIL dpd_adapter_compact (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - C2
     - C3
   * - worst clock-pin slew at TT
     - 62.0 ps
     - 45.0 ps
   * - setup at SS, func and shift
     - +16.1 ps, +12.3 ps
     - +8.6 ps, +11.2 ps
   * - hold at FF, TT, SS
     - +5.6, +12.6, +19.6 ps
     - **-1.4**, +6.3, +16.6 ps
   * - insertion and skew at SS (own clock report)
     - 312.7 ps, 57.4 ps
     - 325.3 ps, 59.0 ps
   * - faults check
     - error (a ``tb/pending`` key)
     - 6 of 6 caught

The clock check and the faults now pass. The own scripts pass but for the
stage table (E0 at 68%, in ``tb/pending``).

The hold miss is one scan path at FF, in the same corner of the conversion.
The clock round runs after the hold ECO, so the hold ECO never saw the clock
arrivals that the three buffers and the lighter branch net gave, and nothing
repaired hold after it. The fix is to run the clock round first and the hold
ECO after it, on the final clock. That takes a new ECO stage, views and whole
run, about 90 minutes, and is left for the next session. The database of C3
stays in the development build.
