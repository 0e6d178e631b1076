Ostrich-RWE integration notes
=============================

Ostrich-RWE is delivered to chip integration as one hard macro,
``ostrich_rwe``, in ASAP7 at 1.40 GHz (SS, 0.63 V, 100 C). It has its own
clock tree, power mesh and scan chains. Its ports, registers and the outcome
of every collision are specified in *Ostrich-RWE interface*. These notes add
what the SoC must provide around the block and what the hand-off views hold,
and give the releases, their sign-off state and the known weaknesses of the
project's own checks.

These notes describe release 1.1, a functional ECO on release 1.0's layout
that adds STATUS.BUSY, raises ID to 0x52574502 and places a field of spare
cells. Its ports, pins, outline, supplies, clock tree and scan chains are
release 1.0's, unchanged. Figures measured on a layout come from one run,
named in the heading of the table or column that holds them. That run is
release-1.1, the clean-checkout sign-off of both releases' layouts (run
record "Release 1.1"), and its figures are those of the ECO'd layout, from
which every hand-off view is built. Where release 1.0's layout reads
otherwise, the text says so.

Release 2.0 speed grade
-----------------------

Release 2.0 is a speed grade of release 1.2 for the SoC's faster version,
with ``clk_core`` at 666 ps (1.50 GHz, four times its ISP's 375 MHz). It is
a new layout of release 1.2's function, with ID 0x52574504, on release
1.2's die, core, signal pins, M9 supply pins and pin order, so it takes
release 1.2's place without a change to the floorplan or the wiring of the
top level (*Ostrich-RWE specification*, section Release 2.0). The rest of
these notes holds for both; what differs for the SoC is this:

* Timing views. The grade's Liberty models at SS, TT and FF, each written
  in a session with only its corner loaded, are timed at 666 ps: its
  ``func`` SDC gives ``clk_core`` 666 ps (``shift`` keeps 10 ns), and the
  views' read-back fails on any other period. Release 1.2's models must not
  be used for the grade: every arc and every setup and hold check differs,
  since every cell was placed and sized anew.
* Port budgets. The input and output delays are the same absolute figures
  as release 1.2's (320 ps and 360 ps in, 285 ps and 320 ps out, 2.5 ns on
  the register port), so the neighbors keep their budgets, and the block's
  share of each cycle is 48 ps shorter.
* Clock tree. The insertion delay at SS is at most 251.4 ps and the skew
  47.3 ps (release 1.2: 254.7 ps and 50.5 ps), from the own clock tree
  check on the grade's layout. The binding clock gate of the register unit
  is 32 SLVT gates in the grade, one per cluster of about 35 registers; the
  netlist names them ``u_config.u_active_gate.u_icg`` and
  ``u_config.u_active_gate.u_icg_copy1`` to ``_copy31``.
* Footprint. The abstract's pins, obstructions and supply straps compare
  equal with release 1.2's (the views' read-back against release 1.2's final
  DEF), and sign-off's frozen table holds the pins, pin order and outline
  against release 1.2's layout.
* Scan chains. The grade is stitched anew by location: 14,968 flops in nine
  chains, 1,857 in chains 2, 5 and 7 and 1,856 in the other ``clk_core``
  chains, 117 in chain 8. Chains 2, 5, 7 and 8 therefore deliver the
  complement. The order is the grade's own ``ostrich_rwe_scan_chains.tsv``;
  release 1.2's order does not apply.
* No spare cells. Release 1.1's spare field was an ECO of release 1.0's
  layout, and the grade is laid out anew without one, so a logic fix of
  the grade needs a new layout; the metal-only procedure of section Spare
  cells and metal-only fixes applies to release 1.2 only.
* Power. The workload at TT takes 243.4 mW (release 1.2: 228.5 mW), with
  12.17% of the grade's cells SLVT against 0.26% in release 1.2. The
  standard cells' leakage at TT is 0.266 mW, against 0.125 mW in release
  1.2; the sixteen SRAMs' Liberty leakage, 2.06 mW, is the same (sign-off's
  power runs in run release-2.0).

Outline and layers
------------------

======================== ===========================================================
Item                     Value
======================== ===========================================================
Die                      227.232 x 143.640 um (1.6:1), fixed at RTL freeze
Core                     222.912 x 139.320 um, 2.16 um inside the die on every side
Signal and clock wires   M2 to M7, with M1 for cell pins and rails only
Supply pins              M9 straps of VDD and VSS
Obstruction              M1 to M8 over the whole die, M9 outside 1 um of the straps
======================== ===========================================================

The LEF abstract obstructs M1 to M8 over the whole die, so no wire of the SoC
crosses the block below M9. Signals reach it only at the edge pins. On M9 the
obstruction stops 1 um short of every supply strap, so the SoC's grid can land
on the straps from M9 or from the layer above.

Clocks
------

========== =========================== ====== ================== ======================================
Pin        Place, release-1.1          Layer  Period, func/shift Source
========== =========================== ====== ================== ======================================
clk_core   south edge, x = 113.552 um  M7     714 ps / 10 ns     the source of the ISP's 350 MHz pixel
                                                                 clock, at four times its rate
clk_cfg    north edge, x = 45.228 um   M5     5 ns / 10 ns       any, asynchronous to clk_core
========== =========================== ====== ================== ======================================

In release 2.0 the functional ``clk_core`` period is 666 ps. Pin positions
are measured along the edge from the die's south-west corner.
No port of the block is on a divided clock, and no clock leaves it.
``clk_cfg`` serves the register port and scan chain 8 only.

The ISP and the tensor buffer balance their own trees to the ``clk_core``
insertion delay below. The specification caps it at 380 ps, with at most
60 ps of skew, at every ``clk_core`` flop and SRAM clock pin.

======================================== ================== ================== ==================
Figure, release-1.1                      SS                 TT                 FF
======================================== ================== ================== ==================
clk_core, earliest flop (14,856 pins)    204.1 ps           149.3 ps           119.0 ps
clk_core, latest flop                    254.7 ps           185.5 ps           150.1 ps
clk_core, skew                           50.5 ps            36.2 ps            31.1 ps
clk_core, SRAM clock pins (32)           225.7 to 246.8 ps  164.9 to 182.9 ps  130.8 to 147.1 ps
clk_core, mean arrival at registers      223.6 ps           165.0 ps           132.3 ps
clk_core, port registers from the mean   15.6 ps            12.9 ps            11.1 ps
clk_cfg, mean arrival at registers       88.0 ps            64.5 ps            51.4 ps
======================================== ================== ================== ==================

