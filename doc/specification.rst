Ostrich-RWE specification
=========================

Ostrich-RWE is the ROI warp engine of the vision SoC's NPU. It crops faces and
license plates out of camera frames into normalized INT8 tensors. For each
region of interest (ROI) it takes up to eight keypoints, fits a similarity
transform against one of four class templates, and walks a 112x112 output crop
through that transform. Source pixels arrive from NPU local memory as 4x4
blocks and are held in a banked window buffer of sixteen SRAMs. A crossbar
steers bank words to the gather lanes, which interpolate bilinearly and
normalize each channel.

The block is one flat hard macro, ``ostrich_rwe``, in ASAP7, closed at
1.40 GHz at SS, 0.63 V, 100 C. This specification describes release 1.2,
which is release 1.0's design with the changes of releases 1.1 and 1.2
(sections Release 1.1 and Release 1.2).

The numbers of the computation are defined in *Ostrich-RWE arithmetic*. What is
seen at the pins and in the registers is in *Ostrich-RWE interface*. The unit
contracts and pipeline edges are in *Ostrich-RWE units*. The reference model
(``model/rwe_model.py``) implements the arithmetic note exactly.

Targets
-------

=================================== ============================================
Target                              Value
=================================== ============================================
``clk_core``                        1.40 GHz (714 ps), setup uncertainty 21 ps, hold 8 ps
``clk_cfg``                         200 MHz, asynchronous, register port only
Modes                               ``func``, and ``shift`` at 100 MHz
Corners                             setup at SS with 5% OCV and 10% on the SRAMs, hold at SS, TT and FF
Clock tree                          insertion delay at most 380 ps, skew at most 60 ps, every ``clk_core`` flop and SRAM clock pin
Port budgets                        pixels 320 ps, landmarks 360 ps, quads 285 ps, fetch 320 ps, register port 2.5 ns
Vt                                  SLVT at most 25% of cells, LVT unrestricted
Utilization                         60% at start
Routing                             signals on M1 to M7
Static IR drop                      at most 3% per rail, each SRAM at 2.5 mW
Throughput                          12,544 / LANES cycles per crop, plus at most 64 in steady state
Fit of an ROI on an idle engine     about 60 cycles, so that a crop that follows no other takes about
                                    12,544 / LANES + 60. Missed: 114 to 123 ``clk_core`` edges from the
                                    edge that takes the last beat (68 for a degenerate fit), and 3,295 to
                                    3,360 cycles from first beat to last quad at LANES = 4 (unit bench
                                    ``fit_latency_tb``)
Latency                             walker register to tensor output register at most 11 cycles
=================================== ============================================

Clocks, modes and resets
------------------------

``clk_core`` clocks everything but the clk_cfg side of the register port. It
shares its source with the ISP's 350 MHz pixel clock, and no port is on a
divided clock. ``clk_cfg`` clocks only the host side of the four-phase register
handshake.

In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1 by case analysis.
In ``func`` it is 0. The flow repairs timing with ``scan_en`` left free,
because the timer passes no clock through an ICG whose test enable is held
at 1, and the scan paths of gated registers would otherwise get no hold repair.

Each reset is asserted asynchronously into a two-stage synchronizer in its own
domain and then passes two plain flops, so the synchronous reset both asserts
and releases on a clock edge. Only control state takes the reset: valid bits,
pointers, counters, slot and solver state, status, and the port valid and
ready flops. ASAP7 scan flops have no asynchronous reset, and a reset on the
datapath would add a gate in front of about 7,000 flops. Every flop that
takes the reset is on its domain's ungated clock, so a reset reaches all
control state whatever the clock gates do. The gates clock only datapath
registers and unreset storage (templates, constants, read data) and take
their load enable alone, so a reset never writes them.

``rst_core_n`` resets the whole ``clk_core`` interface domain. The pixel
memory's return path, the landmark source and the tensor buffer are reset in
the same event, because returned blocks and beats carry no tag.

Data flow
---------

