R05 Stock clock tree on the R04 placement
=========================================

To see where the clock plan starts from, the R04 placement was taken through
the flow's stock clock tree step (``make cts``), before our own trunk, gate
handling and leaf balancing are written. No timing repair ran after the tree.
The project's scripts were then run on ``4_cts.odb`` at SS with wires
estimated from placement.

``scripts/clock_report.tcl``:

.. code-block:: text

   sinks        pins  earliest ps    latest ps
   registers    8839        446.4        563.8
   macros          8        423.9        557.6
   insertion 563.8 ps (limit 350), skew 139.9 ps (limit 80)
   FAIL: clock_report

``scripts/stage_table.tcl``:

.. code-block:: text

   stage  slack ps  share  result
   E0        191.4    80%  ok
   E1        372.7    60%  MISS
   E2         56.1    94%  ok
   E3         78.2    92%  ok
   E4        -34.8   104%  MISS
   E5         76.6    92%  ok
   E6         70.0    93%  ok
   E7        -42.5   105%  MISS
   E8        431.3    54%  MISS
   E9        114.6    88%  ok

Diagnosis:

- The stock tree puts 564 ps between the southwest clock pin and the latest
  register, 214 ps over the limit, and 140 ps of skew. This is the case of
  design review DR-07: the clock enters far from its loads, gated branches are
  not balanced against free ones, and the platform estimates clock wires at
  51 ohm/um instead of M5's 19.
- E4 and E7 fail only through skew, since both met at placement with ideal
  clocks (R04: +5.7 ps and -1.6 ps).
- E1 and E8 stay under the 70% floor of the stage table.

Next: the designed trunk on M6 and M7 from the pin to the lane field, clock
wires estimated on M5, every gated net listed for the tree builder, matching
delay on ungated leaves, and timing repair after the tree with the SDC sourced
again. Not done here: hold, routing, and the ``signoff`` command's timing.
