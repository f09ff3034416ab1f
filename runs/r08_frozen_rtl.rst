R08 Frozen RTL through global routing
=====================================

The RTL was frozen at commit 4f14b80: E8 now ends in the carry-propagate
add and E9 only accumulates, and the registers that drove wide loads come in
copies (specification, "Lanes and passes"). The die was sized again from its
synthesized netlist at 54% (``make die-size``): 285.12 x 190.08 um, core
280.80 x 185.76 um. The flow is that of commit cdd1e4d on 8 threads, with the
macro handling of the clock stage revised during this run (commit d178f96).

.. list-table::
   :header-rows: 1

   * - figure
     - R04 (before the freeze)
     - R08
   * - logic cells after synthesis (buffers, ties and macros aside)
     - 87,314
     - 82,804
   * - flops, clock gates
     - 9,231, 296
     - 10,258, 392
   * - cell area after synthesis
     - 11,557 um2
     - 11,615 um2
   * - setup after placement repair
     - -1.6 ps
     - met (no violating endpoint)
   * - cell area after placement
     - 55% of the core
     - 29,039 um2 with macros, 56%
   * - flops over 24 sinks (placed, ``fanout_table.tcl``)
     - 315 (R07, routed)
     - none, at most 20

The clock stage's first result put the ``u_mem_r`` clock at 420 ps, 33 ps
after the latest register: the leaf that fed it was then delayed by the
register matching. The stage now leaves a leaf that feeds a macro unmatched,
moves a macro that lands late to an earlier source, and steps the macro
delays by the buffer delay measured in the round before. After that, at SS
with estimated wires:

.. code-block:: text

   sinks        pins  earliest ps    latest ps
   registers    9866        322.8        395.8
   macros          8        350.7        376.4
   insertion 395.8 ps (limit 350), skew 73.0 ps (limit 80)

   stage  E0  E1  E2  E3  E4  E5  E6  E7  E8  E9
   share  89% 81% 84% 77% 92% 82% 78% 78% 87% 95%   every slack positive
   PASS: stage_table

Timing repair after the tree met setup (+0.63 ps) and added 1,250 hold
buffers (3,876 in R06). Global routing had no overflow (16.4% of the
resources, M2 32%) and 728,096 um of wire, and its repair ended at +0.04 ps
setup with 309 more hold buffers.

The first detailed route was killed by the kernel for lack of memory after 83
minutes (32 GB), while R07's sign-off run shared the machine. It was started
again from the global route alone, and that run ended with the session before
it finished. R08 has no routed database; the frozen RTL was routed in R09,
with the clock and grid changes that R07's sign-off and R08's tree called for.