The landmark solver accumulates exact integer moments at one beat per cycle and
then solves the fit sequentially with the reciprocal of a normalized 24-bit
mantissa. It solves ROI n+1 while ROI n is warped. The fetch unit takes the
fit, walks the ROI's 49 tiles, and requests each tile's footprint (its bounding
box in 4x4 blocks, at most 8x8). At most three tiles are requested and not yet
read out, counting the tile being read or next to be read. The window buffer
fills tile k into slot k mod 2 of the sixteen banks. Bank (i, j) holds the
pixels with x mod 4 = i and y mod 4 = j, so the sixteen taps of a quad read
each bank at most once. The walker steps the four pixel positions of each quad
in Q13.20 and issues one quad per cycle while it holds a credit. Sixteen
address generators turn the quad's 4x4 window into bank addresses. The crossbar
steers the read words to the lanes, which interpolate and normalize, and the
output queue presents the quads on the tensor port.

Throughput
----------

A 16x16 output tile is 64 quads, so 64 cycles at four lanes. At scale one or
less the tile's footprint spans at most 15 * sqrt(2) + 1 = 22.2 source pixels
on each axis, which touches at most 24 pixels and so at most 7x7 = 49 blocks.
The next tile's fill at one block per cycle therefore fits in the current
tile's 64 read cycles with 15 to spare, and the walker goes from tile to tile
without a bubble. The fit of the next ROI and the first tile's fetch overlap
the current crop. A crop then takes 3,136 cycles in steady state at four lanes,
and the goal allows 64 more.

A quad's taps lie inside the 4x4 window that starts at floor(center) - 1 on each
axis while ``|a| + |b| <= 2``, which every fit of scale one or less meets
(``|a| + |b| <= sqrt(2)``). A flagged fit (scale above one) is clamped to 8x8
blocks around the tile's center, so a flagged tile costs at most 64 fill
cycles.

Pipeline
--------

===== ===== ======================================================= =====================
Edge  Stage Content                                                 Placed
===== ===== ======================================================= =====================
0     W     walker registers: pixel positions and window origin     center of the SRAM field
1     A     bank read addresses, tap selects and weights            pin channels, lanes
2     M     SRAM samples its read address                           SRAM
3     R     read data registers, 16 x 48 bits                       pin channels
4     X     taps Booth-coded and registered at each lane, weights   lanes
5     B1    weighted taps and the mean term reduced to four rows    lanes
6     B2    four rows added and rounded, giving I - mean            lanes
7     N1    product with the channel scale, reduced to two rows     lanes
8     N2    rounding and saturation                                 lanes
9     O     tensor output register (queue head)                     east edge
===== ===== ======================================================= =====================

The walker register to the tensor output register takes 9 cycles without
backpressure, against a limit of 11, because the tensor buffer reserves write
slots at that offset. The two spare stages are kept for timing fixes. At two
lanes a quad is assembled over two cycles and the latency is 10.

The pipeline never stalls. The walker issues a quad only when it holds a
credit. A credit returns when a quad is taken at the output, one register
later. The credit loop is the walker-to-output depth plus 3 cycles (issue, the
9 stages, the transfer, the return register and reuse), so the credit count
and the queue depth are both ``WALK_DEPTH + 3`` = 12. A stage added for timing
raises both, keeps the full rate, and leaves no backlog after a stall.

Timing budget
-------------

