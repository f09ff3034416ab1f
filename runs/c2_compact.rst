C2: first implementation of the compact derivative
==================================================

C2 built the derivative's final arrangement (commit d8302fa, with the stacks
0.72 um apart, ``u_mem_r`` facing east and ``PLACE_DENSITY`` 0.72) from the
patched copy's synthesis to GDS in the development build, on the eight threads
that the Makefile pins for it, and then ran its views and a whole sign-off run:

.. code-block:: sh

   make compact-cts
   make compact-route
   make compact-final
   make compact-views
   signoff run signoff/dpd_adapter_compact.toml -j 12 --record --out build/signoff/dpd_adapter_compact
   make own-checks CHECK_RESULTS=build/compact/flow/results/asap7/dpd_adapter/base \
       CHECK_REPORTS=build/compact/flow/reports/asap7/dpd_adapter/base CHECKS_OUT=build/compact/checks

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - minutes
   * - synthesis
     - 88,426 cells, as release 1.1's patched copy
     - 2.9
   * - global placement
     - minimum feasible density 0.57; 1.02% of tiles over in the placer's
       estimate; cells at 51% of the free rows (doc/physical.rst)
     - 4.1
   * - placement repair
     - no setup violation with ideal clocks; 582 hold buffers
     - 2.0
   * - clock tree
     - tap at (82.7, 60.4) um over 6,038 sinks; clock pins from 283 to 329 ps
       (estimated) after 1,019 delay cells; setup repaired from -124.6 ps
       (``u_backsub/coef_data[34]``) to +0.9 ps; 1,777 hold buffers
     - 3.8
   * - global route
     - no overflow, M2 at 39.5% (release 1.0: 32%); setup +0.9 ps
       (estimated); 137 hold buffers
     - 7.9
   * - detailed route
     - 23,547 markers after the first pass, none after the seventh; peak
       30.1 GB
     - 35.6
   * - hold ECO
     - 5 edits (second drivers on slew), 26 nets with new wiring, no marker
     - about 20

.. code-block:: text

   Total          4676571        963691           20.61%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   ECO: the router changed the wiring of 26 nets (10 were routed again on purpose), 0 markers

Sign-off
--------

The whole run failed on two checks:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 398 s
           fail slew/func/TT: 62.029 ps (at most 60), u_convert/c16_qq_carry[30]$_DFF_P_/CLK; 1 of 10239 pins over
   ERROR faults       0 of 6 items passed, 4 s
           error branch_start_clear: signoff exited with 2: SIGNOFF ERROR: tb/pending: dpd_adapter_compact:stage_table:E0 must name one check of this configuration
   SIGNOFF FAIL dpd_adapter_compact (not signed off): 28 passed; failed: clocks, faults; not applicable: frozen, antenna, levels, record

Every other check passed: setup +16.1 ps (func) and +12.3 ps (shift) at SS,
hold +5.6 ps at FF, +12.6 at TT and +19.6 at SS, no electrical miss, no deck
marker, LVS, equivalence, the bench on the RTL and both netlists, mutants (28
of 30, 20 of 20), coverage, the static drop (0.82% VDD, 0.75% VSS), power
72.4 mW, the views and both goals (die 43,954 um2, 27,292 cycles at eight
lanes). The own scripts passed but for the stage table (E0 at 68%, listed in
``tb/pending``), with insertion 312.7 ps and skew 57.4 ps at SS.

Causes:

- The register ``u_convert/c16_qq_carry[30]`` hangs on a branch net of the
  tree (``clknet_5_31_0``) that runs from a BUFx12f in the channel of
  ``u_mem_q0`` and ``u_mem_q1`` to five leaf buffers. Its clock pin lies at
  the far end, where the slew has grown from 10 to 62 ps at TT. It is also the
  earliest register (255.3 ps at SS). The flow times only SS and FF, and its
  ECO left clock nets alone.
- The first row of ``tb/pending`` used the configuration's name with the own
  script's name, and the signoff command takes a row keyed by a
  configuration's name to name one of its checks, so every fault's own run
  stopped. The row now has a key of the project's own.

The fix is a second ECO round for the derivative (``flow/compact/clock_eco.tcl``,
C3), which times register clock pins at TT on the hold ECO's database with the
flow's extraction and puts a BUFx4 beside each pin over 95% of the limit. On
C2's database its extraction gave exactly sign-off's 62.0 ps for that pin, and
it chose three pins (the others at 57.3 and 57.4 ps). The register has 399 ps
of setup from its output at SS and 38 ps of hold at its scan input at FF, so a
buffer of about 15 to 30 ps ahead of its clock costs nothing.
