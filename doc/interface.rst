Ostrich-RWE interface
=====================

This is what a user sees at the pins and in the registers of release 1.2 and of
release 2.0, its speed grade, which differs only in its ``clk_core`` period and
its ID. It is written to be verified against, and its last section gives what
changed from release 1.1. Numbers are given in the arithmetic note where they
are part of the computation.

Ports
-----

Every stream uses valid/ready. A transfer happens at a rising edge of its clock
when valid and ready are both high. A valid source holds its data until the
transfer.

================== ====== ======= ======== ===================================================
Port               Dir    Width   Clock    Meaning
================== ====== ======= ======== ===================================================
clk_core           in     1                engine clock, 714 ps (666 ps in release 2.0)
rst_core_n         in     1                engine reset, active low, asynchronous assertion
clk_cfg            in     1                200 MHz register port clock
rst_cfg_n          in     1                register port reset, active low
landmark_valid     in     1       clk_core keypoint beat valid
landmark_ready     out    1       clk_core engine takes a beat
landmark_data      in     32      clk_core {y, x}, each signed Q12.4
landmark_last      in     1       clk_core last beat of the ROI
landmark_class     in     2       clk_core ROI class, read on the ROI's first beat
fetch_valid        out    1       clk_core request valid
fetch_ready        in     1       clk_core memory takes the request
fetch_data         out    64      clk_core footprint request (arithmetic note)
pixel_valid        in     1       clk_core block valid
pixel_ready        out    1       clk_core engine takes a block
pixel_data         in     1024    clk_core 4x4 pixels, four 16-bit fields each
quad_valid         out    1       clk_core quad valid
quad_ready         in     1       clk_core tensor buffer takes the quad
quad_data          out    128     clk_core four pixels of four INT8 channels
quad_last          out    1       clk_core last quad of the ROI
quad_flags         out    2       clk_core bit 0 scale above one, bit 1 degenerate fit
cfg_req            in     1       clk_cfg  access request (four-phase)
cfg_ack            out    1       clk_cfg  access done
cfg_write          in     1       clk_cfg  1 for a write
cfg_addr           in     8       clk_cfg  word address
cfg_wdata          in     32      clk_cfg  write data
cfg_rdata          out    32      clk_cfg  read data, valid while cfg_ack is high
irq                out    1       clk_core interrupt, level, active high
scan_en            in     1                scan shift enable, 0 in operation
scan_in            in     9                scan chain inputs
scan_out           out    9                scan chain outputs
================== ====== ======= ======== ===================================================

Every functional output comes from a flop, except ``fetch_data[63:40]``, which
are tied to 0. Every valid and ready output resets to 0, so no port takes a
transfer while its logic is in reset.

Landmarks
---------

An ROI is one to eight beats. The first beat's ``landmark_class`` selects the
template class, and later beats' class is not read. Beat k is paired with
template point k. ``landmark_last`` closes the ROI. If the eighth beat arrives
without ``landmark_last``, the ROI closes with eight points, status bit
PROTOCOL is set, and the following beats are taken and discarded up to and
including the next beat with ``landmark_last``. The beat after that starts a new
ROI.

``landmark_ready`` may stay low while the solver is busy or a solved fit waits
for the fetch unit. An ROI's beats need not be back to back.

Fetch requests and pixel blocks
-------------------------------

Each tile gives exactly one request, in tile order, and the memory must return
the request's ``width * height`` blocks in row-major order and in request
order. At most three tiles are requested and not yet read out, counting the
tile being read or next to be read. ``pixel_ready`` is low while the slot that
the next block belongs to is still being read, so blocks may wait at the port.
Blocks outside the frame are the memory's to supply. Every bit of a returned
block is stored except the upper four bits of each 16-bit field.

Quads
-----

Each ROI yields exactly 3,136 quads (12,544 pixels) in the order of the
arithmetic note, with ``quad_last`` on the last and the ROI's flags on every
quad. ``quad_ready`` may be low for any time. The walker issues a quad only with
a credit, so the engine never drops a quad and never stalls its pipeline.

