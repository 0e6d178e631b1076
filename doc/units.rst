Ostrich-RWE units
=================

The engine is built from the units below, one module per file in ``rtl/``. The
top level ``ostrich_rwe`` connects them and ORs the units' ``holding`` outputs
into ``busy`` (Activity). These notes describe release 1.2, whose sources are
release 1.0's with the patches of releases 1.1 and 1.2. Release 1.2 changes
only ``config_registers`` (the interrupt enable's bit 4, ``irq`` and ID). Edges are counted from the walker
register (edge 0, stage W) as in the pipeline table of the specification. All
control state named here takes the synchronous domain reset (``reset``, active
high) on the domain's ungated clock. Datapath registers take none.

Sizes come from ``rwe_pkg``: ``LANES`` (4, or 2), ``TAP_BITS`` = 48 (four 12-bit
channels, channel c at bits 12c+11:12c), ``POSITION_BITS`` = 33 (Q13.20),
``STEP_BITS`` = 32 (Q12.20), ``WALK_DEPTH`` (9 at four lanes, 10 at two) and
``CREDITS`` = ``WALK_DEPTH`` + 3.

Wrappers
--------

``reset_sync``
    Two kit flops (``DFFASRHQNx1``) release the raw active-low reset on the
    domain clock. Only the first takes it, on its asynchronous clear, and the
    second samples the first. Two more plain flops follow, so the
    active-high ``reset`` output both asserts and releases on a clock edge and
    every path from it is timed. ``reset`` rises on the third edge after the raw
    reset falls and falls on the fourth edge after it rises.

``sync_2ff``
    Two plain flops for one level signal into the destination clock.

``clock_gate``
    Kit cell ``ICGx1`` with ``SE`` on ``scan_en``. Ports ``clk``, ``enable``,
    ``test_enable``, ``gated_clk``. Gates clock only datapath registers and
    storage without reset (templates, constants, read data), and each is given
    its load enable alone, so that a reset never writes that storage. No flop
    that takes the reset sits behind a gate.

``sram_2p_128x64``
    One ``fakeregfile_128x64``. Ports ``clk``, ``write_enable``,
    ``write_address[6:0]``, ``write_data[47:0]``, ``read_enable``,
    ``read_address[6:0]``, ``read_data[47:0]``. ``wmask_in`` is tied high and
    ``wdata_in[63:48]`` low. Read data appear after the edge that samples the
    read address and hold until the next read. In simulation the wrapper
    asserts that a read and a write never meet on one address in one cycle.

Register port
-------------

``cfg_port`` (``clk_cfg``)
    Registers ``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` at the
    pins. For a new request (registered ``cfg_req`` high, and ``cfg_ack``,
    ``xfer_req`` and the synchronized ``xfer_ack`` low) it captures
    ``xfer_write``, ``xfer_addr`` and ``xfer_wdata`` (flops without reset) and
    raises ``xfer_req``. When the synchronized ``xfer_ack`` is seen high it
    captures ``xfer_rdata`` into ``cfg_rdata``, raises ``cfg_ack`` and drops
    ``xfer_req``. ``cfg_ack`` falls once the registered ``cfg_req`` is low and
    the synchronized ``xfer_ack`` is low again. ``cfg_rdata`` has no reset.

``config_registers`` (``clk_core``)
    Synchronizes ``xfer_req`` with ``sync_2ff``. On its rising edge it performs
    the access once, loads ``xfer_rdata`` (no reset) for a read and raises
    ``xfer_ack``. ``xfer_ack`` falls after the synchronized ``xfer_req`` falls.
    It holds the pending and active templates and constants, control, status,
    interrupt enable and counters of the register map in the interface
    description. ``template_point`` is the active point ``template_select``
    (``class * 8 + index``), combinational. ``template_bind`` is a one-cycle
    pulse from the solver in the cycle in which an ROI's first beat is
    accepted. At that edge, if a commit is pending, the pending templates and
    constants are copied to the active set and the commit flag clears.
    ``constants`` is the active constant set. ``event_*`` are one-cycle pulses
    that set status bits. The interrupt enable has five bits, all reset by
    ``reset`` and written together. ``irq`` is a flop whose next state is
    formed, inside its reset, from the next states of status bits 3:0 and of
    the five enable bits and from ``busy`` as it stands, by the rule of the
    interface description (Interrupt). ``busy`` enters the read data, as bit
    4 at STATUS, so ``xfer_rdata`` takes it at the edge that performs the
    read, and ``irq``'s next state. In the layout, enable bit 4 is a spare
    flop on the ungated clock leaf of ``irq`` and the other enable bits. In
    release 1.1 the enable had four bits and ``busy`` entered only the read
    data.

Landmark solver
---------------

``landmark_solver``
    Registers ``landmark_data`` at the pins and ``landmark_class`` on an ROI's
    first beat, and drives ``landmark_ready`` from a flop. ``landmark_valid``
    and ``landmark_last`` act in the cycle they arrive, with the registered
    ``landmark_ready``, on the beat count and the framing state. It accumulates
    the moments of the arithmetic note, solves the fit sequentially and then
    raises ``fit_valid`` with ``fit`` (whose ``constants`` field is
    ``constants`` as it stands when the result is loaded). ``fit`` holds until
    the edge with ``fit_take`` high, after which ``fit_valid`` is low. Beats of
    the next ROI may be accumulated while a result waits, but a second result
    waits until the first is taken. ``event_fit`` pulses when a fit is loaded,
    with ``event_scale`` and ``event_degenerate`` giving its flags.
    ``event_protocol`` pulses when an eighth beat arrives without
    ``landmark_last``.

Fetch
-----

``fetch_unit``
    Takes a fit (``fit_take`` high for one cycle) when ``fit_valid``,
    ``walker_next_free`` and it has no ROI in progress. It walks the ROI's 49
    tiles, computes each footprint and loads the request into the head
    register (``fetch_valid``, ``fetch_data``), which ``fetch_ready`` drives
    directly. At most three tiles may be requested and not yet released by
    ``tile_release`` (one pulse per tile). When a request enters the register
    ahead of the head (so that the queues stay off the ``fetch_ready`` path) it
    pushes
    ``{fill_width, fill_height}`` onto the fill queue and
    ``{tile_origin_x, tile_origin_y}`` (the low three bits of bx0 and by0) onto
    the tile queue. Each queue shows its head with a valid bit and is popped by
    a one-cycle pulse.

Window buffer
-------------

``window_buffer``
    Registers the 768 read bits of ``pixel_data`` at the pins and drives
    ``pixel_ready`` from a flop. ``pixel_valid`` forms the transfer with the
    registered ``pixel_ready`` in the cycle it arrives and steps the fill
    position. Tile k of the engine's life is filled into slot k mod 2, once
    ``fill_valid`` shows its footprint and that slot is not full. Block (r, s)
    of the footprint goes to address ``{slot, r, s}`` of all sixteen banks at
    once, bank ``px + 4*py`` taking pixel ``(px, py)``. After the last block
    the slot's ``slot_full`` bit is set and ``fill_pop`` pulses.
    ``slot_release`` (one pulse per tile) clears it. ``read_enable`` and
    ``read_address`` come from the A registers of the address generators and go
    straight to the macros, and ``read_data`` is the macros' output.

Walker
------

``coordinate_walker``
    Loads ``fit`` into its next-fit register at an edge with ``fit_take``;
    ``next_free`` is that register's empty flag. It starts a tile when
    ``tile_valid``, the slot of that tile is full and, for an ROI's first tile,
    a next fit is held, which then becomes the current fit. It pops the tile
    queue as it starts. It issues one quad per cycle (one half-quad per cycle at
    two lanes) while it holds a credit. It starts with ``CREDITS`` credits,
    spends one per quad and regains one per ``credit_return`` pulse, which
    crosses the block in one register of the walker's and may be spent in the
    cycle after that register. The loop is then exactly ``CREDITS`` cycles
    long, so no backlog stays in the queue after a stall. After a tile's last read address has been sampled by
    the macros (edge 2 of the last quad) it pulses ``slot_release`` for that
    slot and ``tile_release``. The add-and-reload registers drive only their
    loops and copy registers, and the outputs below come from the copies.

    W-stage outputs, all registered: ``issue``; ``issue_first`` (every cycle
    of an ROI's first quad); ``issue_last`` (the last cycle of the ROI's last
    quad); ``issue_flags`` ({degenerate, scale}); ``issue_half`` (at two lanes,
    0 for pixels 0 and 1 and 1 for pixels 2 and 3, else 0); ``tap_x[lane]`` and
    ``tap_y[lane]``, bits 21:12 of the lane's pixel position (``x0[1:0]`` and
    the 8-bit weight); ``window_x`` and ``window_y``, the low five bits of the
    window origin; ``read_slot``; ``read_origin_x`` and ``read_origin_y``, the
    low three bits of the tile's block origin; ``constants``, the current ROI's
    constants, which change at the edge that issues its first quad.

``bank_address`` (x16, ``BANK_X``, ``BANK_Y``)
    From the W outputs, registers ``read_enable = issue`` and
    ``read_address = {slot, (floor(yb/4) - by0) mod 8, (floor(xb/4) - bx0) mod 8}``
    at edge 1 (stage A). Only the low bits of the window origin and block origin
    are needed.

Crossbar and lanes
------------------

``tap_crossbar``
    Registers the sixteen read words at edge 3 (stage R). It carries each lane's
    ``x0[1:0]`` and ``y0[1:0]`` from the W outputs through edges 1 to 3 and
    selects tap k of lane l from bank ``((x0 + dx) mod 4) + 4*((y0 + dy) mod 4)``
    with (dx, dy) = (0, 0), (1, 0), (0, 1), (1, 1) for k = 0 to 3. ``taps`` is
    combinational from stage R.

``gather_lane`` (x ``LANES``)
    Carries the weights from the W outputs and registers their product ``fx *
    fy`` at edge 3. It forms the four 2-D weights from stage R and registers
    them at edge 4 (stage X) beside its taps, which it registers Booth-coded:
    each tap as I - 2048 in six radix-4 digits. B1 (edge 5) reduces the 24 rows
    of weight multiples and one constant row per channel to four rows. The
    constant row holds the mean term, the rounding term, 2^27, the rows' sign
    offsets and the counted negation carries of the top digits, so B2 (edge 6)
    holds ``I - m`` (arithmetic note, Interpolation). N1 (edge 7) reduces the
    product with the scale, Booth-coded in eight digits, and the rounding term
    to two rows. N2 (edge 8) adds them, divides by 256 and saturates. ``pixel``
    is the N2 register: channel c at bits 8c+7:8c. Quads of an ROI are
    normalized with the constants that the walker showed at that ROI's first
    quad, and earlier quads still in the lane with their own. The mean is
    loaded at edge 4 and the scale at edge 6 of the first quad, which relies on
    the walker's constants holding for six cycles after it, as they do for the
    3,136 quads of an ROI. Clock gates open each stage group only for valid
    data.

Output
------

``output_queue``
    Carries ``issue``, ``issue_last``, ``issue_flags`` and ``issue_half`` to
    edge 8, assembles the lanes' pixels into a quad, and writes it at edge 9
    (edge 10 at two lanes) into a queue of ``CREDITS`` entries whose head is
    the output register (``quad_valid``, ``quad_data``, ``quad_last``,
    ``quad_flags``). ``quad_ready`` drives the head directly. ``credit_return``
    is a flop set for one cycle at each edge that transfers a quad, and
    ``event_done`` likewise when that quad has ``quad_last``.

Activity
--------

Each unit that holds ROI work has a combinational output ``holding``, the OR of
registers that the unit already has. ``busy`` is the OR of the three, and it
feeds the STATUS read data and, from release 1.2, the next state of ``irq``.
No register was added for it. The
hand-offs of an ROI and the register that holds it across each are:

======================= =============================== ===========================================================
Unit                    Registers in ``holding``        Covers
======================= =============================== ===========================================================
``landmark_solver``     ``beat_count[2:0]`` nonzero     from the first beat to the closing beat of an ROI of two or more beats
\                       ``roi_closed``                  from the closing beat to the fit load (``finish``), through the input, point, product and term stages, ``moments_full``, the copy and the solve
\                       ``fit_valid``                   from the fit load to the edge of ``fit_take``
\                       ``discarding``                  from the eighth beat without ``landmark_last`` to the beat with ``landmark_last`` that ends the discarded beats
``coordinate_walker``   ``next_valid``                  from ``fit_take`` to the edge that issues the ROI's first quad
\                       ``quad_valid``                  from before the first quad to the edge that issues the last one, across row reloads, tile waits and credit stalls
``output_queue``        ``quad_valid`` (head)           from the first quad's arrival at the head to the transfer of the last
\                       ``issued[8]``, at two lanes     the cycles in which the head is empty between half-quad pairs
======================= =============================== ===========================================================

The terms overlap. The walker loads a fit into its quad loop as soon as
``next_valid`` is set, and its ``quad_valid`` rises three cycles later and
stays up while the first tile waits for blocks, so ``next_valid`` alone holds
an ROI for at most three cycles. ``fit_take`` is registered, so ``fit_valid``
alone holds it for at most two. Both are still needed for BUSY to be exact in
those cycles. The unit bench ``busy_tb`` compares ``busy`` with the ROIs seen
at the ports in every cycle, and the top-level bench can see only terms that
hold work alone for longer than a register read.

The other state that an ROI passes through is covered by these registers and
is left out, to keep the terms few:

* The fetch unit's sequence, request head and queues start at ``fit_take``,
  when ``next_valid`` is set. Every request of an ROI leaves before its last
  tile can open, since the tile needs its blocks, and the count of tiles ahead
  falls with ``tile_release``, before the tile's last quad reaches the head.
* The walker's row generator and tile state sit inside the span of its
  ``quad_valid``, which holds the next quad whenever a tile waits.
* The W register and ``issued[8:1]`` carry quads to the head. At four lanes the
  last tile issues its quads back to back, or waits on credits with at least
  eleven quads in flight, so the head stays valid from the ROI's last issue to
  its last transfer. At two lanes a quad takes two issue cycles, the head can
  empty every other cycle, and ``issued[8]`` is added there.
* The queue count is nonzero only while the head is valid.
* The credit count regains its credits through two registers after each
  transfer, so it would hold ``busy`` two cycles past the last quad.
* The window buffer's slot state is set by fills that an open ROI requested and
  is released at edge 2 after a tile's last quad, before that quad reaches the
  head.
