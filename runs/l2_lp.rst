L2: the low-power derivative to sign-off
========================================

L2 rebuilt ``dpd_adapter_lp`` from L1's placed database (``make lp-final``,
eight threads), with the tree step's copies of the conversion's gate cut to
16 registers within 30 um. The stages from the tree on were made again, and
the ECO stage three times, as below. It ran on the development build at
commits 240f648 to d8c3c4f, whose changes after 240f648 touch only the ECO
stage.

Clock tree
----------

The smaller copies split the 560 gates into 167 copies (L1: 105), and the
farthest register stands 25.7 um from its gate (L1: 39.5)::

    clock gates: 560 now ICGx3_ASAP7_75t_SL, 167 of them copies; farthest register 143.6 um before, 25.7 um after
    clk after matching: 9906 pins from 279.1 to 318.7 ps, 465 buffers
    gate u_mem_q1/u_gate.u_icg        2.7 um from the clock pin of u_mem_q1/u_macro

The macro clock pins arrived between 279.1 and 303.5 ps (estimated wires,
SS), and every SRAM gate stood 2.6 to 2.7 um from its macro's clock pin. The
repair after the tree met setup with +0.6 ps and added 1,813 hold buffers.

Routing
-------

Global routing had no overflow (20.5% of the resources used), and its repair
left +5.7 ps at SS with 197 more hold buffers. Detailed routing ended with no
marker after its passes in 55.6 minutes at a peak of 30.1 GB, beside a
CI run and a formal run.

ECO stage
---------

The clock round found no register clock pin over 57 ps at TT, so it passed
the routed database through unchanged::

    clock ECO: 0 clock pins over 95% of 60.0 ps at TT

The hold ECO's selection saw +30.8 ps of setup and +6.7 ps of hold (the
flow's view) and chose 13 slew edits, seven of which it could make (five
second drivers on nets of 48 loads, one on a conversion net and one on
``g_lane[2].u_lane/e4_valid``). Its incremental detailed route then stopped
on the pin that stopped L1's clock round::

    [ERROR DRT-1231] Pin g_lane\[2\].u_lane/g_e5_other_i\[0\].g_part\[0\].e5_other_i_part\[2\]$_DFF_P_/SE does not have access point

The pin's net (``net8926``) is a scan enable net of 46 flops in lane 2,
135 um from the nearest edit. The first fix ran the router again in the same
session with that net's wire taken off. The second run stopped at 90% on
another scan enable pin of lane 2 (``net8933``, 30 flops), and the third,
with both nets unrouted, ended after 64 passes with 179 markers, all on or
beside the round's own nets (89 shorts, 46 end-of-line keep-outs, 32 metal
spacing). The stage failed there (FLW-936).

Since the router's first two runs in that session had ended in an error, each
try is now a session of its own (``flow/lp/route_retry.tcl``, ``ECO_TRIES``
in the Makefile): the failing pin's net is written to the round's strip file,
the try exits with status 3, and the next try takes the wires of the listed
nets off ahead of the router.

With each try in a session of its own, the hold ECO stopped on the same two
pins in its first two tries and routed in its third, with both nets' wires
taken off, to no marker after five passes::

    route retry: wires taken off ahead of the router after DRT-1231 in earlier tries: net8926 net8933
    ECO: the router changed the wiring of 33 nets (14 were routed again on purpose), 0 markers
    after the ECO: worst setup 30.93 ps, worst hold -1.94 ps
    after the ECO: 9 pins over the slew limit, 12 over 95% of it

The three tries took 56 minutes. The final report and the GDS followed.

Slew after the ECO
------------------

The round's selection found 13 nets over 95% of the 320 ps limit. Five were
scan enable nets of 48 loads each, driven by BUFx2 cells that the global
route's repair had inserted for the fanout limit. They read up to 443 ps at SS
on the ECO's extraction, and each got a second driver. Six nets of lane 3
with one or two loads (up to 332 ps at ``g_lane[3].u_lane/_09803_/B1``)
cannot be split, so nine pins stay over the limit in the flow's view. The
repairs at placement and global route had seen all of these under 288 ps
(the limit less its 10% margin) on estimated wires.

SRAM gate enables
-----------------

The chip enables now end at the gates' ENA pins (design review, DR-36). At SS
on the flow's own extraction of the final database (``6_final.spef``), without
the sign-off derates, the worst path to each is:

.. list-table::
   :header-rows: 1

   * - gate
     - setup slack (ps)
     - from
   * - ``u_mem_q3/u_gate``
     - 143.6
     - ``u_seq/pass_kind[2]``
   * - ``u_mem_q0/u_gate``
     - 147.5
     - ``u_seq/pass_kind[2]``
   * - ``u_mem_q2/u_gate``
     - 164.5
     - ``u_seq/pass_kind[2]``
   * - ``u_mem_q1/u_gate``
     - 182.1
     - ``u_seq/pass_kind[2]``
   * - ``u_mem_tx/u_gate``
     - 211.6
     - ``u_seq/pass_kind[2]``
   * - ``u_mem_obs/u_gate``
     - 313.3
     - ``u_seq/e0_valid``
   * - ``u_mem_work/u_gate``
     - 328.1
     - ``u_seq/pass_kind[2]``
   * - ``u_mem_r/u_gate``
     - 549.9
     - ``u_seq/r_own_ce``

