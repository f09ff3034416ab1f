L1: first implementation of the low-power derivative
=====================================================

L1 took ``dpd_adapter_lp`` (``make lp-final``, eight threads) from the patched
RTL of ``lp/rtl.patch`` through routing and into the clock ECO round, where it
stopped. It was run on the development build before the commit that records
it, with ``flow/lp/clock_tree.patch`` at 24 registers and 40 um a gate copy.

Synthesis and placement
-----------------------

Synthesis gave 401 ICGs, eight of them the SRAM gates and one the conversion's
datapath gate. The first detailed placement stopped on one cell::

    [INFO DPL-0035]  wire8959
    [ERROR DPL-0036] Detailed placement failed.

The resizer's repair had put a BUFx16f wire buffer of lane 3's
``rd_slot_select`` net, which crosses the Q row, at (152.3, 117.7) um, inside
``u_mem_q1`` and 25 um from the nearest free row, beyond the placer's reach of
500 sites and 100 rows. ``flow/lp/config.mk`` doubles the reach
(``DETAIL_PLACEMENT_ARGS``), and placement then finished with no failure.
Timing repair after placement left +0.3 ps (estimated wires).

Clock tree
----------

The first tree step grouped the conversion's 2,283 gated registers around the
median of those left, taking at least one each time, and made 791 gate copies,
since the median fell in the hole left by the first groups. It was stopped. A
group now grows from the register farthest from the median (design review,
DR-47)::

    clock gates: 498 now ICGx3_ASAP7_75t_SL, 105 of them copies; farthest register 143.6 um before, 39.5 um after
    clk after matching: 9906 pins from 280.7 to 320.2 ps, 503 buffers
    gate u_mem_q3/u_gate.u_icg        2.7 um from the clock pin of u_mem_q3/u_macro

Every SRAM gate stood 2.6 to 2.7 um from its macro's clock pin, and the macro
pins arrived between 280.7 and 313.7 ps (estimated wires, SS). The repair after
the tree met setup with +0.7 ps. Its first iteration had the conversion gate's
enable at -333.8 ps, since that net now reaches 105 copies.

Routing
-------

Global routing had no overflow (20.5% of the resources used) and its repair
left +2.9 ps at SS. Detailed routing finished with no marker.

Clock ECO
---------

The clock round found nine conversion clock pins at 58.9 to 64.9 ps at TT
(limit 60, round threshold 57), all on gate copies of 24 registers near the
40 um span. Its incremental detailed route then stopped::

    [ERROR DRT-1231] Pin g_lane\[2\].u_lane/g_e5_other_i\[0\].g_part\[0\].e5_other_i_part\[2\]$_DFF_P_/SE does not have access point

The hold ECO, the final stage, the views and the whole sign-off run were not
reached. The cause of the pin-access error was not found. The slew that called
for the round comes from the copy size, so the tree step now takes at most 16
registers within 30 um a copy, which is the next run (L2). It was not run.

Power estimate
--------------

The signoff command's power check was run on L1's routed database before any
ECO (``5_route.odb``, through a configuration left in the build folder that
differs from ``signoff/dpd_adapter_lp.toml`` only in that path), on the bench's
workload at TT::

    PASS  power        4 of 4 items passed, 398 s
    figures: power_mw=50.291

This is an estimate of a database that is not final, not a sign-off figure.
Summed by ``scripts/power_breakdown.py`` against R16's compact derivative:

.. list-table::
   :header-rows: 1

   * - part
     - R16 compact (mW)
     - L1 routed (mW)
     - saved (mW)
   * - SRAM macros, Liberty (clock pins)
     - 24.22
     - 6.82
     - 17.40
   * - SRAM macros, fixed figures
     - 17.50
     - 17.50
     - 0
   * - logic (registers, gates, clock buffers, combinational)
     - 30.67
     - 25.97
     - 4.70
   * - total
     - 72.39
     - 50.29
     - 22.10

Of the logic's 4.7 mW, the conversion gave 2.9 (3.08 to 0.19 mW) and the clock
buffers 2.0 (7.65 to 5.66 mW), since the idle macros' pin buffers are gone.