At SS in LVT a full-adder level costs about 59 ps. With 714 ps, 21 ps of
uncertainty, 5% derate and a flop's clock-to-output and setup, about 7
full-adder levels fit in one stage, so no lane stage needs more and SLVT is
only margin. Each tap enters B1 as the signed value I - 2048 (its top bit
inverted), coded at edge 4 in six radix-4 Booth digits; since the four
weights sum to 2^16, the offset is the constant 2^27. B1 then reduces 24
rows of weight multiples and one constant row (the mean, the rounding term,
the rows' sign offsets and the counted negation carries of the top digits)
to four rows, in five full-adder levels, and B2 finishes. The first design
coded the weights instead, in nine digits with 37 rows and six levels, and
missed the placed target (run record "B1 recoding"). The walker's
add-and-reload and the moment accumulators are single-cycle loops by
architecture, each one adder of at most 40 bits and a 2:1 mux, with the loop
register driving only the loop and a few copy registers. The walker's fanout
to sixteen address generators and the tap selects goes through those copies.

The ready inputs ``fetch_ready`` and ``quad_ready`` drive their stream's head
register directly, since a registered ready would repeat a transfer. Their
budgets (320 ps and 285 ps of input delay) leave about 400 ps for that logic.
The valid inputs ``landmark_valid`` and ``pixel_valid`` likewise form their
transfer with the registered ready in the cycle they arrive. A landmark
transfer that starts an ROI also enables the clock gate that binds a committed
register set, which makes ``landmark_valid`` to that gate's enable the
longest input path of the routed design. ``landmark_last`` acts in the same
cycle. Every other functional input and every functional output is registered
at the pins, except ``fetch_data[63:40]``, which is tied to 0. The scan ports
reach the chains unregistered.

Two margins are set by the clock tree rather than by logic depth:

* The enable of the binding clock gate (``u_config.u_active_gate``) is the
  one input path that ends at a clock gate. The gate sits near the top of
  the tree, so its clock arrives about 142 ps before the register clock at
  which the input budgets are referenced (100 ps against 242 ps at SS). Of
  the 714 ps cycle, 360 ps go to the budget, 142 ps to that early arrival,
  21 ps to uncertainty and 54 ps to the gate's setup, which leaves about
  137 ps for the input buffer and three AND gates. The routed design uses
  112 ps, after the routed ECO moved those four cells to SLVT.
* The worst register path runs from a lane's B1 rows to its B2 difference.
  Both stages sit behind their own clock gates, and the tree clocks the B2
  group about 30 ps before the B1 group, which the path pays as negative
  skew. The skew over all registers (the own clock tree check) is set by
  the same gated groups: lane 0's B1 rows are the earliest sinks and lane 3's
  first-stage registers the latest, because the tree builder balances gated
  branches against ungated ones only coarsely.

The BUSY path of release 1.1 starts at nine state flops in three groups
and ends at bit 4 of the read data register, which sits with the register
port at the north of the east half. The solver's framing flops lie about
25 um from it, ``fit_valid`` and the walker's two flops about 140 um away in
the band, and the output head about 190 um away at the east edge. Each group
is reduced next to its flops (an AND5, an AND3 and a buffer on the QN
outputs), one NAND3 joins the three, and an AO31 at the register's input adds
the STATUS decode. The path has the whole cycle, with no exception: 714 ps
less 21 ps of uncertainty, the flop's clock-to-output of about 100 ps and
26 ps of setup leave about 560 ps for three gates and at most 190 um of wire,
against about 250 ps that these take unbuffered at SS. The old read data
logic of bit 4 starts at the register port's address flops and is bounded by
the 714 ps crossing delay; the AO31 and the new address decode's load on
those flops add to it. In run release-1.1 sign-off reads, at SS, +295.8 ps on
the BUSY path (from ``u_solver.fit_valid``) and +90.7 ps on the address path
to bit 4, which had +128.0 ps on release 1.0's layout. The run record
"Release 1.1" gives the other read data paths that the change slowed.

Release 1.2's paths get no repair, because a metal-only change can add or
resize no cell. Their budget is therefore set by the spares chosen and the
wire to them, and each new path must keep the slack that it had before,
less its share:

* Read data bit 4 ends with the NOR2 and XOR2 of group 10_08 in front of
  the register, about 36 um from it. The path from the register port's
  address flops is bounded at 714 ps as a crossing and had about 70 ps of
  slack in release 1.1. One XOR2 stage and the wire take about 60 ps, which
  is its share.
* The write into the new flop runs from the write enable and write data
  through two NAND2 and an AOI21 at 10_08 and 12_08, about 28 um apart, and
  back to the flop. The crossing bound leaves it about 260 ps, of which it
  may take 150 ps.
* ``irq``'s D gains an AOI21 at 10_08 and an inverter at 12_08, whose output
  wire runs about 74 um back to the flop. The crossing paths into ``irq``
  had about 160 ps, of which the two stages and the wire may take 110 ps.
  BUSY reaches the same AOI21 through a spare inverter. It has the whole
  ``clk_core`` cycle, about 560 ps after the clock-to-output, setup and
  uncertainty, and its three reduction gates take about 250 ps, so the new
  stages fit with over 200 ps left.
* ID bit 0 goes back to release 1.0's read data net, so its path loses
  release 1.1's AND2 and keeps the address decode's load.
* Hold needs no share. Every new path passes at least two spare gates, and
  the new flop sits on the leaf of its neighbours, whose arrival moves by
  less than 1 ps.

Run release-1.2 gives the slack of each new path before and after the
change (run record "Release 1.2", section The new paths).

Memories
--------

The window buffer holds sixteen ``fakeregfile_128x64`` macros (one read port,
one write port, 8.36 x 33.6 um, all signal pins on the left edge in M4, typical
Liberty only, 218 ps read access, 50 ps setup and hold). The address is
{slot, block row[2:0], block column[2:0]}, so a slot is 8x8 blocks (32x32
pixels) and the two slots fill and read in turn. Both clocks of each macro are
``clk_core``, ``wmask_in`` is tied high and the upper 16 data bits low. The fill
never writes a slot while it is being read, so a read and a write never meet on
one address. The project writes its own macro model, since the kit's has other
port names.

Floorplan
---------

The outline is a 1.6:1 rectangle sized as (cell area with scan + macro area)
/ 0.60. The plan's estimate was 12,000 um2 of cells and 4,494 um2 of macros, a
core of about 210 x 131 um.

The RTL was frozen as it stood in commit ea18f79, the source of run
full-pass-1. Its measured cell area at the floorplan was 12,979.4 um2, plus
1,058.4 um2 for the scan flops and 4,494.3 um2 for the sixteen SRAMs. At 60%
this gave a core of 222.912 x 139.320 um (59.7% start utilization, rounded up
to whole rows and sites) and, with a 2.16 um margin, a die of 227.232 x
143.640 um. This outline is fixed and held as a sign-off goal, and the
floorplan takes it as given. A later RTL change needs a reason from a report,
a review or a failing test.

One change followed, for a report: full-pass-1 missed the placed timing
target in the lanes' B1 stage, and B1 was recoded (Timing budget). The
netlist's cell area at the floorplan fell to 12,674.2 um2, plus 1,091.1 um2 of
scan, which fills the fixed core to 58.8% at the start.

* The SRAMs sit in two rows of eight along the north and south edges of the west
  half, flush with the core edge. Each row forms four facing pairs (one
  mirrored), so that each pair's pins face a shared vertical channel of about
  8 um, which holds the bank's address, write data and read data registers
  and the hold buffers in front of the pins. A row is 8 x 8.36 + 4 x 8 = 99 um
  long (100.1 um as placed, after each macro is moved onto its M5 track
  phase), inside the west half's 111.5 um.
* The band between the rows (about 72 um) holds the pixel input register and
  the fetch unit at the west edge, then the walker, address generators and
  crossbar toward the center. The landmark solver takes the band's north
  part. The plan put the configuration registers there too, but placement is
  unguided and puts them at the north of the east half, beside the lanes
  that read their constants (*Layout flow*, section Placement).
* The lanes fill the east half, and the output queue lies along the east edge.
  With the solver and registers in the band, the plan started both halves at
  50 to 56% of their free area, against about 64% in the east half had they
  gone there. In full-pass-2 the band placed at 56.1% and the east half at
  54.3%.
* Pins follow the data flow. About 1,100 west pins (pixel and fetch) go on M4
  and M6, the quad pins on the east edge, the landmark, register port and
  interrupt pins on the north edge over the west half on M5 and M7, and
  ``clk_core`` at the center of the south edge.
* Signals route on M1 to M7. M5 and above cross the SRAMs, whose obstructions
  cover M1 to M4.

Clock tree
----------

From the south-center pin the farthest sink is about 240 um away. The tree is
built from LVT clock buffers and routes on M4 to M7. Its trunk nets, which
drive only clock buffers, take a double-spacing rule. The kit's width tables
allow no double width, so the width stays at the minimum. The 32 SRAM clock
pins (25 fF each) hang on the register tree with their own leaf buffers. The
budget at SS is about 150 ps of trunk, 100 ps of branch and 80 ps of leaf,
against the 380 ps cap. Clock gates (ICGx1, test enable on ``scan_en``) sit at
the solver, the configuration registers, the fetch unit and each lane's stage
groups, each placed beside its registers.

Power grid
----------

M1 and M2 rails, M5 and M6 straps, M7 straps that tie M6 to the mesh, and an
M8/M9 mesh whose M9 straps are the block's power pins. M5 straps over the SRAMs
reach their M4 supply stripes. Static IR drop must stay within 3% per rail at
the workload's power, with each SRAM taken at 2.5 mW on top of its Liberty
power (40 mW for the sixteen).

Test
----

Flops become SDFH scan flops after the floorplan and are stitched by location
after the first global placement, in eight chains on ``clk_core`` (1,856 or
1,857 flops each in releases 1.0 and 1.1) and one on ``clk_cfg`` (index 8, 117
flops), 14,967 flops in all. Release 1.2 stitches its new flop into chain 4,
which grows to 1,857, so 14,968 flops in all (*Ostrich-RWE integration
notes*, section Scan chains). Chains invert, because SDFH has only QN. Synchronizer and
reset-synchronizer flops stay out of the chains, so no chain ends on a
synchronizer stage. A scan shift simulation flushes every chain.

Both sign-off modes hold ``scan_en`` by case analysis (0 in ``func``, 1 in
``shift``), so no path from it is timed there, and the flow's repair sets its
setup false. An own check times the ``scan_en`` tree on the routed, extracted
layout at SS and FF, with the shift clocks (10 ns), 5% OCV and the case
analysis taken off. ``scan_en`` is launched from both clocks with the 2.5 ns
test budget, and the crossed launch and capture pairs are false, so every SE
pin is held to its own clock. The check follows the buffer tree from the port
and fails when the SE pin of a scan flop or clock gate is not a load of the
tree or sees ``scan_en`` inverted, when a load has negative or no setup or
hold slack, when a pin of the tree exceeds its Liberty slew limit, or when a
net of the tree has no parasitics. The tester must therefore switch
``scan_en`` at the shift rate, and a launch-on-shift at the functional clock
is not supported, since the longest branch of the tree takes about 1.1 ns at
SS.

Vt
--

Synthesis maps to LVT. SLVT enters only through a slack-driven swap after
placement and routing, planned at no more than 20% of cells against the 25%
limit. A project script counts the share on the final netlist.

Verification
------------

The reference model defines every rounding, wrap and flag. The self-checking
testbench (``tb/``) is written from this specification and the interface note,
not from the RTL. It runs in Verilator and in the simulator, at most twelve runs
under 40 s together. The workload run prints ``FIGURE crop_cycles N`` and
``FIGURE lanes N`` and gives the activity for power. The other runs cover
backpressure on every port, each reset alone in mid-traffic with an access in
the first cycle after it ends, register writes during a crop, flagged fits and
protocol errors.

Release 1.1
-----------

Release 1.1 changes two things that software sees and nothing else. ID reads
0x52574502, and STATUS bit 4 reads BUSY, as *Ostrich-RWE interface* defines in
its section Busy. The layout of release 1.0 is frozen, so the change is limited to
gates that can be added to it, and the RTL carries the same logic.

* BUSY adds no register. Each unit that holds ROI work ORs registers it
  already has into one ``holding`` output, the top ORs the three, and the
  result enters only the input of the read data register (``xfer_rdata``).
  No other register's next state changes, so the clock tree and the scan
  chains stay as they are.
* At four lanes BUSY is the OR of nine register bits:
  ``u_solver.beat_count[2:0]`` (as a nonzero test), ``u_solver.roi_closed``,
  ``u_solver.fit_valid``, ``u_solver.discarding``, ``u_walker.next_valid``,
  ``u_walker.quad_valid`` and ``u_output.quad_valid``. At two lanes
  ``u_output.issued[8]`` joins them. *Ostrich-RWE units*, section Activity,
  gives the hand-off that each one covers and why the others are left out.
* Throughput, latency, the streams and STATUS bits 3:0 are as in release 1.0.
* The reference model gives BUSY between transactions. It completes a crop
  when its closing beat is taken, so it holds the ROI open until the last quad
  is reported taken, and it has no cycles.

The RTL, model, unit benches and testbench of release 1.1 are one patch,
``eco/release-1.1.patch``, which make applies to a copy of release 1.0's
sources (``make eco-sources``). The main tree keeps release 1.0's sources, so
that make still rebuilds release 1.0's layout, and the layout change is an ECO
on it (*Layout flow*, section Release 1.1 ECO).

ECO readiness
-------------

Release 1.0 has no spare cells, so once its base layers are on masks no
logic fix is possible. Release 1.1 places a field of spare cells in release
1.0's free space, so that a later fix can be made in the metal layers alone.

Each spare group holds nine spares and two tie cells:

============= ========== ==============================================
Spare         Type       Use in a metal fix
============= ========== ==============================================
NAND2x1       NAND2      gating, decode terms, with an inverter any AND
NOR2x1        NOR2       the same in the other polarity
INVx2         INV        polarity
BUFx2         BUF        a tap or a short repeater
BUFx4         BUF_STRONG a repeater on a long net, or a hold delay
AOI21x1       AOI21      a 2:1 select or an added term in one stage
OAI21x1       OAI21      the same in the other polarity
XOR2x1        XOR2       compare, parity, a conditional inversion
SDFHx1        SDFF       a missing pipeline stage or state bit
TIELOx1 (two) TIELO      ties the gates' inputs and the flop's pins low
============= ========== ==============================================

* The groups stand on a square grid of 8 x 5 pitches of 27.864 um over the
  core, one at the centre of each pitch. Where a centre falls on an SRAM the
  group takes the nearest free space, in a pin channel or in the band between
  the macro rows, where the channel registers and the pixel input logic sit.
* The control units (solver, registers, register port, fetch unit and walker)
  hold most of the state machines, where most metal fixes fall. Wherever the
  pitch square around a grid corner holds at least 400 of their flops, one
  more group stands at that corner. This adds six groups, in the solver and
  register area and at the fetch unit, for 46 in all: 414 spares and 92 tie
  cells, about 58 um2.
* Each spare is placed in the fill nearest its group's point, so no cell of
  release 1.0 moves. Every gate input of a group is tied low by one tie cell,
  and the flop's clock, scan enable, scan input and data by the other, so
  every spare output is a constant and a fix cuts one tie net. Every output
  is left open. The spare flop is on no clock and on no scan chain.
* Repair, resizing and Vt swaps leave the spares alone (they are held with
  ``set_dont_touch``).
* Every logic cell must lie within 36 um (Manhattan, centre to centre) of a
  spare of each type. The own check ``scripts/spare_field.py distance``
  measures this on the final layout, and the spare list
  (``eco/ostrich_rwe_spares.tsv``, a view written by ``scripts/spare_field.py
  list``) gives each spare's instance, type and place.

Release 1.2
-----------

Release 1.2 changes two things that software sees. IRQ_ENABLE gains bit 4
(IDLE), which raises ``irq`` while the engine is idle, and ID reads
0x52574503. *Ostrich-RWE interface* gives the rule of ``irq`` in its section
Interrupt and the new collisions. No STATUS bit is added. Throughput,
latency, the streams, STATUS and the other registers are as in release 1.1.

Release 1.2 is a metal-only ECO on release 1.1's layout. Every gate and the
flop that the change needs are spares of release 1.1's field (ECO
readiness), wired in the metal layers. No cell is added, moved or resized,
and the fill stays where it stood. Sign-off's frozen
table therefore keeps ``base_layers``, which counts fill.