The first four rows come from the project's clock tree check. It times the
extracted final layout from the ``clk_core`` pin with the BUFx4 driver of
the constraints and takes the OCV derates off, since the limits apply to the
tree as built, and leaves out the 46 spare flops, which have no clock. The
last three rows are sign-off's; the port registers' spread at TT and FF was
read in release-1.0, and sign-off gives it at SS only. Every port budget
counts from the mean arrival, and no ``clk_core`` port register (1,029 of
them) lies further from it than the row of port registers gives. The ECO
kept the clock tree's cells and connections (sign-off's frozen check), and
every figure of the table differs from release 1.0's layout by at most
0.1 ps.

Resets
------

=========== ========== ========== ============================================ ==========================================
Port        Place      Domain     Alone, it resets                             The SoC must
=========== ========== ========== ============================================ ==========================================
rst_core_n  south, M5  clk_core   solver, fetch unit, slot state, walker,      reset the pixel memory's return path, the
                                  lanes' valid bits, output queue, status,     landmark source and the tensor buffer in
                                  interrupt enable, commit flag and counters   the same event
rst_cfg_n   north, M5  clk_cfg    the register port's clk_cfg side             hold it low for at least four clk_cfg
                                                                               cycles with clk_cfg running, at
                                                                               power-up before rst_core_n is
                                                                               released, and take an access in
                                                                               flight as done once or not at all
=========== ========== ========== ============================================ ==========================================

* Both resets are active low. Each asserts asynchronously into a synchronizer
  on its own clock and reaches the logic through clocked stages, so that
  clock must run while the reset is low. The edges at which each reset takes
  effect and ends are given in *Ostrich-RWE interface*, section Resets.
* A core reset loses every beat, request, block and quad in flight. Blocks
  and beats carry no tag, so a neighbor that kept its traffic would pair
  stale blocks with new requests. Templates and constants, pending and
  active, keep their values. A register access waits until the core leaves
  reset.
* A register-port reset abandons an access in flight and leaves ``cfg_ack``
  at 0. The core goes on cropping, and a core access that had already
  started completes inside it.
* While the logic behind a port is in reset, that port's valid and ready
  outputs are 0, so no transfer takes place.

Ports
-----

============== ================================================================== ========= ========== ==========
Group          Ports                                                              Clock     In         Out
============== ================================================================== ========= ========== ==========
Landmarks      ``landmark_valid``, ``landmark_ready``, ``landmark_data[31:0]``,   clk_core  360 ps     360 ps
               ``landmark_last``, ``landmark_class[1:0]``
Fetch          ``fetch_valid``, ``fetch_ready``, ``fetch_data[63:0]``             clk_core  320 ps     320 ps
Pixel blocks   ``pixel_valid``, ``pixel_ready``, ``pixel_data[1023:0]``           clk_core  320 ps     320 ps
Quads          ``quad_valid``, ``quad_ready``, ``quad_data[127:0]``,              clk_core  285 ps     285 ps
               ``quad_last``, ``quad_flags[1:0]``
Interrupt      ``irq``                                                            clk_core             285 ps
Register port  ``cfg_req``, ``cfg_ack``, ``cfg_write``, ``cfg_addr[7:0]``,        clk_cfg   2.5 ns     2.5 ns
               ``cfg_wdata[31:0]``, ``cfg_rdata[31:0]``
Core scan      ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``                   clk_core  285 ps     285 ps
Chain 8 scan   ``scan_in[8]``, ``scan_out[8]``                                    clk_cfg   2.5 ns     2.5 ns
============== ================================================================== ========= ========== ==========

The budgets above are for ``func`` mode. They are the delay outside the block,
counted from the mean clock arrival at its registers, and every minimum delay
is 0. The constraints take every input as driven by a BUFx4 (LVT) and every
output as loaded with 5 fF. In ``shift`` every port has 2.5 ns in and out at
10 ns. The reset pins are bounded inside the block by the functional
``clk_core`` period (714 ps, 666 ps in release 2.0) as a maximum delay to
their first synchronizer stage.

Every functional output comes from a flop, except ``fetch_data[63:40]``,
which are tied to 0. Most functional inputs are registered at the pins, and
the others act in the cycle they arrive:

* ``fetch_ready`` and ``quad_ready`` drive their stream's head register.
* ``landmark_valid``, ``landmark_last`` and ``pixel_valid`` form their
  transfer with the registered ready.