Register port
-------------

An access is a four-phase handshake on ``clk_cfg``. The host raises ``cfg_req``
with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable. The engine raises
``cfg_ack``, with ``cfg_rdata`` valid for a read. The host drops ``cfg_req``,
and the engine then drops ``cfg_ack``. The host raises ``cfg_req`` again only
after ``cfg_ack`` is low. ``cfg_ack`` rises at the fourth ``clk_cfg`` edge
after the one that first samples ``cfg_req``, and falls at the second edge
after the one that samples ``cfg_req`` low, or at the first if ``cfg_req``
stayed high a cycle or more after ``cfg_ack`` rose. These counts hold while
three ``clk_core`` cycles are shorter than one ``clk_cfg`` cycle. The two
clocks may have any ratio, and an access otherwise takes longer. ``clk_cfg``
may stop while ``cfg_req`` and ``cfg_ack`` are low and ``rst_cfg_n`` is high.

Register map
------------

Word addresses. Bits not named read as 0 and are not written. Addresses not
listed read as 0, and writes to them are ignored.

========= ============== ===== ======= ==============================================================
Address   Name           Type  Reset   Content
========= ============== ===== ======= ==============================================================
0x00-0x1F TEMPLATE[n]    RW    none    pending template point n = class*8 + index: [15:0] u, [31:16] v, signed Q12.4
0x20-0x23 MEAN[c]        RW    none    pending mean of channel c, [11:0]
0x24-0x27 SCALE[c]       RW    none    pending scale of channel c, [15:0] signed Q8.8
0x30      CONTROL        RW    0       [0] COMMIT: write 1 to request a commit; reads 1 until the commit is bound
0x31      STATUS         W1C   0       [0] DONE, [1] SCALE, [2] DEGENERATE, [3] PROTOCOL, sticky; [4] BUSY, read-only
0x32      IRQ_ENABLE     RW    0       [3:0] enables for the STATUS bits; [4] IDLE, enables irq while the engine is idle
0x33      CROP_COUNT     RO    0       [15:0] ROIs whose last quad was taken, wrapping
0x34      FIT_COUNT      RO    0       [15:0] fits solved, wrapping
0x3F      ID             RO    const   0x52574503 in release 1.2, 0x52574504 in release 2.0
========= ============== ===== ======= ==============================================================

Writes go to the pending set. A commit binds the whole pending set (templates
and constants) at the first beat of the next ROI that arrives after it. That
ROI's fit uses the new templates, and its quads use the new constants. Every
earlier ROI, and one whose first beat was taken before the commit, uses the set
bound before. Reads of TEMPLATE, MEAN and SCALE return the pending set. The
pending and active sets have no reset and survive ``rst_core_n``, so they must be
written and committed once after power-up. A second commit request before the
first is bound changes nothing, since the pending set is copied whole. Writing 0
to COMMIT has no effect. A core reset clears a commit that is not yet bound,
though both sets keep their contents.

STATUS bits 3:0 are set by events: DONE when a quad with ``quad_last`` is
taken, SCALE and DEGENERATE when a fit with that flag is solved, PROTOCOL on a
landmark framing error. A fit is solved, and SCALE, DEGENERATE and FIT_COUNT
change, 114 to 123 ``clk_core`` edges after the edge that takes the ROI's last
beat (68 for a degenerate fit), or later while the fit before it waits for the
fetch unit. PROTOCOL is set at the edge after the one that takes the eighth
beat. Writing 1 clears a bit. An event in the same cycle as the clear wins.
``irq`` follows these bits and their enables as section Interrupt gives.

The low byte of ID is the layout revision. Release 1.0 reads 0x52574501,
release 1.1 reads 0x52574502, release 1.2 reads 0x52574503 and release 2.0
reads 0x52574504. Every later release raises the low byte by one.

Busy
----

