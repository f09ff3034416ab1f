C5: the compact derivative's slew round
=======================================

R17 (``runs/r17_mend.rst``) left the compact derivative with SIGNOFF FAIL on
the slew at SS: one lane 3 net, an AO22x1 (``g_lane[3].u_lane/_09214_``)
driving 112 um of wire to the C input of a single AO221x1 (``_09215_``),
read 0.337 ns at the load and 0.328 ns at the driver against 0.32. The hold
ECO's selection had listed the net over 95% of the limit, with three more
lane 3 nets of one load, and left all four alone ("too few loads to split"),
since it splits a net by moving the far half of its loads to a new buffer.
Its own report after routing read ``2 pins over the slew limit, 7 over 95%
of it``.

Commit 91aec94 adds the slew round (``flow/slew_eco.tcl``), a stage of its
own (``make slew``) that only the compact derivative runs, between its hold
ECO and its final stage (Physical notes, Closure of the derivative). C5 is a
development run: it checked out 91aec94 into R17's clone and build folder,
where every stage up to the hold ECO kept its key, so only the slew round and
the stages after it ran:

.. code-block:: sh

   make compact-slew
   make compact-views
   make handoff-views VIEWS_OUT=views/compact HANDOFF_OUT=build/compact/handoff
   make VIEWS_BUILT=1 whole-dpd_adapter_compact own-dpd_adapter_compact

The round's selection (a session of its own, extraction at SS and FF):

.. code-block:: text

   slew: g_lane\[3\].u_lane/_02245_ over 95% of the limit, 1 loads: repeat
   slew: g_lane\[3\].u_lane/_02769_ over 95% of the limit, 1 loads: repeat
   slew: g_lane\[3\].u_lane/_02205_ over 95% of the limit, 1 loads: repeat
   slew: g_lane\[3\].u_lane/q_slot\[1\] over 95% of the limit, 1 loads: repeat
   slew round: 4 edits written to 5_5_slew_eco_edits.txt

Each net got a BUFx4 (LVT) half-way from its driver to its load. The router
routed the eight touched nets, changed the wiring of seven more, and left no
marker, in 22.5 minutes at a peak of 30.8 GB:

.. code-block:: text

   slew round: the router changed the wiring of 15 nets (8 were routed again on purpose), 0 markers
   after the slew round: 0 pins over the slew limit, 0 over 95% of it

The round's final test (``make compact-check-slew-round``,
``tests/slew_round_guard.tcl``) failed on R17's hold ECO database with
FLW-0959 on the two pins that sign-off had reported, and passed on the slew
round's database.

Sign-off
--------

The first whole run:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 291 s
           fail pending/*: nothing fails under the pending row dpd_adapter_compact:electrical: remove the row
   SIGNOFF FAIL dpd_adapter_compact (not signed off): 28 passed; failed: electrical; open: size; not applicable: frozen, antenna, levels, record

Every slew and capacitance item passed, and the only failing item was the
row of ``tb/pending`` that R17 had added for the miss. The row was removed,
and a second whole run was started. It was cut off before its verdict when
the machine it ran on was replaced, and the build folder went with it, so C5
has no verdict without the row.

.. list-table::
   :header-rows: 1

   * - figure
     - R17, compact derivative
     - C5, with the slew round
   * - worst slew at SS
     - 0.337 ns, 2 pins over
     - 0.296 ns (``g_lane[3].u_lane/g_e1_q[1].e1_q_part[6]/D``), none over
   * - setup at SS, func / shift
     - +5.4 / +72.8 ps
     - +5.4 / +72.6 ps
   * - hold at FF / TT / SS
     - +3.6 / +5.2 / +8.4 ps
     - +3.7 / +5.4 / +8.6 ps
   * - insertion, skew at SS (own clock report)
     - 337.7, 65.5 ps
     - 337.8, 65.3 ps
   * - clock-pin slew at TT
     - 40.0 ps
     - 40.0 ps
   * - lane stage table, E0
     - 70%
     - 70% (282.4 ps of slack)
   * - fanout, most sinks
     - 22
     - 22
   * - SLVT share
     - 1.0%
     - 1.0%
   * - static drop, worst rail
     - 0.81%
     - 0.81%
   * - power on the workload (estimate)
     - 72.94 mW
     - 72.94 mW
   * - cell area, wire length
     - 12,721.9 um2, 563,718 um
     - 12,722.3 um2, 563,692 um

Every own script passed (``make own-checks`` on the new database), and the
hand-off checks of the LEF and both Liberty views passed. Setup, hold, power
and drop rest on the SRAMs' typical-only views, so they are estimates. The
routed database has SHA-256 d69b5a9c0c094740…; the views in
``views/compact/`` are C5's, and their manifest names the clean 91aec94.

C5 is not a release run: the derivative's stages before the slew round ran in
R17 at 1a8154d, whose keys 91aec94 keeps, and the whole runs record
(``--record``) the figures in ``runs/signoff.csv``.