In release-1.1 the worst of these paths, ``landmark_valid`` to the clock gate
that binds a committed register set, had 25.1 ps of setup slack at SS (25.4 ps
on release 1.0's layout).

================= ====== ======== ======= ===============================================
Pins, release-1.1 Edge   Layers   Pins    Span along the edge (um)
================= ====== ======== ======= ===============================================
Landmarks         north  M5, M7   37      2.51 to 43.98
``irq``           north  M7       1       44.62
``clk_cfg``       north  M5       1       45.23
``rst_cfg_n``     north  M5       1       46.00
Register port     north  M5, M7   75      46.48 to 113.36
Pixel blocks      west   M4, M6   1,026   2.26 to 141.39, handshake at 74.89 and 74.99
Fetch             west   M4, M6   66      68.94 to 74.83
Quads             east   M4, M6   133     16.52 to 126.83
``rst_core_n``    south  M5       1       110.80
``clk_core``      south  M7       1       113.55
``scan_en``       south  M5       1       116.65
Chain 8 scan      south  M5       2       107.63 and 119.63
Core scan         south  M5       16      4.91 to 222.25, chain k in the k-th eighth
================= ====== ======== ======= ===============================================

The 1,361 signal pins follow the data flow. On the west edge M4 is used only
between the two SRAM rows, whose obstructions cover M1 to M4 at the edge.
The north pins lie over the west half.

Supplies
--------

======== ====== ======= ========== ========== =========================================
Net      Layer  Straps  Width (um) Pitch (um) Strap centers, release-1.1
======== ====== ======= ========== ========== =========================================
VDD      M9     21      1.6        10.8       x = 8.76 to 224.76 um, y = 2.151 to 141.489 um
VSS      M9     21      1.6        10.8       x = 6.16 to 222.16 um, y = 2.151 to 141.489 um
======== ====== ======= ========== ========== =========================================

The straps run north to south over the whole core and are the block's only
supply pins. Below them the block's own mesh continues on M8 at 5.4 um.

Each VSS strap lies 1.0 um west of a VDD strap, and the abstract keeps M9
free over each pair and 1.0 um around it, from x = 4.36 to 10.56 um for the
first pair and then every 10.8 um, between y = 1.151 and 142.489 um. The SoC
can land anywhere on a strap there. The 4.6 um between two pairs stays
obstructed, so the SoC runs no M9 signal over the block.

The static IR drop was taken with the M9 straps as the only feed:

================================ ============================== ================== ================ ================
Reading, release-1.1             Feed                           Power              VDD              VSS
================================ ============================== ================== ================ ================
Sign-off                         every M9 strap held at the     228.5 mW, TT,      0.81% (5.70 mV)  1.01% (7.10 mV)
                                 supply along its whole length  workload
Flow's own analysis              its own model of the sources   292 mW, SS,        2.42% (15.3 mV)  2.48% (15.6 mV)
                                 on the M9 mesh                 default activity
================================ ============================== ================== ================ ================

Sign-off adds the specification's 2.5 mW for each SRAM to its Liberty power.
The flow's analysis sets each SRAM to 2.5 mW in place of its Liberty power.
The block's drop and the SoC's add, so the specification's 3% is shared
between the two levels. A feed that lands on every strap along its length
keeps the block near the sign-off reading. A sparser feed moves it toward the
flow's reading, which leaves the SoC about 0.5% of the supply.

The workload's power at TT in release-1.1 was 228.5 mW (228.9 mW on release
1.0's layout), of which the SRAMs took 163.1 mW and leakage 2.2 mW. It is an estimate, because the SRAMs have
only a typical view.

Scan chains
-----------

========= ==================================== ========= ============================================
Chain     Ports                                Clock     Flops, release 1.2
========= ==================================== ========= ============================================
0 to 7    ``scan_in[k]``, ``scan_out[k]``      clk_core  1,856 each, 1,857 in chains 3, 4 and 7
8         ``scan_in[8]``, ``scan_out[8]``      clk_cfg   117
========= ==================================== ========= ============================================

* In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. In
  operation ``scan_en`` must be held at 0.
* Every stage inverts, because the kit's scan flop has only QN. A chain of
  odd length (3, 4, 7 and 8 in release 1.2) therefore delivers the
  complement of each bit at its ``scan_out``, and the others deliver each
  bit as shifted in.
* Synchronizer and reset synchronizer flops are on no chain.
* The chain order is handed off with the views as
  ``ostrich_rwe_scan_chains.tsv``, one row per flop from ``scan_in`` on, with
  its chain, position, instance and clock. The pattern generator must read
  the file of the release that it tests.
* Release 1.2 stitched its new flop (``spare_10_08_sdff``, IRQ_ENABLE bit 4)
  into chain 4 by metal, at position 1579 between ``irq_enable[1]`` and
  ``irq_enable[0]``. Chain 4 grew from 1,856 to 1,857 flops and now
  delivers the complement, and every later flop of that chain moved one
  place. Releases 1.0 and 1.1 have 1,857 flops in chains 3 and 7 only, and
  their order is the layout flow's ``scan_chains.tsv`` (*Layout flow*,
  section Scan).

Register port and neighbors
---------------------------

The register port is a four-phase request/acknowledge handshake on
``clk_cfg``. Its protocol, its timing in ``clk_cfg`` cycles, the register map
and the outcome of every collision are specified in *Ostrich-RWE interface*,
sections Register port, Register map and Collisions.

* Templates and constants have no reset. After power-up, software must write
  all 32 template points and the four means and scales and then commit them
  before the first ROI (*Ostrich-RWE interface*, section Register map).
* The pixel memory must serve requests in order and return each request's
  blocks in row-major order. Blocks outside the frame are its to supply. It
  holds a block at the port while ``pixel_ready`` is low (*Ostrich-RWE
  interface*, section Fetch requests and pixel blocks, and the fetch word in
  *Ostrich-RWE arithmetic*).
* The tensor buffer may hold ``quad_ready`` low for any time. The walker
  register to the tensor output register takes 9 cycles without
  backpressure, within the 11 at which the tensor buffer reserves its write
  slots (*Ostrich-RWE specification*, section Pipeline).

Hand-off views
--------------

``make views`` builds every view from the final layout into one folder named
after the design.

================ ==========================================================================
View             Content
================ ==========================================================================
GDS              the routed and filled layout, merged with the cells' GDS, each SRAM an empty cell
LEF abstract     outline, signal pins with their partial metal areas, M9 supply pins, the
                 obstruction of M1 to M8 and of M9 outside the straps' clearance
Liberty SS       timing model at SS, written in a session with only that corner loaded
Liberty TT       the same at TT
Liberty FF       the same at FF
Netlist          the routed netlist, with the scan chains stitched
SPEF             parasitics of the final extraction (the kit has one set of RC rules)
SDC, ``func``    the ``func`` constraints as the timer wrote them out, standing alone
SDC, ``shift``   the ``shift`` constraints, written the same way
Spare list       ``ostrich_rwe_spares.tsv``: each free spare and tie cell with its master, type,
                 place and orientation (section Spare cells and metal-only fixes)
Chain order      ``ostrich_rwe_scan_chains.tsv``: each scan flop with its chain, position and
                 clock, from ``scan_in`` on (section Scan chains)
================ ==========================================================================

The SRAMs' single typical view serves every corner of the timing models.

The timing models are written from the flow's repair constraints, which are
the ``func`` constraints with ``scan_en`` free and its setup false, so they
carry the scan paths and give ``scan_en`` hold arcs only. They include the
block's 5% and the SRAMs' 10% derates, so a top level must not derate the
macro again. The model writer leaves out path exceptions with ``-through`` or
``-to``, which can only make a model tighter.

``make views`` reads every view back, as an integrator would, and writes a
summary (``readback.txt``) beside them. In run release-1.2, for the views of
release 1.2's layout:

