Ostrich-RWE integration notes
=============================

Ostrich-RWE is delivered to chip integration as one hard macro,
``ostrich_rwe``, in ASAP7 at 1.40 GHz (SS, 0.63 V, 100 C). It has its own
clock tree, power mesh and scan chains. Its ports, registers and the outcome
of every collision are specified in *Ostrich-RWE interface*. These notes add
what the SoC must provide around the block and what the hand-off views hold.

These notes describe release 1.1, a functional ECO on release 1.0's layout
that adds STATUS.BUSY, raises ID to 0x52574502 and places a field of spare
cells. Its ports, pins, outline, supplies, clock tree and scan chains are
release 1.0's, unchanged. Figures measured on a layout come from one run,
named in the heading of the table or column that holds them. That run is
release-1.1, the clean-checkout sign-off of both releases' layouts (run
record "Release 1.1"), and its figures are those of the ECO'd layout, from
which every hand-off view is built. Where release 1.0's layout reads
otherwise, the text says so.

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

Pin positions are measured along the edge from the die's south-west corner.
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
rst_cfg_n   north, M5  clk_cfg    the register port's clk_cfg side             take an access in flight as done once
                                                                               or not at all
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
10 ns. The reset pins are
bounded inside the block by a 714 ps maximum delay to their first
synchronizer stage.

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

========= ==================================== ========= ================================
Chain     Ports                                Clock     Flops, release-1.1
========= ==================================== ========= ================================
0 to 7    ``scan_in[k]``, ``scan_out[k]``      clk_core  1,856 each, 1,857 in chains 3 and 7
8         ``scan_in[8]``, ``scan_out[8]``      clk_cfg   117
========= ==================================== ========= ================================

* In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. In
  operation ``scan_en`` must be held at 0.
* Every stage inverts, because the kit's scan flop has only QN. A chain of
  odd length (3, 7 and 8) therefore delivers the complement of
  each bit at its ``scan_out``.
* Synchronizer and reset synchronizer flops are on no chain.
* The layout flow writes the chain order to ``scan_chains.tsv`` in its results
  folder, one row per flop from ``scan_in`` on (*Layout flow*, section Scan).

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
Spare list       ``ostrich_rwe_spares.tsv``: each spare and tie cell with its master, type, place
                 and orientation (section Spare cells and metal-only fixes)
================ ==========================================================================

The SRAMs' single typical view serves every corner of the timing models.

The timing models are written from the flow's repair constraints, which are
the ``func`` constraints with ``scan_en`` free and its setup false, so they
carry the scan paths and give ``scan_en`` hold arcs only. They include the
block's 5% and the SRAMs' 10% derates, so a top level must not derate the
macro again. The model writer leaves out path exceptions with ``-through`` or
``-to``, which can only make a model tighter.

``make views`` reads every view back, as an integrator would, and writes a
summary (``readback.txt``) beside them. In release-1.1, for the views of the
ECO'd layout:

======================== ==================================================================
Read                     Result
======================== ==================================================================
Each mode's SDC          read with the routed netlist and its SPEF at SS, TT and FF in a
                         fresh OpenSTA session, with no warning; slacks equal the project's
                         constraints' (``func`` SS setup 19.4 ps, FF hold 7.3 ps), and the
                         timer writes the same file back
Netlist and SPEF         15,013 scan flops, the 14,967 on the chains and the 46 spares; 1,007
                         drivers have no parasitics, none with a load (414 more than on
                         release 1.0's layout, as many as the spares' open outputs); 46
                         register pins unclocked, as many as the spare flops
LEF with each Liberty    linked in a host netlist in OpenROAD at each corner: 1,361 pins
                         agree, 860 setup and hold checks, 436 clock-to-output arcs
Arcs missing             the 256 unread ``pixel_data`` bits and the 24 tied
                         ``fetch_data[63:40]`` bits have none, as designed
Neighbor hold, SS        launched at the clock pin's edge with no delay outside, an input
                         needs up to 169.7 ps of hold (``pixel_data[488]``), 128.5 ps at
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

Release 1.1 carries 46 groups of spare cells in the free space of release
1.0's layout (specification, section ECO readiness): 414 spares of nine
types and 92 tie cells. The hand-off folder holds their list,
``ostrich_rwe_spares.tsv``, with each instance, master, type and place
(lower left corner, um) and orientation. The same list is committed as
``eco/ostrich_rwe_spares.tsv``. Every spare input is tied low, every output
is open, and the spare flops are on no clock and no scan chain. The SoC sees
no port or timing arc of them.

A later fix in the metal layers alone goes as follows:

1. Write the RTL change as a patch in ``eco/`` on the sources of the newest
   release, and resynthesize the patched copy as the reference for
   equivalence.
2. Write the gate-level change as a change table that uses spares only:
   each row moves a spare's input pin from its tie net to a logic net, or a
   logic pin to a spare's output net. No cell is added, so the change table
   adds no row of kind ``cell``. Pick each spare from the list by type and
   by distance to the logic (every logic cell has a spare of each type
   within 36 um).
3. Start from the newest release's final database, take off the wires of
   only the nets whose pins change (the tie nets included), and route them
   again incrementally, with repair limited to resizing nothing and to no
   new cell. The fill and every cell stay where they are.
4. Sign off with a configuration whose ``[frozen]`` table keeps
   ``base_layers`` as well, which fails on any change below the metal, and
   raise the low byte of ID through a spare if the fix is a release.

A spare flop that a fix takes into use must get its clock from a leaf of
the tree next to it, and the clock tree check then counts it, so such a fix
must be timed for skew and hold. A used spare flop stays off the scan
chains.

Caveats
-------

* The SRAMs have only a typical timing view. Every path through them is
  timed with a 10% derate and is an estimate, in sign-off and in the timing
  models. Their power is the Liberty's plus 2.5 mW each, also an estimate.
* DRC was sampled. Sign-off runs the deck on 69 of the die's 345 windows,
  drawn by seed. On the ECO'd layout 43 draws reached 342 windows, all clean
  (run record "DRC coverage of release 1.1"). The three never drawn, at the
  east end of the south edge and in the north-east corner, hold only fill,
  decap and tap cells and have had no DRC. On release 1.0's layout 32 draws
  checked 309 distinct windows, all clean (release-1.0-repeat). Sign-off
  does not judge the markers in rules that stock blocks also break (124,217
  in 15 rules in release-1.1, seed 0).
* The kit's register file has no layout, so each SRAM is an empty cell named
  ``fakeregfile_128x64`` in the GDS. DRC and LVS saw no SRAM geometry, and
  the SoC must place the real macro's layout there.
* The kit has no device-level LVS. Sign-off traced the GDS's metal and vias to
  the cells' pins and extracted no device. The SRAMs were taken as black boxes
  with their LEF pins.
* The two IR-drop readings above differ by a factor of about 2.5. Which one
  applies depends on how the SoC feeds the M9 straps.