* Bit 4 is one new register bit, a spare scan flop. It takes the write data
  bit when IRQ_ENABLE is written, holds otherwise, and is cleared by the
  core reset with the other enable bits. Its output also enters the
  IRQ_ENABLE read data.
* The IDLE term enters the D input of the ``irq`` flop, inside its reset,
  with bit 4's next state and BUSY as it stands before the edge. BUSY's next
  state would need the D inputs of its nine registers across the die, which
  leaves no time for spare gates, and an OR behind the ``irq`` flop would
  make ``irq`` a combinational output outside its 285 ps budget. ``irq``
  therefore follows BUSY one cycle late, as the interface states.
* BUSY, which fed only the read data in release 1.1, now also feeds the
  ``irq`` flop, so the paths from its nine registers gain that endpoint.
* The new flop's clock pin joins the ungated ``clk_core`` leaf that clocks
  ``irq`` and the other enable bits. Most of the register unit's flops are
  behind clock gates, and a flop on a gated leaf would load only when that
  gate opens. Rewiring the leaf moves the clock arrival at every sink on it,
  so every path at those sinks is timed again in ``func`` and ``shift`` at SS
  and FF.
* The new flop is stitched into one core chain by metal. Every later flop of
  that chain moves one place. Since every stage inverts, the chain's length
  changes from odd to even or back, and with it whether its ``scan_out``
  delivers each bit or its complement. The ECO writes release 1.2's chain
  order from its change table. The own scan checks and their fault runs
  read that order, and it is handed off with the views.