======================== ==================================================================
Read                     Result
======================== ==================================================================
Each mode's SDC          read with the routed netlist and its SPEF at SS, TT and FF in a
                         fresh OpenSTA session, with no warning; slacks equal the project's
                         constraints' (``func`` SS setup 19.4 ps, FF hold 7.3 ps), and the
                         timer writes the same file back
Netlist and SPEF         15,013 scan flops, the 14,968 on the chains and the 45 free spares;
                         1,000 drivers have no parasitics, none with a load (the free
                         spares' open outputs among them); 45 register pins unclocked, as
                         many as the free spare flops
LEF with each Liberty    linked in a host netlist in OpenROAD at each corner: 1,361 pins
                         agree, 860 setup and hold checks, 436 clock-to-output arcs
Arcs missing             the 256 unread ``pixel_data`` bits and the 24 tied
                         ``fetch_data[63:40]`` bits have none, as designed
Neighbor hold, SS        launched at the clock pin's edge with no delay outside, an input
                         needs up to 169.6 ps of hold (``pixel_data[488]``), 128.5 ps at
                         TT and 104.3 ps at FF; a neighbor balanced to the insertion delay
                         above, as the budgets assume, launches about 224 ps later at SS
LEF against the layout   outline, pin shapes and edges, and the 21 M9 straps of each rail
                         match the routed DEF
GDS                      one top cell, ``ostrich_rwe``; the 16 SRAM cells are empty
======================== ==================================================================

The SDC slacks differ from sign-off's by a few ps, because the port budgets'
reference pins are chosen with the three corners loaded together. Not read
back: the GDS shapes against the abstract, the models against flat timing,
and the SPEF values beyond their annotation.

LEF abstract
~~~~~~~~~~~~

The flow writes its abstract with every occupied layer obstructed over the
whole outline, the supply straps included. The writer's only other mode
obstructs each shape bloated, which opens the lower layers as well, so neither
gives the abstract below. We therefore rewrite the flow's LEF with
``scripts/abstract_lef.py`` before it enters the views folder:

* M1 to M8 stay obstructed over the whole outline, as before. The block's
  signals use M2 to M7 and its mesh M8, and the SoC routes nothing across it.
* The M9 obstruction is cut around the 42 supply straps. The gap is the M9
  spacing that the technology LEF's table gives a strap of 1.6 um over a
  parallel run above 1.8 um, 1.0 um, kept on every side. In release-1.1 the
  rest of M9 is 24 rectangles covering 43.6% of the outline.
* The signal pins keep the flow's shapes, and each gets
  ``ANTENNAPARTIALMETALAREA`` on its own layer and on each higher layer that
  its net reaches inside the block.

A partial metal area is the metal of one layer that is joined to the pin
through that layer and the layers below it, which is what the pin carries
when that layer is made. The script takes the wires, patches and vias of
the pin's net from the final DEF, with the technology LEF's wire widths and
vias and the DEF's own non-default rules and vias, merges them layer by layer
and follows the vias from the pin. In release-1.1 every one of the 1,361 pins
has a figure on its own layer (0.0072 um2 for a bare pin up to 2.27 um2 on M7
for ``clk_core``, median 0.018 um2), and 313 pins also have one on a higher
layer.

The abstract gives no gate or diffusion area. The kit's cell LEFs carry no
``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA`` and its technology LEF no antenna
rule, so there is no figure to sum for the gate that an input reaches or the
driver of an output. A top-level antenna check with this kit has no ratio to
apply either. The script stops if a cell LEF ever carries such data, so the
gap cannot pass unseen after a change of libraries. Cut areas and the metal
of layers below a pin's own are not given.

In release-1.1 the views of both layouts carry the rewritten abstract, and
``make views-check`` read each back with 0 failures. For the ECO'd layout,
whose port nets the ECO did not touch, the abstract check reported the same
as for release 1.0's:

============================ ==============================================================
Check                        Result
============================ ==============================================================
lower layers                 M1 to M8 obstructed over the whole outline
supply clearance             no M9 obstruction overlaps the 42 straps or comes within 1 um
antenna                      1,361 signal pins give partial metal areas, on M4 (562), M5
                             (310), M6 (781) and M7 (167), and none a gate or diffusion area
read and linked              the rewritten abstract reads without warnings in OpenROAD and
                             links with each corner's model, 1,361 pins agreeing
============================ ==============================================================

The abstract that release 1.0 was handed off with, written before this
rewrite, fails the supply clearance and antenna checks.

Spare cells and metal-only fixes
--------------------------------

Release 1.1 placed 46 groups of spare cells in the free space of release
1.0's layout (specification, section ECO readiness): 414 spares of nine
types and 92 tie cells. Release 1.2 took nine of them into use, and 405
spares and the 92 tie cells are free. The hand-off folder holds the list of
the free ones, ``ostrich_rwe_spares.tsv``, with each instance, master, type,
place (lower left corner, um) and orientation. The same list is committed as
``eco/release-1.2/ostrich_rwe_spares.tsv``, and make writes it from the
final layout. Every free spare input is tied low, every free output is open,
and the free spare flops are on no clock and no scan chain. The SoC sees no
port or timing arc of them.

========== ====== ==================================================
Type       Free   Used in release 1.2
========== ====== ==================================================
AOI21      44     ``spare_10_08_aoi21``, ``spare_12_08_aoi21``
BUF        46
BUF_STRONG 46
INV        44     ``spare_10_08_inv``, ``spare_12_08_inv``
NAND2      44     ``spare_10_08_nand2``, ``spare_12_08_nand2``
NOR2       45     ``spare_10_08_nor2``
OAI21      46
SDFF       45     ``spare_10_08_sdff`` (IRQ_ENABLE bit 4)
XOR2       45     ``spare_10_08_xor2``
TIELO      92
========== ====== ==================================================

On release 1.2's layout every logic cell still has a free spare of each
type within 31.2 um, against the 36 um of the rule (run release-1.2). The
groups at the control units' corners, 10_08 and 12_08, served release 1.2,
and the north row's groups were not used. The free field is thin there: in
a probe made while the change was planned, taking group 09_09's NOR2
instead of 10_08's left a logic cell 38.5 um from the nearest free NOR2. A
later fix must therefore measure the reach before it takes a spare.

A later fix in the metal layers alone goes as release 1.2 did:

1. Write the RTL change as a patch in ``eco/`` on the sources of the newest
   release, applied after the earlier patches to a copy of the sources, and
   resynthesize the copy as the reference for equivalence.
2. Write the gate-level change as a change table of spares and pin moves,
   as ``eco/release-1.2/change.tsv`` is. A row of kind ``spare`` connects a
   spare's pins to new nets or to the nets of named pins of the start
   database, a row of kind ``move`` puts a start pin on another net, and a
   row of kind ``cut`` takes a pin off its net. No cell is added. A constant
   1 takes a tie cell and a spare inverter, or a net that already holds it.
3. Pick each spare from the list by type and distance, and measure the reach
   rule again on the list that would be left (``scripts/spare_field.py
   distance`` with the candidate's row taken out). A spare buffer can serve
   as a hold delay.
4. A spare flop takes its clock from the ungated leaf that clocks its
   neighbours, its scan enable from theirs, and is stitched into a chain by
   moving the next flop's scan input onto its output. Every sink of that
   leaf is timed again at SS and FF in both modes, and its skew, insertion
   delay and clock pin slew are compared before and after
   (``scripts/clock_leaf.tcl``). The chain order is written again from the
   change table (``scripts/chain_order.py``), and the chain's length and
   polarity change (section Scan chains). The equivalence check needs the
   RTL register name of each spare flop taken into use, as
   ``METAL_REGISTER_NAMES`` in the Makefile gives it for release 1.2.
5. Start from the newest release's final database, take the wires off only
   the nets whose pins change (the spares' tie nets included), and route
   them again incrementally. No repair runs, because none could add or
   resize a cell, so every new path must close by the choice of spares and
   the routes. The fill and every cell stay where they are.
6. Sign off with a configuration whose ``[frozen]`` table keeps
   ``base_layers`` and the other keeps, with the layers that the change
   does not need under ``layers`` and only the new clock sink under
   ``except``, and raise the low byte of ID through the change itself.
   Record the layers touched (``scripts/layers_touched.py``), since each is
   a mask to be made again.

Releases
--------

A clone of the project carries no tag, so each release is named by its
commit: release 1.0 is 18f26f3, release 1.1 is e3a309a, release 1.2 is
b8f1cae and release 2.0, the 666 ps speed grade, is 541bf49. Each was signed off by a clean-checkout ``make signoff
NUM_CORES=8`` with ``SIGNOFF_FLAGS`` holding ``--release``, from an empty
build folder. Release 1.0 was signed off in run release-1.0 and again in
release-1.0-repeat (commit 4fe9bb1). Release 1.1 was signed off in run
release-1.1, which also signed off release 1.0's layout again. Release 1.2
was signed off in run release-1.2, which also signed off the layouts of
releases 1.0 and 1.1 again. Release 2.0 was signed off in run release-2.0, which
also signed off the layouts of releases 1.0, 1.1 and 1.2 again, each
rebuilt to the same final DEF as in run release-1.2.

Release 2.0 changed the following from release 1.2:

* ``clk_core`` runs at 666 ps in ``func``; every other target keeps its
  absolute figure (*Ostrich-RWE specification*, section Release 2.0). ID
  reads 0x52574504. The function, ports, registers and streams are release
  1.2's.
* The layout is new, on release 1.2's die, core, pins, pin order and
  supply pins: new timing views, netlist, SPEF, GDS and scan chain order;
  no spare cells (section Release 2.0 speed grade).
* Its RTL, model, unit benches and tests are release 1.2's with the ID
  changed, as ``eco/release-2.0.patch`` applied after release 1.1's and
  1.2's patches.

Release 1.2 changed the following from release 1.1:

* IRQ_ENABLE bit 4 (IDLE) is read-write and 0 after a core reset. ``irq``
  is also high while IDLE is set and BUSY was 0 before the edge, and ID
  reads 0x52574503 (*Ostrich-RWE interface*, sections Interrupt and Changes
  from release 1.1). At power-up ``rst_cfg_n`` must have been low, with
  ``clk_cfg`` running, for at least four ``clk_cfg`` cycles before
  ``rst_core_n`` is released (section Resets).
* The change is a metal-only ECO on release 1.1's layout
  (``make metal-final``, flow variant ``metal``): nine spares of groups
  10_08 and 12_08, wired by the change table ``eco/release-1.2/change.tsv``
  on M1 to M7. No cell was added, removed, moved or resized, fill included.
* The new flop is on ``clk_core``'s ungated leaf of ``irq`` and the other
  enable bits, and is stitched into scan chain 4 (section Scan chains).
* The changes of the RTL, model, unit benches and testbench are one patch,
  ``eco/release-1.2.patch``, applied after release 1.1's to a copy of the
  sources (``make metal-sources``).
* 405 spares and 92 tie cells are left (section Spare cells and metal-only
  fixes). The views of release 1.2 come from its layout and add the chain
  order.
* Its configuration, ``signoff/ostrich_rwe_metal.toml``, freezes
  ``base_layers``, pins, pin order, outline and clock tree against release
  1.1's final DEF, and V7 to M9, and holds every cell count at 0.

Release 1.1 changed the following from release 1.0:

* ``STATUS[4]`` reads BUSY. It is 1 from the first landmark beat that the
  engine takes until the ``quad_last`` of that ROI is taken, and over beats
  thrown away after a framing error up to their ``landmark_last``, and 0 when
  idle. It is read-only, not sticky and raises no interrupt
  (*Ostrich-RWE interface*, section Busy).
* ``ID`` reads 0x52574502. Its low byte is the layout revision.
* BUSY is the OR of nine state registers that release 1.0 already had, built
  from gates only, so no register, clock tree branch or scan chain changed.
* The changes of the RTL, model, unit benches and testbench are one patch,
  ``eco/release-1.1.patch``, which make applies to a copy of the sources
  (``make eco-sources``). The main tree keeps release 1.0's sources.
* The layout change is a scripted ECO on release 1.0's routed database
  (``make eco-final``, flow variant ``eco``): 12 cells and 3 pin moves from
  the change table ``eco/change.tsv``, placed in the free space beside the
  logic they join, with no start cell moved.
* 46 spare groups (414 spares of nine types and 92 tie cells) stand on a
  27.864 um grid and at the control units, with every logic cell within
  31.2 um of a spare of each type (section Spare cells and metal-only
  fixes).
* The LEF abstract opens M9 around every supply strap and gives the signal
  pins their partial metal areas (section LEF abstract). The views of
  release 1.1 come from the ECO'd layout.
* The ECO has its own sign-off configuration,
  ``signoff/ostrich_rwe_eco.toml``, with release 1.0's placement, pins, pin
  order, outline and clock tree frozen, and goals that bound the cells
  added, removed, resized and moved and the nets rerouted.

Commits between e3a309a and b8f1cae add release 1.2 (its patch, change
table, ECO script, configuration and scripts, and the chain order view),
change records, documents, CI and test scripts, and add one own check of
release 1.1, the ECO's fill check (``scripts/eco_fill.py``, first in commit
92d4282 and in its own script since 8d06c9a). The RTL, release 1.1's patch
and ECO scripts, the constraints, the flow (with
``scripts/spare_field.py``, which writes release 1.1's spare list) and the
sign-off configurations of releases 1.0 and 1.1 are those of e3a309a: ``git
diff --stat e3a309a b8f1cae -- rtl eco constraints flow
scripts/spare_field.py signoff design.json`` lists only release 1.2's
files, and the equivalence script in ``tools/`` gained the register name
that release 1.2's check needs. Commits after b8f1cae change records and
documents only.

From commit 53edd6b the pending list held a row of the project's own for the
displaced fill. With it, ``signoff run signoff/ostrich_rwe_eco.toml
--release -j 4`` on run release-1.1's ECO'd layout gave SIGNOFF PASS with 31
checks (run release-pending, from a clone of commit dece4aa with the row
added). Release 1.0's configuration was not run with the row. The row was
removed again, because it described no fault of the sign-off command
(section Sign-off state). Run release-1.2 ran with the list empty. After it,
the list took the two misses of the project's own checks on release 1.2,
the reset X check and the IDLE mutant that the bench misses (section Known
weaknesses), as rows with project keys, which sign-off does not judge.

Release 1.0 stays buildable. Its RTL, constraints, flow scripts, testbench,
model and sign-off configuration are the same at every later commit: ``git
diff 18f26f3 HEAD -- rtl constraints flow tb model models design.json
signoff/ostrich_rwe.toml signoff/ostrich_rwe.limits.toml`` changes only the
notes of *Layout flow*. ``make final NUM_CORES=8`` therefore rebuilds its
layout at any commit, and ``make signoff-layout VARIANT=base NUM_CORES=8``
signs it off with its views and own checks. Runs release-1.1 and release-1.2
did so and read release-1.0's figures again. Release 1.0 as released, with its own view
recipe, is ``git checkout 18f26f3`` followed by ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release``.

Sign-off state
--------------

Run release-2.0 (commit 541bf49) gave SIGNOFF PASS with ``--release`` on
the release 2.0 grade's layout with ``signoff/ostrich_rwe_grade.toml`` (at
666 ps, with its frozen footprint against release 1.2's final DEF and its
goals met), and again on the layouts of releases 1.0, 1.1 and 1.2, which it
rebuilt to the same final DEFs as run release-1.2 (run record "Release
2.0"). The paragraph below, from run release-1.2, holds for those three.
On the grade every own check passed but the reset X check, with the same
figures as on release 1.2 (section Known weaknesses).

Run release-1.2 (commit b8f1cae) gave SIGNOFF PASS with ``--release`` on
all three layouts: release 1.0's with its own configuration (29 checks),
release 1.1's with ``signoff/ostrich_rwe_eco.toml`` (31 checks) and
release 1.2's with ``signoff/ostrich_rwe_metal.toml`` (31 checks, among
them the frozen table with ``base_layers`` and equivalence with the copy
patched for 1.2 and with its RTL). Every view of the three layouts read back
with 0 failures, and every fault run passed. Every own check passed on
releases 1.0 and 1.1. On release 1.2 every own check passed but the reset
X check, which fails in its register-port scenario (section Known
weaknesses), so ``make signoff`` exited 2. Each layout met every target of
the specification (run record "Release 1.2") but the fit of an ROI on an
idle engine, which that run did not measure (section Sign-off state, last
paragraph). The figures below come from run release-1.2 unless another run
or commit is named.

* Release 1.2's goals were met: no cell added, removed, resized or moved,
  fill included, and 25 nets rerouted against a bound of 30 written as
  a stated sum.
* Release 1.2's free spares are listed (``eco/release-1.2/ostrich_rwe_spares.tsv``,
  equal to the list that the run rebuilt), and every logic cell is within
  31.2 um of a free spare of each type.
* The IDLE checks were each seen to fail on release 1.1's RTL on their own
  and pass on release 1.2's (``make idle-checks``, run record "Release
  1.2", and in CI). The twelve IDLE mutants are caught by the unit benches,
  and eleven by the bench (``make idle-mutants`` in CI).
* ``make metal-equivalence`` proves release 1.2's routed netlist equivalent
  to the resynthesized copy patched for 1.2, in CI. Before commit afefd13
  it gave no answer (section Known weaknesses).
* Release 1.1's goals were met: no start cell moved, none removed or resized,
  518 cells added and 179 nets rerouted, within bounds written as stated
  sums.
* Release 1.1's spare field is placed, measured (every logic cell within
  31.2 um of a spare of each type) and listed (``eco/ostrich_rwe_spares.tsv``,
  equal to the list that the run rebuilt).
