Ostrich-RWE integration notes
=============================

These notes are for the chip integration team. They cover what the engine
needs from its neighbours and what the hand-off views contain. The pins and
registers themselves are described in *Ostrich-RWE interface*.

Clocks
------

* ``clk_core`` must come from the same source as the ISP's 350 MHz pixel clock
  (four times its rate). No port of the block is on a divided clock.
* ``clk_cfg`` is asynchronous to ``clk_core`` and serves only the register
  port.
* The block's clock tree has at most 380 ps of insertion delay and 60 ps of
  skew at every ``clk_core`` flop and SRAM clock pin, so that it matches the ISP
  and tensor-buffer neighbours. The measured figures are in the README and
  ``runs/``.

Resets
------

* ``rst_core_n`` must reset the pixel memory's return path, the landmark source
  and the tensor buffer in the same event. Requests, blocks, beats and quads
  carry no tag, so a neighbour that keeps traffic across the engine's reset
  would pair stale blocks with new requests.
* ``rst_cfg_n`` resets only the register port's host side. It may be pulsed
  alone.
* Both resets may be asserted at any time. The engine's ready and valid
  outputs are low from the fourth clock edge after the reset falls and stay
  low until the logic behind them takes traffic again.

Pixel memory
------------

* Requests must be served in order. Each request's ``width * height`` blocks
  return in row-major order.
* Blocks outside the frame are the memory's to supply (replicated edge,
  zero, or any fill the SoC chooses). The engine never asks which.
* ``pixel_ready`` may stay low while the slot that the next block belongs to
  is being read. The memory must hold the block at the port.

Tensor buffer
-------------

* The walker register to the tensor output register takes 9 cycles without
  backpressure (10 at two lanes), inside the 11 at which the tensor buffer
  reserves its write slots.
* ``quad_ready`` may be low for any time. The engine queues up to 12 quads and
  never drops one.

Software
--------

* Templates and constants have no reset. After power-up, software writes all
  32 template points and the four means and scales, then writes CONTROL.COMMIT.
  The set binds at the first keypoint of the next ROI.
* A new set may be written at any time, including during a crop. It takes effect
  at the first ROI whose first keypoint arrives after the commit.
* STATUS.DONE rises when an ROI's last quad is taken. SCALE and DEGENERATE
  report flagged fits, and PROTOCOL a landmark stream whose ROI ran past eight
  beats.

Physical
--------

* The die is 227.232 x 143.640 um (1.6:1), fixed at RTL freeze. Pins: pixel input and
  fetch requests on the west edge, quads on the east edge, landmarks, the
  register port and ``irq`` on the north edge, ``clk_core`` at the center of the
  south edge with the test pins.
* Power pins are the M9 straps of the block's mesh. The block's own static IR
  drop is reported in ``runs/``. The SoC's drop and the block's add, so the 3%
  limit is shared between the levels. The block's figure is taken with each
  SRAM at 2.5 mW.
* Signals use M1 to M7 only. M8 and M9 carry the block's supplies.
* Hand-off views, all rebuilt by ``make views`` into ``build/views``: GDS, LEF
  abstract, Liberty timing models at SS, TT and FF (each written in a session
  with only its corner loaded), the routed netlist, its SPEF, the SDC that the
  final stage wrote (the flow's repair mode), and ``ostrich_rwe_modes.sdc``, the
  constraints of every mode, which reads ``TIMING_MODE`` (``func``, ``shift``
  or ``repair``; ``func`` when unset). The SRAM Liberty is typical only, so
  timing through the macros is derated by 10% and is an estimate.