* The spares that the change takes are no longer free, so the reach rule of
  ECO readiness (36 um) is measured on release 1.2's list of free spares.

The RTL, model, unit benches and testbench of release 1.2 are a patch in
``eco/``, which make applies after release 1.1's patch to a copy of the
sources. The main tree still holds release 1.0's sources, and the layout of
release 1.1 is rebuilt as before, so that the ECO can start from it.

Release 2.0
-----------

Release 2.0 is a speed grade of release 1.2 for the SoC's faster version,
whose ISP clocks at 375 MHz: ``clk_core`` runs at four times that, 1.50 GHz,
from the same source. Its function is release 1.2's, with ID 0x52574504 as
its layout revision: the same ports, registers, streams, throughput and
latency, LANES = 4 and sixteen ``fakeregfile_128x64`` SRAMs. It is laid out
anew from the RTL, on release 1.2's footprint, so that it drops into the
place of release 1.2's macro.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

=================================== ============================================
Target                              Value
=================================== ============================================
``clk_core``                        666 ps (1.50 GHz, 4 x 375 MHz rounded down to the picosecond), setup uncertainty 21 ps, hold 8 ps
``clk_cfg``                         5 ns, asynchronous, register port only
Modes                               ``func``, and ``shift`` at 10 ns
Corners                             setup at SS 0.63 V 100 C with 5% OCV and 10% on the SRAMs' typical-only view, hold at SS, TT and FF
Clock tree                          insertion delay at most 380 ps, skew at most 60 ps, every ``clk_core`` flop and SRAM clock pin
Port budgets                        input delay 320 ps on pixel blocks, 360 ps on landmarks; output delay 285 ps on quads and ``irq``, 320 ps on fetch requests; 2.5 ns on the register port
Vt                                  SLVT at most 25% of cells
Footprint                           release 1.2's die (227.232 x 143.640 um), core, signal pins, M9 supply pins and pin order
Routing                             signals on M1 to M7
Static IR drop                      at most 3% per rail, each SRAM at 2.5 mW
Throughput                          12,544 / LANES cycles per crop, plus at most 64 in steady state
Fit of an ROI on an idle engine     about 60 cycles, so that a crop that follows no other takes about
                                    12,544 / LANES + 60. Missed: 114 to 123 ``clk_core`` edges from the
                                    edge that takes the last beat (68 for a degenerate fit), and 3,295 to
                                    3,360 cycles from first beat to last quad at LANES = 4 (unit bench
                                    ``fit_latency_tb``)