* The BUSY and ID checks were each seen to fail on release 1.0's RTL on
  their own (run record "BUSY and ID checks on release 1.0", and ``make
  busy-checks`` in CI), and pass on release 1.1's in sign-off's bench and
  gate-level runs.
* ``make busy-mutants`` drops each of BUSY's seven registers in turn from a
  copy of the patched RTL, and holds BUSY at 1, and every one of these
  mutants was caught in the CI run of e3a309a. The bench's register reads
  catch six of them. The drops of ``fit_valid`` and ``next_valid``, which
  hold an ROI alone for at most two and three cycles, are caught only by the
  unit bench ``busy_tb``, which compares BUSY with the ports in every cycle.
  The same is done at two lanes since commit 8a08f6b (run record "BUSY and
  ID checks on release 1.0", section Each BUSY term alone).
* The LEF abstract's M9 is open 1 um around every supply strap, and the
  read-back checks it.
* The displaced fill needs no entry in the ECO's frozen table. Sign-off's
  ``placement`` keep judges that no start cell was moved or removed and
  leaves fill out by its definition, and the keep that counts fill is
  ``base_layers``, which a functional ECO cannot hold. The 564 fill cells
  that the ECO's cells and the spares displaced therefore lie outside
  release 1.1's placement freeze, and an ``except`` entry that names fill
  there matches nothing, as it should. The ECO lists them in its report
  (``6_eco_displaced.txt``), and the own check ``scripts/eco_fill.py``
  compares the layout with that list (in ``make checks VARIANT=eco`` since
  commit 92d4282, in this form since 8d06c9a, with a fault run in ``make
  check-faults VARIANT=eco``). On run release-1.1's ECO'd layout the 96,038
  fill cells that the ECO kept stand where they stood, no start cell has a
  new master, the 564 taken out are those that the ECO lists, each of these
  lies under one of the 518 added cells, and the 510 new fill cells stand
  only in the space that they left. Start cells other than fill are
  sign-off's frozen placement check. In release 1.2, a metal-only ECO,
  ``base_layers`` judges the fill.
* Sign-off's size check holds the synthesized cell count to at most 1.5
  times the limits' ``cells`` figure of 170,000, which is set at twice the
  specification's estimate because synthesis settings alone move the count
  by about half. The specification's planned size, about 85,000 placed
  cells, compares with 92,823 placed cells on release 1.0's layout and
  100,389 routed cells on release 1.1's.

Sign-off has no open item. ``signoff/pending`` holds one miss of a target
of the specification, on every release: an ROI that reaches an idle engine
is solved 114 to 123 ``clk_core`` edges after its last beat, against about
60 cycles (``project:fit-latency:isolated_roi``, run record "Fit of an ROI
on an idle engine"). It also holds the grade's DRC coverage
(``project:drc-coverage:grade``, 41 windows with logic never drawn) and the
two misses of the project's own checks on release 1.2 and the grade,
``project:checks:reset_xcheck`` and
``project:idle-mutants:term_registered_enable``, each with its figure. None
of the open items under Caveats below is a miss of a target.

Caveats
-------

* The SRAMs have only a typical timing view. Every path through them is
  timed with a 10% derate and is an estimate, in sign-off and in the timing
  models. Their power is the Liberty's plus 2.5 mW each, also an estimate.
* DRC was sampled. Sign-off runs the deck on 69 of the die's 345 windows,
  drawn by seed. The grade's layout had the draws listed in run record
  "DRC coverage of release 2.0", which names every window that no draw
  reached and whether it holds logic. On the ECO'd layout 43 draws reached 342 windows, all clean
  (run record "DRC coverage of release 1.1"). Release 1.2's layout had only
  the draw of its release run, clean, and its wires differ from release
  1.1's on 25 nets around the register unit. The three never drawn, at the
  east end of the south edge and in the north-east corner, hold only fill,
  decap and tap cells and have had no DRC. On release 1.0's layout 32 draws
  checked 309 distinct windows, all clean (release-1.0-repeat). Sign-off
  does not judge the markers in rules that stock blocks also break (124,217
  in 15 rules in release-1.1, seed 0). A run of the flow's deck over the
  whole die did not finish, because its latch-up rule alone ran for over 45
  minutes and grew to 30 GB (run record "Release 1.0 repeated on a replaced
  machine").
* The kit's register file has no layout, so each SRAM is an empty cell named
  ``fakeregfile_128x64`` in the GDS. DRC and LVS saw no SRAM geometry, and
  the SoC must place the real macro's layout there.
* The kit has no device-level LVS. Sign-off traced the GDS's metal and vias to
  the cells' pins and extracted no device. The SRAMs were taken as black boxes
  with their LEF pins.
* The two IR-drop readings above differ by a factor of about 2.5. Which one
  applies depends on how the SoC feeds the M9 straps.
* Sign-off's comparison of the routed netlist with the RTL leaves 187 of
  47,509 compare points of release 1.2's netlist (188 of 47,506 of release
  1.1's, 187 of release 1.0's) to 20,000 random cycles. ``make
  metal-equivalence``, ``make eco-equivalence`` and ``make equivalence``
  prove each routed netlist equal to its synthesis.
* The clock skew is 50.5 ps of the 60 ps limit at SS. It is set by the
  lanes' gated groups (*Ostrich-RWE specification*, section Timing budget).

Known weaknesses
----------------

These weaknesses of the project's own checks and proofs were found while
running and testing them, and are not fixed:

* On the grade, the own timer with the flow's extraction reads -0.4 ps of
  hold at FF in ``func`` on one solver path (``part_u_square_low[1]`` to
  ``term_q[1]``, through a full adder's SN arc), where sign-off reads
  +7.4 ps at its worst and the ECO's hold repair read +7.1 ps; the same
  path read -0.8 ps on release 1.2. No own check judges hold on the own
  timer's reading, so nothing fails on it.
* The grade's equivalence with its RTL (``make equivalence VARIANT=grade``)
  rests on ``scripts/gate_copies.py``, which shows from the netlist's
  structure alone that each of the 32 gate copies takes the gate's clock,
  enable and test enable through buffers and inverters. It judges function
  only: a copy's enable arriving later than another's is a timing question,
  which sign-off's slack covers.
* Run release-2.0's ``make grade-idle-mutants`` failed on its start, since
  the copy's design.json gives no ``+id``; ``scripts/idle_mutants.py`` was
  mended in commit dd049ea, after the run's commit, and the
  target was run on the run's build, with the results of the pending list.
* The grade's global route leaves 45 tracks of overflow on 45 gcell edges,
  none short of tracks (release 1.0: 35 tracks), and its detailed route three
  markers that the ECO routes again.

* ``scripts/check_floorplan.py`` reads the kit's LEF files from its own list
  rather than the flow's settings, and takes the core as the bounding box of
  the rows. An error that it does not name is reported as a bad input with
  the exception's text, so a fault of the script itself would read as one.
* ``scripts/reset_xcheck.py`` applies each reset alone and both together,
  with idle traffic only and a read of ID as its only register access. In
  its register-port scenario the core leaves reset while the port is still
  unknown, which the interface's power-up rule now excludes. On release
  1.2 that scenario fails: an unknown access of the unreset port can write
  IDLE, and ``irq`` stays unknown (444 of 504 samples in the RTL, its
  synthesis and the routed netlist). The check is kept as it is, as a listed
  miss, and ``make checks VARIANT=metal`` and so ``make signoff`` fail on it.
  No scenario of the check resets the port alone after both sides have been
  reset once.
* The IDLE checks of the bench judge ``irq`` only where the case is settled,
  from eight ``clk_core`` cycles after a write of IRQ_ENABLE or STATUS, and
  the sticky check samples ``irq`` rather than watching every cycle. A
  change that makes ``irq`` take a write of bit 4 one edge late passes every
  bench run (``make idle-mutants``, ``term_registered_enable``), and only the
  unit benches ``irq_tb`` and ``config_tb`` catch it. ``irq_tb`` builds its
  reference from the register unit's internal signals (the write strobe,
  address, write data and events), so a fault in those signals that keeps
  them consistent with ``irq`` would pass it. It needs the register port
  reset first at power-up.
* The change table of release 1.2 was written by hand from the patched RTL,
  as release 1.1's was. Its correctness rests on ``make metal-equivalence``,
  which pairs the spare flop with the RTL's register by a name given in the
  Makefile, on sign-off's ``equiv`` and ``rtl``, and on the gate-level runs
  of sign-off's bench. Without that name, as before commit afefd13, the
  equivalence check gave no answer (exit 2) after 657 s.
* ``make metal-figures`` names the rerouted leaf (``clknet_leaf_78_clk_core``)
  in the Makefile, and ``eco/release-1.2/paths.txt`` names the new paths'
  pins. ``scripts/path_slack.tcl`` reports the worst path of each group in
  the project's own timer, whose crossing paths differ from sign-off's (read
  data bit 4 from the address flops: +10.3 ps against sign-off's +33.4 ps).
  A group with no path prints ``none`` and does not fail.
* ``scripts/check_floorplan.py`` reads release 1.0's chain order and placed
  DEF on every layout, so on release 1.2 it counts 14,967 stitched flops and
  chain lengths of 1,856 to 1,857 from release 1.0. The scan shift, scan
  timing and scan enable checks read release 1.2's order and netlist.
* ``scripts/scan_shift.py`` traces chains through buffers and inverters
  only, and its structure trace follows the scan input alone. Its testbench
  drives ``clk_cfg`` from the ``clk_core`` clock, and the nine-chain shape
  is written into it. A spare list only takes the listed scan flops out of
  the count of flops that must be on a chain, so a listed flop that is
  stitched is still traced and shifted, and nothing reports it.
* ``scripts/scan_enable.tcl`` takes ``scan_en`` as launched within the
  2.5 ns test budget of each clock, with the crossed clock pairs false, and
  times it at the shift clocks only. Only its unconnected-pin fault is
  planted by ``make check-faults``. Its slew, inversion, parasitics and
  slack failures were seen on hand-made inputs.
* ``scripts/clock_tree.tcl`` takes a missing SRAM arrival as zero (the SRAM
  pin count then fails the check). ``scripts/check_route.py`` reads supply
  connections from the DEF's records, not from geometry.
* The timing checks and ``scripts/scan_shift.py`` hold a listed spare
  instance to its name and master only. Its type, place and orientation are
  read for their form and not compared with the layout. Their tests time a
  small netlist with parasitics written by the test. On a whole layout with
  spares the list has been read only on the ECO'd layout (run release-1.1,
  where each check found all 506 listed instances).
  ``scripts/check_floorplan.py`` takes no spare list, and its scan
  membership counts the flops of the placed DEF, which precedes the ECO.
* ``scripts/abstract_lef.py`` and ``scripts/check_abstract.py`` share one
  reader of the technology LEF and one lookup of the M9 spacing, so a fault
  there would pass the check. The route reader of
  ``scripts/abstract_lef.py`` stops on any DEF statement that it does not
  know, which a changed router could bring.
* ``scripts/check_floorplan.py``, ``scripts/check_route.py`` and
  ``scripts/abstract_lef.py`` each read DEF with a parser of their own, and
  the spare list is read by ``scripts/spare_list.py`` and again by
  ``scripts/corner_session.tcl``, so a fix to one reader does not reach the
  others. The three mutant scripts share one copier of the sources,
  ``scripts/source_copy.py``.
* The proofs of survivors 23 (24 in release 1.1's draw) and 108 check a
  property of the original, and the step from it to an unchanged output was
  reasoned from the RTL. The lemmas of survivor 3 are written twice, in the
  harness and in the arithmetic query, and nothing checks that the two
  agree.
* BUSY's end at the last quad's transfer rests on the argument of
  *Ostrich-RWE units* (section Activity), on the bench and on the unit bench
  ``busy_tb``, not on a proof. At two lanes, where ``u_output.issued[8]``
  joins BUSY, it rests on ``make busy-mutants``, which runs a copy of the
  patched RTL with ``LANES`` set to 2 through the twelve bench runs and
  ``busy_tb``. No layout or sign-off run was made at two lanes.
* The bench reads BUSY through the register port. A read's window spans
  about 34 ``clk_core`` edges, so a BUSY that is wrong for a few cycles at a
  first beat or a ``quad_last`` is seen only when a window edge falls there,
  and the drops of ``fit_valid`` and ``next_valid`` from BUSY pass all
  twelve runs. Only the unit bench ``busy_tb``, which reads BUSY inside the
  design, checks every cycle, and sign-off's mutant check does not run it.
  The bench's three checks of one unit's work alone (tile_wait, last_quads,
  first_tile) rest on two or three exact reads each. The reference model
  gives BUSY between transactions and has no cycles.
* The own fill check (``scripts/eco_fill.py``) was added after run
  release-1.1 and was run on its layout (the same DEF, byte for byte, in a
  later checkout's build), not within that run.
* The ECO's change table was written by hand from the patched RTL. Its
  correctness rests on equivalence with the resynthesized patched copy
  (``make eco-equivalence`` and sign-off's ``equiv``) and on sign-off's
  ``rtl`` comparison, which leaves 188 of 47,506 points to random cycles.
* Synthesis warns that in a four-state simulation from power-up the clock
  gates of the pending register set see an unknown enable until the
  register port's first access. The four-state reset check and the
  gate-level runs of sign-off both pass.
