R17: the port handshake mend through layout
===========================================

Commit 1a8154d mends the RTL that every configuration is built from. The
three port handshake outputs (``cap_tready``, ``coef_tvalid``,
``apb_ready``) are registers that their domain's reset clears at the edge
after it rises, so each was still high at the third edge that samples the
reset pin low, and a beat or an APB access completed there while the logic
behind the port was in reset. Each is now also gated by the synchronized
reset (``hold`` of ``reset_sync``, low in test mode). After an APB reset
during a solve, BUSY fell one ``pclk`` cycle before COUNT, EARLY_STOP and
BRANCH were copied, because ``busy_written`` was clear; it now also follows
the synchronized busy. The patches of ``eco/`` and ``lp/`` apply unchanged,
with line offsets only. ``make port-reset`` fails on the RTL before the mend
and passes on both RTLs after it (Project checks, Port handshakes at a
reset).

R17 is a development run. It cloned 1a8154d afresh, linked ``build/`` to an
empty folder and ran, with the thread counts that the Makefile pins (12 for
release 1.0 and its ECO, 8 for the compact derivative, ``-j 7`` for each
whole run):

.. code-block:: sh

   make signoff CONFIGS="dpd_adapter dpd_adapter_eco1 dpd_adapter_compact"

The whole runs record (``--record``) and judge the new locked size of 50,000
planned cells.

What happened
-------------

- Release 1.0's flow reached its views at minute 143, and its whole run
  started beside the derivative's clock ECO round, whose detailed router held
  about 30 GB. With the whole run's 13 GB on top, the kernel ended the
  router (``Out of memory: Killed process 31859 (openroad.bin)``, 29.6 GB)
  at minute 148, and the derivative's chain stopped. The ECO of release 1.1
  then took the router, and with the whole run beside it memory fell to
  0.5 GB free, so we ended release 1.0's whole run by hand at minute 164 and
  ran it again once the ECO's views were built. ``make signoff`` exited 2 on
  the derivative's chain, on the ended whole run and on
  ``release-keys-check`` (the low-power derivative has no release run).
- The ECO's whole run started before its new views were copied into the
  tree, so it failed ``rebuilt`` on them. ``signoff run --only rebuilt`` after
  the copy passed 9 of 9 items.
- The derivative's chain was started again by hand from its routed database
  (``make compact-views``) once both whole runs had ended, then its whole run
  and own scripts, and a second whole run of the ECO beside it.
- The derivative's first hand-off was refused by ``make handoff-views``,
  since the copied views of the other two had left the checkout unclean. We
  restored the checkout and ran ``make handoff`` for it again, so its
  manifest names the clean 1a8154d; its whole run had started before, so it
  failed ``rebuilt``, and ``--only rebuilt`` passed after the copy.

The Makefile lets a whole run start while another configuration's detailed
router runs. R16's order never met that, but R17's did, and the two together
need more memory than the machine has.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN dpd_adapter (not signed off): 29 passed; open: size; not applicable: frozen, antenna, levels, record
   SIGNOFF FAIL dpd_adapter_eco1 (not signed off): 29 passed; failed: rebuilt; open: size; not applicable: antenna, levels, record
   PASS  rebuilt      9 of 9 items passed, 0 s        (dpd_adapter_eco1, --only rebuilt, after the views were copied)
   SIGNOFF OPEN dpd_adapter_eco1 (not signed off): 31 passed; open: size; not applicable: antenna, levels      (second whole run)
   SIGNOFF FAIL dpd_adapter_compact (not signed off): 27 passed; failed: electrical, rebuilt; open: size; not applicable: frozen, antenna, levels, record
   PASS  rebuilt      9 of 9 items passed, 0 s        (dpd_adapter_compact, --only rebuilt, after the views were copied)

The derivative's slew miss, now a row of ``tb/pending``:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst g_lane[3].u_lane/_09215_/C 0.3371 ns (at most 0.32), g_lane[3].u_lane/_09214_/Y 0.3281 ns (at most 0.32)

Its hold ECO round had printed ``after the ECO: 2 pins over the slew limit,
7 over 95% of it``, and it has no slew round after its routing. The net
needs one more ECO round on the routed database. Its own stage table passes
with E0 at 70% (282.5 ps of slack), where R15 and R16 read 68%, so that row
has left ``tb/pending``. Its other figures: setup +5.4 ps (func) and +72.8 ps
(shift) at SS, hold +3.6 ps at FF, insertion 337.7 ps and skew 65.5 ps,
drop 0.81%, 72.94 mW, 28 of 30 and 20 of 20 mutants, 6 faults replayed, and
every own script passes.