Latency                             walker register to tensor output register at most 11 cycles
Utilization                         about 60% at the start, in the fixed core
=================================== ============================================

The port budgets and the register-port and reset bounds are absolute, so
they take a larger share of the shorter cycle. The grade's sign-off
configuration includes the locked limits and adds the period (at most
0.666 ns) and release 1.0's die and core areas as goals, and a frozen table
started from release 1.2's final layout keeps its pins, pin order and
outline. The views' read-back compares the grade's abstract with release
1.2's pins.

Timing budget at 666 ps
~~~~~~~~~~~~~~~~~~~~~~~

The cycle is 48 ps shorter. Timed with the grade's constraints, release
1.2's routed layout fails 988 setup endpoints at SS by up to 38 ps (run
record "Release 2.0 timing at 666 ps"); the budgets below follow from that
record.

* A stage now holds about six LVT full-adder levels (666 ps less 21 ps of
  uncertainty, a 5% derate, a flop's clock-to-output and setup, at about
  59 ps a level). The lanes' B1 stage, Booth selection and five levels,
  the B1-to-B2 sum, the solver's products and the walker's add-and-reload
  loops no longer fit in LVT. The grade's repairs may therefore use SLVT
  wherever a path needs it, measured against the 25% limit. No stage is
  added, so latency stays at 9 cycles.
