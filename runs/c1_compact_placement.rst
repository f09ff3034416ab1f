C1: first placement of the compact derivative
=============================================

C1 took the derivative's first reviewed floorplan through global placement at
two densities, and through detailed placement at the first. It had the
outline and the Q row of commit d8302fa, ``u_mem_obs`` below ``u_mem_tx``
(DR-20), ``u_mem_r`` facing west, and the memories of each stack 2.88 um
apart with a hard blockage over the two rows between their halos (DR-27). It
ran in the development build on eight threads, after the floorplan review
(design review, DR-18 to DR-33).

.. code-block:: sh

   make compact-cts                                     # PLACE_DENSITY 0.66
   make global_place FLOW_WORK=build/compact_d72/flow ... FLOW_ARGS=PLACE_DENSITY=0.72

Global placement
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 0.66
     - 0.72
   * - placed cell area (placer's count)
     - 13,363 um2
     - 13,363 um2
   * - minimum feasible density
     - 0.58
     - 0.58
   * - overflowed routing tiles, placer's estimate, last iteration
     - 1,594 (1.18%)
     - 1,188 (0.88%)
   * - weighted congestion, final
     - 1.035
     - 1.012
   * - conversion cells in the channel of ``u_mem_q0`` and ``u_mem_q1``
     - about a third of the channel's rows
     - a small group at the mouth

.. code-block:: text

   [INFO GPL-1002] Placed Cell Area            13363.2467
   [INFO GPL-1003] Available Free Area         22743.1087
   [INFO GPL-1004] Minimum Feasible Density        0.5800 (cell_area / free_area)
   [INFO GPL-1005] Routability final weighted congestion: 1.0347

The pictures of both placements (``scripts/layout_picture.py`` on a DEF of
``3_3_place_gp.odb``) showed the same layout of units: the conversion filled
the capture gap and the pocket under the column, the back-substitution sat
east of ``u_mem_r``, behind its pins, and the lanes, adder tree and selector
filled the lane field. The southeast corner under ``u_mem_work`` and the
channel of ``u_mem_q2`` and ``u_mem_q3`` stayed empty.

Detailed placement
------------------

The hard blockages over the two rows between each stack's halos, added for
DR-27, stopped detailed placement at 0.66:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (8).
    TAP_TAPCELL_ROW_298_2_3451
    ...
   [ERROR DPL-0033] detailed placement checks failed.

The tap and end cells that the tap step puts in those rows no longer counted
as placed in rows under a hard blockage.

What changed for C2
-------------------

- The memories of each stack stand 0.72 um apart, so no row lies between their
  halos, and the blockages are gone.
- ``u_mem_r`` faces east (MY), toward the back-substitution and the units that
  write it, where the placer put them.
- ``PLACE_DENSITY`` is 0.72.

Not run: clock tree, routing and every sign-off check. The database of C1 was
not kept.