``size`` is the only check left open in either configuration, and it is the
locked row of ``tb/pending``:

.. code-block:: text

   cells fail 82876 cells (at most 75000), buffers and ties aside; 50000 planned     (dpd_adapter_eco1)

Every own script passed on release 1.0's and the ECO's databases (``make
own-checks``), and ``faults`` replayed 10 planted faults for release 1.0 and
6 for the ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - R16, release 1.0
     - R17, release 1.0 RTL with the mend
     - R16, ECO
     - R17, ECO
   * - synthesized cells
     - 88,355
     - 87,955 (82,974 logic)
     - 88,426
     - 88,040 (82,876 logic)
   * - setup at SS, func / shift
     - +32.3 / +92.3 ps
     - +15.9 / +92.4 ps
     - +32.3 / +62.5 ps
     - +15.9 / +65.0 ps
   * - hold at FF / TT / SS
     - +3.6 / +11.2 / +22.1 ps
     - +2.9 / +8.4 / +12.9 ps
     - +3.9 / +12.0 / +22.8 ps
     - +3.3 / +8.8 / +13.3 ps
   * - worst slew (SS)
     - 0.294 ns
     - 0.289 ns
     - 0.294 ns
     - 0.289 ns
   * - insertion, skew (own clock report)
     - 319.4, 44.5 ps
     - 318.7, 50.1 ps
     - 320.1, 43.7 ps
     - 318.2, 49.7 ps
   * - lane stage table, E0
     - 72%
     - 74%
     - 72%
     - 74%
   * - fanout, most sinks
     - 23
     - 22
     - 23
     - 22
   * - SLVT share
     - 1.0%
     - 1.1%
     - 1.0%
     - 1.1%
   * - static drop, worst rail
     - 0.76%
     - 0.71%
     - 0.76%
     - 0.71%
   * - power on the workload (estimate)
     - 71.67 mW
     - 71.65 mW
     - 71.67 mW
     - 71.66 mW
   * - mutants, all / control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - cells the ECO adds
     -
     -
     - 8
     - 7

The mutant survivors are 1 and 24, as before. Setup, hold, power and drop
rest on the SRAMs' typical-only views, so they are estimates.

The new port paths at SS, read from the flow's extraction of release 1.0's
ECO database with ``constraints/func.sdc``:

.. code-block:: text

   cap_tready (output)                   790.51  548.41  242.09 (MET)
   coef_tvalid (output)                  835.51  540.27  295.23 (MET)

``apb_ready`` has the APB's budget of 5 ns.

A flow-only path
----------------

The hold ECO's selection printed ``before the ECO: worst setup -4474.83 ps``.
The path runs from ``test_mode`` through the APB side's ``hold`` gate to
``apb_ready``. The flow's SDC frees ``test_mode`` so that shift paths get
hold repair, and so times it as a ``clk`` input into an output with the
APB's 5 ns budget under the 943 ps bound between the clocks:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: apb_ready (output port clocked by pclk)
    943.00  943.00   max_delay
   -5000.00 -4057.00   output external delay
           -4474.83   slack (VIOLATED)

Sign-off holds ``test_mode`` by case analysis in both modes, so the path
does not exist there. All seven cells on it, the port buffers included, are
SLVT, so the flow's repair worked on it. A false path in ``flow/flow.sdc`` from ``test_mode`` to the
three handshake outputs would end this in the next build; it changes the
stage keys, so it was not added to R17's flow.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - step (clock time from the start of make signoff)
     - ended at minute
   * - release 1.0 routed
     - 59
   * - the derivative routed, after waiting for release 1.0's router
     - 115
   * - release 1.0's ECO stage and final stage
     - 134
   * - release 1.0's views
     - 143
   * - the ECO of release 1.1 to its final database
     - 173
   * - the ECO's views
     - 181
   * - release 1.0's second whole run and the ECO's whole run, side by side
     - 225 (the ECO's at 214)
   * - the derivative's clock and hold ECO rounds, final stage and views, run again
     - 276
   * - the derivative's whole run and the ECO's second, side by side
     - 310

Not run
-------

- No release run (``--release``) was made from this commit.
- The low-power derivative was not built; its patches apply to the mended
  RTL.
- The chip-level flat timing that the integration notes advise.