* The binding clock gate's enable has 666 less 360 ps of input budget,
  21 ps of uncertainty and the gate's setup, less however early the gate's
  clock comes against the registers that the budget refers to. As one gate
  at the top of a three-level gated branch it came 142 ps early, which left
  about 90 ps for the port buffer and the enable cone, against 112 ps used.
  The grade copies the gate into 32 SLVT gates, one for each cluster of
  about 35 registers, before the tree is built, so the copies sit near the
  leaf level (181 to 188 ps against the registers' mean of 230 ps at SS
  without derates). On the enable's worst path, with the derates, the copy's
  clock comes 78 ps before the registers' mean (164 ps against 242 ps) and
  its setup is 41 ps, which leaves 166 ps for the port buffer, the AND cone
  and its fan-out to the 32 copies. They take 150 ps, for +15.5 ps (own
  timer, ``make grade-timing``).
* The lanes' gated groups X, B1 and B2 are balanced by the tree within
  9 ps of each other's mean in every lane (own figures of the grade).
* The register-port crossings and raw resets are bounded by the
  functional period, 666 ps, in both modes. The read data paths that
  release 1.2 took through its spare gates are synthesized and repaired
  like any other logic in the grade.
* BUSY's path has the whole cycle: 666 ps less 21 ps of uncertainty, about
  100 ps of clock-to-output and 26 ps of setup leave about 520 ps for its
  three gates and at most 190 um of wire.

Layout of the grade
~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.0's floorplan, macro places, pin places and flow
settings, with four differences (*Layout flow*, section Release 2.0): every
repair may use SLVT; the binding gate is copied before the tree; every
input port is given back its buffer before the tree and its net is kept as
it is, since the timing-driven placement and the repair after the tree had
taken landmark_valid's buffer away; and the routed ECO routes again every
net on or within 3 um of a violation that the route stage left. The grade
has no spare cells: it is laid out anew, and release 1.1's spare field was
an ECO of release 1.0's layout. A logic fix of the grade is therefore a
new layout, not a metal-only change.

The grade's patch, applied after release 1.1's and release 1.2's, changes
only the ID (its RTL, model, tests and unit benches). Its copy of
``design.json`` gives ``clk_core`` 0.666 ns as period and target, so that
the bench and the power check run at the grade's clock, and gives the
grade's ID to each of the twelve bench runs, every one of which reads it.
