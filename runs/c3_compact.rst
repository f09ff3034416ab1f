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

Not run in C3: the whole signoff run and the own scripts on its database.
They are the next step, and the release run (R15) makes both from a fresh
checkout.
