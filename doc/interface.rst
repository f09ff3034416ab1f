Interface
=========

This is what is seen at the ports and registers of ``dpd_adapter``. A
testbench can be written from it and the Specification
alone.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - description
   * - ``clk``
     - in
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``pclk``
     - in
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``cap_tdata[63:0]``
     - in
     - clk
     - capture beat ``{obs_q, obs_i, tx_q, tx_i}``, Q1.15 each, ``tx_i`` in bits 15:0
   * - ``cap_tvalid``, ``cap_tready``
     - in, out
     - clk
     - AXI4-Stream handshake
   * - ``cap_tlast``
     - in
     - clk
     - last beat of a capture
   * - ``cap_tuser``
     - in
     - clk
     - transmit branch (0 or 1), read from the first beat of a capture
   * - ``coef_tdata[63:0]``
     - out
     - clk
     - coefficient beat, ``{21'b0, index[6:0], q[17:0], i[17:0]}``
   * - ``coef_tvalid``, ``coef_tready``
     - out, in
     - clk
     - AXI4-Stream handshake
   * - ``coef_tlast``
     - out
     - clk
     - last coefficient of a solve
   * - ``coef_tuser``
     - out
     - clk
     - branch of the solved capture, on every beat
   * - ``done``
     - out
     - clk
     - one-cycle pulse at the end of a solve
   * - ``irq``
     - out
     - clk
     - set with ``done``, held until cleared over APB
   * - ``apb_addr[11:0]``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_wdata[31:0]``
     - in
     - pclk
     - APB requester side
   * - ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - out
     - pclk
     - APB completer side
   * - ``scan_in[7:0]``, ``scan_en``, ``test_mode``
     - in
     - clk
     - scan. Hold ``scan_en`` and ``test_mode`` low in functional use
   * - ``scan_out[7:0]``
     - out
     - clk
     - scan chain outputs

Registers
---------

APB accesses are 32 bits wide. ``apb_addr[1:0]`` is ignored. ``apb_ready`` is
high in the access phase, so every access takes two ``pclk`` cycles, except
while the APB side is in reset and in the two ``pclk`` cycles after its reset
ends, when ``apb_ready`` is low. An access that gets ``apb_slverr`` changes
nothing, and a read that gets it returns zero.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - W, reads 0
     - 0
     - bit 0 START: arm one solve. bit 1 IRQ_CLEAR: clear ``irq``
   * - 0x004
     - STATUS
     - R
     - see below
     - bit 0 BUSY, bit 1 IRQ, bit 2 BAD_CAPTURE, bit 3 EARLY_STOP, bit 4 CORE_RESET, bit 5 BRANCH, bits 12:8 COUNT
   * - 0x008
     - TERMS
     - RW
     - 4
     - bits 4:0 term count K, 1 to 16
   * - 0x010 + 4t, t = 0..5
     - TAP0 .. TAP5
     - RW
     - t
     - bits 5:0 tap delay ``d_t`` in samples
   * - 0x040 + 4b, b = 0..15
     - THRESH0 .. THRESH15
     - RW
     - ``b * 1024``
     - bits 15:0 threshold ``beta_b``, unsigned, LSB 2^-14

Reads return zero in unused bits. Any other address, and a write to STATUS,
gets ``apb_slverr``.

.. list-table:: STATUS fields
   :header-rows: 1

   * - field
     - meaning
   * - BUSY
     - a start has been written and its solve has not ended. Set by an accepted START write, cleared once the core reports the solve ended (or was cancelled by a core reset)
   * - IRQ
     - the core's ``irq``, synchronized
   * - BAD_CAPTURE
     - a capture was rejected since the last accepted START
   * - EARLY_STOP
     - the last solve stopped on the norm floor
   * - CORE_RESET
     - the core domain is in reset
   * - BRANCH
     - transmit branch of the last solve: its ``coef_tuser``, which is ``cap_tuser`` of the first beat of the solved capture
   * - COUNT
     - coefficients sent by the last solve, 0 to 16

STATUS follows the core within seven ``pclk`` cycles. After an accepted START,
BUSY stays set and BAD_CAPTURE reads 0 until the start's handshake has ended,
within ten ``pclk`` cycles of the write.

COUNT, EARLY_STOP and BRANCH are updated when BUSY falls at the end of a
solve, a solve with no coefficient included. They and BAD_CAPTURE are cleared
by a core reset and by an accepted START. A core reset clears them when it
cancels an armed start or a running solve, or when ``rst_n`` is held low for at
least the minimum width (Resets), so that the APB side sees CORE_RESET. A
shorter core reset while the core is idle can leave the last result in place.
An APB reset returns COUNT, EARLY_STOP and BRANCH to 0, and BAD_CAPTURE shows
the core's flag again, as BUSY does.
BRANCH is new in release 1.1. In release 1.0 bit 5 reads 0.

Refused writes
~~~~~~~~~~~~~~

- TERMS with a written value (all 32 bits) outside 1 to 16.
- TERMS, TAPn and THRESHn while BUSY is set, which is from the START write
  until the solve ends, so the core's copy of the configuration is never taken
  while it changes.
- CTRL with START set while BUSY is set or while CORE_RESET is set.

CTRL with only IRQ_CLEAR is always accepted. A clear is crossing for up to
seven ``pclk`` cycles after its write, and a new clear in that time has no
further effect.

Solve sequence
--------------

1. Software writes TERMS, TAPn and THRESHn, then CTRL.START. BUSY is set.
2. When the start reaches the core (within five ``clk`` cycles of the ``pclk``
   edge that completes the write), the core copies the configuration and is
   armed: ``cap_tready`` goes high. Before that, and whenever no start is
   armed, ``cap_tready`` is low.
3. Beats are counted from 1 from the first beat accepted while armed. A capture
   is good when ``cap_tlast`` comes exactly on beat 512. Then ``cap_tready``
   goes low and the solve runs.
4. A capture is bad when ``cap_tlast`` comes early (beat 1 to 511) or beat 512
   comes without it. BAD_CAPTURE is set and the start stays armed. After an
   early ``cap_tlast`` the next beat is beat 1 of a new capture. After a beat
   512 without ``cap_tlast`` the core accepts and drops beats up to and
   including the next ``cap_tlast``, then counts the next beat as beat 1.
5. The solve sends its N coefficients (N = K, or fewer after an early stop) on
   the coefficient stream, ``c_(N-1)`` first and ``c_0`` with ``coef_tlast``,
   each with ``coef_tuser`` equal to ``cap_tuser`` of the first beat of the
   solved capture.
6. ``done`` pulses one cycle after the handshake of the beat with
   ``coef_tlast``, or, for a solve with no coefficient, one cycle after the
   solve ends. ``irq`` is set in the same cycle as ``done``. A solve that
   stops at its first term ends after that term's correlation, selection and
   norm passes, and its ``done`` comes 6,269 ``clk`` cycles after the
   capture's last beat at eight lanes (12,477 at four).
7. BUSY falls, and COUNT, EARLY_STOP and BRANCH show the solve's result.

``irq`` stays high until a CTRL write with IRQ_CLEAR reaches the core. If that
clear and a new ``done`` come in the same cycle, ``irq`` stays set.

Flow control on the coefficient stream is free: the solve waits while
``coef_tready`` is low, and no beat is lost. ``coef_tdata``, ``coef_tlast`` and
``coef_tuser`` are held while ``coef_tvalid`` is high and ``coef_tready`` low.

Resets
------

A reset of one domain alone leaves the other consistent. No port accepts a
transfer while the logic behind it is in reset. ``cap_tready`` and
``coef_tvalid`` are low at every ``clk`` edge at which the synchronized core
reset is high, from the third rising ``clk`` edge that samples ``rst_n`` low.
``apb_ready`` is low at every ``pclk`` edge at which the synchronized APB reset
is high, from the third rising ``pclk`` edge that samples ``presetn`` low, and
for two ``pclk`` cycles after that reset ends.

Each reset has a minimum width. The core reset must also be seen on ``pclk``,
so that CORE_RESET is set and the result fields are cleared, and that sets its
minimum (Specification, Clocks, resets and modes).

.. list-table::
   :header-rows: 1

   * - reset
     - must be low at
     - minimum low time, at any phase of ``clk`` and ``pclk``
   * - ``rst_n``
     - 11 rising edges of ``clk``
     - one ``pclk`` period plus one ``clk`` period (10.943 ns)
   * - ``presetn``
     - 4 rising edges of ``pclk``
     - four ``pclk`` periods (40 ns)

Core reset alone (``rst_n``):

- an armed start, a capture in progress and a running solve are cancelled, with
  no ``done``. A coefficient beat that was offered is withdrawn.
- ``irq``, BAD_CAPTURE, EARLY_STOP, BRANCH and COUNT are cleared.
- BUSY falls once the APB side sees the core's busy low, so a new START can be
  written after the core leaves reset (CORE_RESET clear).
- a start written just before or during the core reset is either cancelled or
  armed once, never armed twice.
- after the reset the next accepted beat is beat 1.

APB reset alone (``presetn``):

- the registers return to their reset values. A START or IRQ_CLEAR that was
  crossing takes effect in the core once or not at all, and BUSY and IRQ show
  which. A START that takes effect runs with the configuration written before
  it.
- a running solve goes on with its copy of the configuration, and its ``done``
  and ``irq`` are kept.
- BUSY reads set again, from the core's busy, until that solve ends. Then
  COUNT, EARLY_STOP and BRANCH show that solve's result.