STATUS bit 4 (BUSY) is 1 while the engine holds work of any ROI and 0 when it
is idle. An ROI is held from the ``clk_core`` edge that takes its first
landmark beat up to and including the edge that takes its last quad (the one
with ``quad_last``). Several ROIs can be held at once, one collecting beats
while an earlier one is solved or cropped, and BUSY is 1 while any of them is
held.

* Beats that are taken and discarded after a framing error (Landmarks) also
  hold BUSY, up to and including the edge that takes the ``landmark_last``
  that ends them. The ROI that they follow still ends at its own last quad, so
  BUSY falls after the later of the two ends, unless another ROI is held.
* A read returns BUSY as it stood before the ``clk_core`` edge at which the
  core takes the read. A read taken at the edge of an ROI's first beat
  therefore reads 0 if nothing else was held, and a read taken at the edge of
  its last quad reads 1.
* BUSY is not sticky, and writes to STATUS bit 4 are ignored. BUSY has no
  enable of its own, but IRQ_ENABLE bit 4 raises ``irq`` while BUSY is 0
  (Interrupt).
* A core reset empties the engine, so BUSY reads 0 after it.

Interrupt
---------

``irq`` is a level, driven by a flop on ``clk_core``. At every ``clk_core``
edge it is set to 1 if a STATUS bit n (n = 0 to 3) and IRQ_ENABLE bit n are
both 1, or if IRQ_ENABLE bit 4 is 1 and BUSY is 0, and to 0 otherwise.
STATUS bits 3:0 and IRQ_ENABLE bits 4:0 are taken with the values that they
take at that edge, the writes and events of the edge included. BUSY is taken
as it stood before that edge, which is the value that a read taken at that
edge returns (Busy). A core reset sets ``irq`` and every IRQ_ENABLE bit to 0.

The term of bit 4 (IDLE) therefore follows BUSY one cycle late. ``irq``
rises from it at the edge after the one at which BUSY falls, and falls at the
edge after the one that takes the first beat of the next ROI. When BUSY falls
at the edge that takes an ROI's last quad, ``irq`` rises at the edge at which
DONE is set. The term is a level, with
no STATUS bit. It is cleared by writing 0 to IRQ_ENABLE bit 4, and a write to
STATUS does not clear it.

Collisions
----------

========================================================= =================================================================
Case                                                      Outcome
========================================================= =================================================================
Register write during a fit or a crop                     Goes to the pending set; the fit and crop in progress are unchanged
Commit while an ROI's beats are arriving                  Bound at the next ROI's first beat, not the current one
Read and write of one bank word in one cycle              Never happens: a slot is filled only when it is not being read
Register access while ``rst_core_n`` is low               Held: ``cfg_ack`` rises only after the core leaves reset
Core reset while a read is in flight                      ``cfg_rdata`` is the word held when the core raised its acknowledge
Core reset while a write is in flight                     Done once: before the reset if the core performed it first, and the reset then clears it where the reset reaches that register; otherwise after the core leaves reset
Register access while ``rst_cfg_n`` is low                Not seen once the port has taken the reset (fourth ``clk_cfg`` edge)
Register-port reset during an access                      The access is done once or not at all, and ``cfg_ack`` is 0
Eighth landmark beat without ``landmark_last``            PROTOCOL, and beats are discarded up to the next ``landmark_last``
STATUS event and a W1C clear of that bit in one cycle     The bit stays set
COMMIT written in the cycle of a bind, none pending       Bound at the following ROI's first beat
COMMIT written in the cycle of a bind, one pending        Absorbed by that bind
Pending write in the cycle of a bind                      The active set takes the word as it was before the write
Host holds ``cfg_req`` high through ``rst_cfg_n``         The request is seen again after the reset and done once more
Backpressure on any stream                                Data waits; nothing is dropped or repeated
STATUS read at the edge of an ROI's first beat            BUSY reads 0 if no other work was held
STATUS read at the edge that takes an ROI's last quad     BUSY reads 1
STATUS read at the edge after the last quad               BUSY reads 0 and DONE still reads its old value; DONE reads 1 from the next edge, and CROP_COUNT counts then
STATUS read while discarded beats are taken               BUSY reads 1, also after the ROI before them has ended
STATUS read at the edge that ends the discarded beats     BUSY reads 1, and 0 from the next edge if no ROI is held
Write of 1 to STATUS bit 4                                No effect; bits 3:0 are cleared as written
STATUS read that overlaps a core reset                    ``cfg_rdata`` holds BUSY as it stood when the core took the read, which may be 1
IRQ_ENABLE bit 4 written to 1 while the engine is idle    ``irq`` is 1 from the edge that performs the write
IRQ_ENABLE bit 4 written to 1 while BUSY is 1             ``irq`` stays 0 from the IDLE term until the edge after the one at which BUSY falls
Bit 4 set at the edge that takes a first beat, while idle ``irq`` is 1 for one cycle from the IDLE term: it rises at that edge and falls at the next
Bit 4 written to 0 at the edge at which BUSY falls        The write's next state wins: bit 4 is 0 from that edge, and ``irq`` does not rise from the IDLE term
Bit 4 written to 0 at the edge after BUSY falls           The write's next state wins: bit 4 is 0 from that edge, and ``irq`` does not rise from the IDLE term
W1C write to STATUS while ``irq`` is high from IDLE       Bits 3:0 are cleared as written, and ``irq`` stays 1
Core reset with IRQ_ENABLE bit 4 set                      Bit 4 and ``irq`` are 0 from the fourth ``clk_core`` edge after ``rst_core_n`` falls, and ``irq`` stays 0 after the reset, though the engine is idle, until bit 4 is written 1 again
Register-port reset during a write of IRQ_ENABLE          Done once or not at all, as every access: bit 4 keeps its old value or takes the written one, ``irq`` follows it from the edge that performs the write, and ``cfg_ack`` is 0. The reset reaches neither bit 4 nor ``irq``
========================================================= =================================================================