These come from ``scripts/load_ss.tcl`` with ``find_timing_paths -to`` each
gate's ENA pin. In R16 the worst chip enable had 299 ps of slack at
``u_mem_q3``'s ``ce_in``, so the gates take up to about 155 ps of it, and
143.6 ps are left.

Sign-off
--------

``make signoff`` (the derivative alone, with the release keys of the other
three configurations checked) then built the views and ran the whole run and
the own scripts side by side, in 50 minutes, beside the start of L3 and a CI
run. The whole run gave SIGNOFF FAIL on two checks::

    FAIL  electrical   11 of 13 items passed, 526 s
            fail slew/func/SS: 9 pins over; worst g_lane[3].u_lane/_09082_/D 0.3484 ns (at most 0.32), g_lane[3].u_lane/_09076_/B 0.3482 ns (at most 0.32)
    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.committed: there is no file views/lp/dpd_adapter.lef
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 301 s
    figures: ... synth_cells=88493 die_area_um2=43954 ... power_mw=50.464 period_ns=0.943 setup_slack_ns=0.030931 hold_slack_ns=0.006718 ...
    SIGNOFF FAIL dpd_adapter_lp (not signed off): 28 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, record

The slew misses are the lane 3 nets above, at SS only (TT and FF: 256 ps at
most). The views were not committed, since the database is not the one to
hand off, so ``rebuilt`` had nothing to compare. The other 28 checks passed:
setup +30.9 ps (func) and +78.8 ps (shift) at SS, hold +6.7 ps at FF, +13.7
at TT and +23.0 at SS, clock-pin slew 39.7 ps at TT, static drop 0.74% (VDD)
and 0.66% (VSS), mutants 27 of 30 and 20 of 20, coverage 99.2% of lines and
97.8% of branches, the nine planted faults, DRC, LVS and equivalence. The
whole run recorded its figures in ``runs/signoff.csv``.

The own scripts:

.. code-block:: text

   PASS: clock_report                    insertion 316.9 ps, skew 72.9 ps at SS (macros 244.1 to 298.6 ps)
   FAIL: stage_table, 1 stage(s) with slack at or below zero or under 70% of the period
   FAIL: fanout_table, 3 flop(s) over 24 sinks, worst 32
   PASS: vt_share, SLVT 1.1% (limit 25%)
   PASS: scan_shift_sim
   PASS: xprop_sim

E0 came out at 69.7% of the period (285.4 ps of slack, from
``u_seq/e0_word[0]`` to ``u_mem_obs``'s ``addr_in[5]``), against 68% in the
compact derivative. The fanout table found ``e1_below_beta[3]`` (32 sinks),
``e1_m[13]`` (30) and ``e1_below_m[3]`` (27) of lane 0 over the bound of 24.
These counts are in the synthesized netlist already (31, 29 and 26), where the
compact derivative's synthesis of the same lane RTL had 22 at most. The
mapping of the lane's E2 subtract varies from lane to lane within one
synthesis: ``e1_below_beta[3]`` reaches 31, 7, 14 and 9 sinks in lanes 0 to 3
of L2's synthesized netlist (mostly carry-lookahead gates), and 9, 22, 10 and
12 in the compact derivative's. A copy for each nibble bounds it only as long
as the mapping stays small, so the bound needs a structural fix.

Power
-----

The power check read 50.46 mW on the workload at TT, under the goal of
64.0 mW. By ``scripts/power_breakdown.py`` against R16's compact derivative:

.. list-table::
   :header-rows: 1

   * - part
     - R16 compact (mW)
     - L2 (mW)
     - saved (mW)
   * - SRAM macros, Liberty (mostly clock pins)
     - 24.22
     - 6.83
     - 17.40
   * - SRAM macros, fixed figures
     - 17.50
     - 17.50
     - 0
   * - registers
     - 13.66
     - 10.74
     - 2.92
   * - combinational logic
     - 7.83
     - 7.92
     - -0.09
   * - clock buffers
     - 7.65
     - 5.80
     - 1.85
   * - clock gates
     - 1.52
     - 1.68
     - -0.16
   * - total
     - 72.39
     - 50.46
     - 21.93

The logic saves 4.53 mW in all, 2.89 of it in the conversion (3.08 to
0.19 mW), whose registers are 99.2% behind its gate.

The routed layout, as the flow's final report draws it
(``final_routing.webp.png``, scaled to 1000 pixels wide), is
``runs/lp_routed.png``.

Not run
-------

The views were built but not committed, and the release run was not made.
L3 (``flow/lp/flow.sdc``, ``SLEW_MARGIN`` of 30) takes the slew misses back
to the placement's repair. It does not change the synthesis, so the fanout
table's three registers of lane 0 remain open there.
``lp/fanout.patch``, written after L2, keeps the subtract's inverted operands
as wires, and its synthesized netlist has at most 19 sinks (physical notes,
Implementation runs).
