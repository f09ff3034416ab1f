Integration notes
=================

The chip carries four ``dpd_adapter`` macros, each shared by two transmit
branches. This note lists what the chip level must provide and what it gets.

Hand-off views
--------------

``make handoff`` writes these into ``build/handoff/`` from the final database.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``dpd_adapter.gds``
   * - abstract
     - ``dpd_adapter.lef``
   * - timing at SS and FF
     - ``dpd_adapter_ss.lib``, ``dpd_adapter_ff.lib``, each written in a session with that corner alone
   * - netlist
     - ``dpd_adapter.v`` (scan stitched)
   * - parasitics
     - ``dpd_adapter_ss.spef``, ``dpd_adapter_ff.spef``
   * - constraints
     - ``func.sdc``, ``shift.sdc``

Clocks and resets
-----------------

- ``clk`` enters at the southwest corner of the macro, where the chip's clock
  spine drops. The block's own tree is balanced from that pin. The chip-level
  clock must arrive there with the slew that the port's driving cell in the
  constraints assumes. From the pin, the tree of R09 reaches the registers
  at SS in 288.9 to 324.4 ps and the SRAMs in 274.4 to 299.6 ps (extracted,
  the project's ``clock_report.tcl``).
- ``pclk`` is asynchronous to ``clk``. No chip-level relation may be assumed
  between them, and none is needed.
- ``rst_n`` and ``presetn`` are asynchronous inputs. Each is synchronized in
  the block, so either can be asserted alone and at any time. The core needs
  ``clk`` running to enter and leave reset, and the APB side needs ``pclk``.

Port budgets
------------

The port budgets count from the mean clock arrival at the block's registers.
The chip must meet the complement of each budget outside the block.

.. list-table::
   :header-rows: 1

   * - interface
     - inside the block (func)
   * - capture stream in and ``cap_tready``
     - 425 ps
   * - coefficient stream and ``coef_tready``
     - 380 ps
   * - ``done``, ``irq``
     - 470 ps
   * - APB (on ``pclk``)
     - 5 ns in and out

Software sequence
-----------------

Software programs TERMS, TAPn and THRESHn, writes CTRL.START and then sends a
capture. It waits for ``irq`` (or polls STATUS.BUSY), reads STATUS.COUNT and
EARLY_STOP, and clears the interrupt with CTRL.IRQ_CLEAR. The coefficients
arrive on the coefficient stream, tagged with the capture's branch. A capture
that is rejected sets STATUS.BAD_CAPTURE and leaves the solve armed, so the
source simply sends the next capture.

Power
-----

The block's supply pins are its M9 straps (VDD and VSS). The static IR-drop
limit of 2% per rail applies to the block alone, fed at its pins. At the chip
level the drops of the chip grid and of the block add, so the chip's own share
must be allotted from the chip's budget. In R09 the block drew 71.3 mW at
TT on the bench's workload (41.7 mW of it in the SRAMs, by their Liberty
figures), and its own static drop was 0.72% on VDD and 0.64% on VSS.
