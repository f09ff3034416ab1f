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