Resets
------

``rst_core_n`` resets the whole ``clk_core`` domain: the solver, the fetch
unit, the slot state, the walker, the lanes' valid bits, the output queue,
status, the interrupt enable (bit 4 included), ``irq``, control and counters.
Beats, requests, blocks and quads in flight are lost. The pixel memory's return
path, the landmark source and the tensor buffer must be reset in the same
event, because a returned block carries no tag. Templates and constants,
pending and active, keep their values. The ready and valid outputs, ``irq`` and
the registers that the reset clears are 0 from the fourth ``clk_core`` edge
after ``rst_core_n`` falls up to the fourth edge after it rises, and the logic
runs from the fifth.

``rst_cfg_n`` resets only the register port's ``clk_cfg`` side. An access in
flight is abandoned, and a core access already started completes inside the
core. ``rst_cfg_n`` must stay low for at least four ``clk_cfg`` cycles, with
``clk_cfg`` running. The port takes the reset at the fourth ``clk_cfg`` edge
after ``rst_cfg_n`` falls, and ``cfg_ack`` is 0 from then until the next access
is acknowledged. Before that edge the abandoned access's ``cfg_ack`` may still
rise. ``rst_core_n`` has no least width.

At power-up ``rst_cfg_n`` must have been low, with ``clk_cfg`` running, for at
least four ``clk_cfg`` cycles before ``rst_core_n`` is released. Until the
register port's side has taken its first reset, its state is unknown and it can
present an access that writes any register. From release 1.2 such a write can
set IDLE, and ``irq`` then rises while the engine is idle. Once both sides have
been reset, either reset may be asserted alone at any time.

Changes from release 1.1
------------------------

Release 1.2 changes three things, and every other port, register, rule and
collision is as in release 1.1:

* IRQ_ENABLE has a fifth bit, IDLE (bit 4), which reads back as written and
  resets to 0. No STATUS bit is added.
* ``irq`` follows the rule of section Interrupt, whose IDLE term is new. In
  release 1.1 ``irq`` was the OR of STATUS bits 3:0 with their enables alone.
* ID reads 0x52574503.

The last eight collision rows, from the IDLE enable written while the engine
is idle on, are new.
