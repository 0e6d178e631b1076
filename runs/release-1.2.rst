Release 1.2
===========

Release 1.2 is a metal-only ECO on release 1.1's layout. IRQ_ENABLE bit 4
(IDLE) raises ``irq`` while the engine is idle, and ID reads 0x52574503
(specification, section Release 1.2, and *Ostrich-RWE interface*, section
Interrupt). Every gate and the flop of the change are spares of release
1.1's field, wired in the metal layers. No cell was added, removed, moved or
resized, fill included. This record gives run release-1.2, the
clean-checkout sign-off of all three releases' layouts, and the figures of
the metal-only ECO.

Run release-1.2
---------------

Commit b8f1cae was cloned into a new folder beside the locked limits, with
``build/`` an empty cache folder, and built and signed off with one call::

   make signoff NUM_CORES=8 SIGNOFF_FLAGS="--release -j 8"

This rebuilt release 1.0's layout and release 1.1's ECO from their
unchanged scripts, applied ``eco/release-1.1.patch`` and then
``eco/release-1.2.patch`` to a copy of the sources, resynthesized the copy,
ran the metal-only ECO on release 1.1's final database, wrote the views of
each layout and read them back, and ran ``signoff run --release -j 8`` with
each layout's configuration, the own checks and their fault runs on each.
On release 1.2's layout it then wrote the figures below (``make
metal-figures``) and ran the IDLE checks and IDLE mutants.

The call took 1 hour 58 minutes 26 seconds of wall time on 15 cores, with
a peak of 14.2 GB in one process, beside the CI run below. It exited 2,
because ``make checks VARIANT=metal`` counted one failed check, the reset X
check, a listed miss (section Own checks). The three sign-off runs took
2,017 s, 1,773 s and 1,656 s. The sign-off command was version 1.6d.
The ECO stage itself took under a minute. Release 1.2's final DEF is byte
for byte that of release-1.2-rc1, of CI and of the working build in which
the figures were first read.

Release 1.2's rows of ``runs/signoff.csv`` were recorded before this run,
by ``signoff run signoff/ostrich_rwe_metal.toml --record --only
bench,placement,exceptions,slack,power,size,constrained,routing -j 8`` on
the build of commit 66dd38f (the same change table, scripts and patch),
committed as e4289cb, and by ``--record --only bench,frozen,goals`` for the
one figure that the first recording left out, committed as b8f1cae.

A first run of the same call, release-1.2-rc1 from commit e4289cb, signed
off release 1.0's and 1.1's layouts (SIGNOFF PASS, 29 and 31 checks) and
gave SIGNOFF FAIL on release 1.2's, where its record check found
``crop_overhead_cycles`` missing from ``runs/signoff.csv``. The first
recording had left out the ``goals`` group, which computes that figure.
Every other check on release 1.2's layout passed, with the figures of this
run, and its own checks gave the same results. It took 2 hours 2 minutes,
with a peak of 15.2 GB in one process. Commit b8f1cae adds the figure, the
equivalence fix of release 1.2 (``make metal-equivalence``, which ``make
signoff`` does not run), the path report of ``make metal-figures``, and the
IDLE checks and mutants in ``make signoff``. The layouts, patches, change
tables and configurations are those of e4289cb.

Verdict
-------

Release 1.2's layout, ``signoff/ostrich_rwe_metal.toml`` (checks not shown
passed)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 240 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 619 s
           note: compared only with scan_en = 0
   PASS  rtl          7 of 7 items passed, 1149 s
           note: not a full proof: 187 of 47509 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1183 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
           note: 124225 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1480 s
   PASS  sdc          23 of 23 items passed, 1656 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ostrich_rwe_metal: 31 passed; not applicable: antenna, levels, faults
   views read-back: 0 failed
   checks: 1 failed
   check-faults: 0 failed

The frozen check found no change to ``base_layers``, pins, pin order,
outline, clock tree or the layers V7, M8, V8 and M9, and the one ``except``
entry (the new clock sink) matched. The own check that failed is the reset
X check (section Own checks below).

Release 1.0's layout (``signoff/ostrich_rwe.toml``) and release 1.1's
(``signoff/ostrich_rwe_eco.toml``)::

   SIGNOFF PASS ostrich_rwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   views read-back: 0 failed
   checks: 0 failed
   check-faults: 0 failed
   SIGNOFF PASS ostrich_rwe_eco: 31 passed; not applicable: antenna, levels, faults
   views read-back: 0 failed
   checks: 0 failed
   check-faults: 0 failed

Both read the figures of runs release-1.0 and release-1.1 again (below).

Sign-off figures
----------------

==================================== ================= ================= =================
Figure                               Release 1.0       Release 1.1       Release 1.2
==================================== ================= ================= =================
Setup, ``func``, SS / TT / FF (ps)   +24.1 / +106.2 /  +24.1 / +106.3 /  +24.1 / +107.2 /
                                     +150.8            +151.3            +151.1
Hold, worst corner                   +7.2 ps (FF)      +7.3 ps (FF)      +7.3 ps (FF)
Setup and hold, ``shift``            +102.5, +7.2 ps   +82.7, +7.3 ps    +33.4, +7.3 ps
Synthesized cells                    81,921            83,078            82,326
Placed and routed cells              99,871            100,389           100,389
Wire length                          637,644 um        638,525 um        638,825 um
Static IR drop, VDD / VSS            0.81% / 1.01%     0.81% / 1.01%     0.81% / 1.01%
Power, workload at TT                228.9 mW          228.5 mW          228.5 mW
Coverage, lines / branches           99.70% / 98.98%   99.70% / 99.19%   99.70% / 99.19%
Mutants caught, all / control        27 of 30 / 18/20  27 of 30 / 18/20  27 of 30 / 18/20
RTL points left to random cycles     187               188 of 47,506     187 of 47,509
Router violations, DRC judged        0, 0              0, 0              0, 0
DRC markers in stock rules (seed 0)  124,107           124,217           124,225
==================================== ================= ================= =================

Releases 1.0's and 1.1's columns equal runs release-1.0 and release-1.1.
Release 1.2's worst ``shift`` setup path is the register port's address to
read data bit 4 (``xfer_addr[2]`` to ``xfer_rdata[4]``), which the XOR2
stage slowed from +82.7 ps. Its synthesized cells are those of the copy
patched for 1.2, which sign-off compares the routed netlist with; the
routed netlist holds release 1.1's cells, nine of its spares now wired in.

The change
----------

The change table ``eco/release-1.2/change.tsv`` was written from the
patched RTL. The ECO stage (``eco/release-1.2/release_1_2.tcl``) applies it
to release 1.1's final database, takes the wires off the nets whose pins
changed, routes them again incrementally and stops if any cell's master,
place or orientation differs from the start. It runs no repair. From its
log::

   ECO: before the change
   worst slack max 19.29
   worst slack min 7.33
   ECO: 9 spares used, 9 nets added, 4 pins moved, 1 cut, 1 nets removed (eco_read_0_net)
   ECO: 24 nets routed again
   ECO: 201585 cells, none added, removed, moved or resized
   ECO: after the change
   worst slack max 10.26
   worst slack min 7.33

============================== ===========================================================
Figure                         Value
============================== ===========================================================
Spares used                    9, in groups 10_08 (6) and 12_08 (3)
Nets added, pins moved, cut    9, 4, 1 (release 1.1's ID gate output, whose net went)
Nets routed again by the ECO   24
Cells added, removed, moved    0, 0, 0, none resized, fill included
Router DRC after the ECO       0
Free spare list                ``eco/release-1.2/ostrich_rwe_spares.tsv``, 497 spare and
                               tie cells, equal to the list that the run rebuilt
============================== ===========================================================

Sign-off's goals, each a stated sum in ``signoff/ostrich_rwe_metal.toml``:

================ ======== ========= ===============================================================
Goal             Measured Bound     Sum
================ ======== ========= ===============================================================
cells_added      0        0         no cell may be added
cells_removed    0        0
cells_resized    0        0
cells_moved      0        0
nets_rerouted    25       30        9 new + 12 changed + 3 tie nets + 1 removed + 5 neighbours
================ ======== ========= ===============================================================

Spares used
~~~~~~~~~~~

Each spare's reach is the longest distance from it to the nearest other pin
of one of its nets (``scripts/spare_use.py``):

===================== ===== ================== ======= ===================================================
Spare                 Group Place (um)         Reach   Role
===================== ===== ================== ======= ===================================================
spare_10_08_sdff      10_08 142.2, 112.7       7.8 um  IRQ_ENABLE bit 4 (its QN holds the complement)
spare_10_08_nand2     10_08 141.8, 113.5       44.9 um NAND of the write enable and write data bit 4
spare_12_08_nand2     12_08 169.3, 114.3       28.3 um NAND with ~reset: clears the bit or takes the data
spare_12_08_aoi21     12_08 170.3, 113.0       28.4 um the bit's next state, into its D
spare_10_08_inv       10_08 142.1, 113.8       12.2 um ~BUSY
spare_10_08_aoi21     10_08 142.0, 113.3       28.2 um IDLE term OR the old irq D, inverted
spare_12_08_inv       12_08 170.3, 113.3       73.5 um irq's new D
spare_10_08_nor2      10_08 141.6, 113.3       8.9 um  bit 4 selected for read
spare_10_08_xor2      10_08 142.6, 113.5       35.8 um read data bit 4 with the bit added
===================== ===== ================== ======= ===================================================

The groups at the control units' grid corners, 10_08 and 12_08, gave every
spare, so no group of the north row was used. The longest reach, 73.5 um
from the inverter at 12_08 to ``irq``'s D, is a wire that the router drew on
M2 to M7 and that the new paths' slack below includes.

Reach of the free spares
~~~~~~~~~~~~~~~~~~~~~~~~

The specification's reach rule (every logic cell within 36 um of a spare of
each type) was measured again on release 1.2's free list by ``make checks
VARIANT=metal`` (``scripts/spare_field.py distance``), over 98,565 logic
cells:

========== ===== ===================== ========================
Type       Free  Farthest logic cell   Mean
========== ===== ===================== ========================
AOI21      44    31.2 um               12.9 um
BUF        46    30.7 um               12.6 um
BUF_STRONG 46    31.1 um               12.7 um
INV        44    30.2 um               12.9 um
NAND2      44    30.5 um               12.9 um
NOR2       45    30.8 um               12.8 um
OAI21      46    31.2 um               12.7 um
SDFF       45    30.1 um               13.0 um
XOR2       45    29.7 um               12.9 um
========== ===== ===================== ========================

While the change was planned, a probe measured the same rule with group
09_09's NOR2 taken instead of 10_08's: a logic cell was then 38.5 um from
the nearest free NOR2, which breaks the rule. That probe is not a make
target and was not repeated in this run.

Layers touched
~~~~~~~~~~~~~~

``scripts/layers_touched.py`` compares the wires and vias of release 1.1's
and release 1.2's final DEF, supply nets included. The change touched M1 to
M7 and V1 to V6, whose masks must be made again. V7, M8, V8 and M9 are
unchanged, as the frozen table's ``layers`` entry also holds.

The rerouted clock leaf
~~~~~~~~~~~~~~~~~~~~~~~

The new flop's clock pin joined ``clknet_leaf_78_clk_core``, the ungated
leaf that clocks ``irq``, ``irq_enable[3:0]`` and their neighbours. Its
sinks at each corner, from ``scripts/clock_leaf.tcl`` on release 1.1's and
1.2's final layout and parasitics:

====== ====== ============================= ========== ================
Corner Sinks  Arrival, earliest to latest   Leaf skew  Worst pin slew
====== ====== ============================= ========== ================
SS     18, 19 222.8-224.4, 222.6-224.8 ps   1.7, 2.2   25.8, 27.0 ps
TT     18, 19 166.6-168.2, 166.2-168.4 ps   1.6, 2.1   20.0, 20.8 ps
FF     18, 19 135.0-136.5, 134.6-136.6 ps   1.5, 2.0   17.4, 18.0 ps
====== ====== ============================= ========== ================

Each cell gives the figure before the change and after it. The leaf's
latest arrival moved by 0.4 ps at SS and its earliest by 0.4 ps at FF.
The clock tree check over every flop and SRAM clock pin still reads 254.6
ps of insertion delay and 50.5 ps of skew at SS, and hold at FF did not
move (+7.3 ps).

The new paths
~~~~~~~~~~~~~

The ECO stage writes the worst path of each new endpoint, and from the new
flop, in the router's timer (``6_eco_path_*.rpt``, listed by ``make
metal-figures`` in ``new_paths.txt``). ``make metal-figures`` times the same
paths again, with every path to and from a cell of the rerouted leaf and the
paths from BUSY, using ``scripts/path_slack.tcl`` in the project's own
timer, one session per corner with the project's constraints,
on release 1.1's layout (before) and release 1.2's (after). The worst setup
at SS and hold at FF, in ps (``func``; ``shift`` reads the same but where
its 10 ns clocks leave a path in one domain far from its limit):

========================= =============== ============== ======================================
Path                      Setup SS        Hold FF        Worst after the change starts at
========================= =============== ============== ======================================
Into the new flop         none / +165.0   none / +55.3   ``xfer_addr[6]``; the flop itself
Into ``irq``              +159.8 / +58.3  +37.3 / +58.6  ``xfer_addr[6]``; ``event_degenerate``
BUSY to ``irq``           none / +206.0   none / +128.9  ``u_solver.fit_valid``
Into read data bit 4      +69.1 / +10.3   +82.6 / +42.8  ``xfer_addr[2]``; the new flop
BUSY to read data bit 4   +287.6 / +212.5 +96.6 / +122.6 ``u_solver.fit_valid``
Into read data bit 0 (ID) +69.2 / +85.5   +65.8 / +58.3  ``xfer_addr[2]``; ``irq_enable[0]``
From the new flop         none / +382.7   none / +31.7   to ``irq``; to ``irq_enable[0]``'s SI
To the leaf's cells       +261.5 / +165.0 +12.2 / +10.8  the new flop's D; a walker flop's SI
From the leaf's cells     +60.9 / +59.6   +10.8 / +11.7  ``fit_count[15]``; a pending mean's SI
========================= =============== ============== ======================================

Each cell gives the slack before and after; ``none`` is a path that did not
exist before, when the new flop was an unclocked spare. Every row is
positive in both modes at both corners. Read data bit 4 lost 58.8 ps to the
XOR2 stage and its wire, within the specification's 60 ps share, and
``irq``'s crossing paths lost 101.5 ps of their 110 ps share. Sign-off's
timer reads the same bit 4 path at +33.4 ps (its worst ``shift`` setup),
where the own timer reads +10.3 ps, because the two time the register
port's crossing bound differently. The leaf's worst hold at FF, +10.8 ps,
lies above the block's worst, +7.3 ps, which did not move.

Chain order
~~~~~~~~~~~

The new flop was stitched into chain 4 between ``irq_enable[1]``, which now
feeds its scan input, and ``irq_enable[0]``, whose scan input moved to its
QN. ``scripts/chain_order.py`` wrote release 1.2's chain order from the
change table::

   chain order: spare_10_08_sdff at position 1579 of chain 4, now 1857 flops
   chain order: build/flow/results/asap7/ostrich_rwe/metal/scan_chains.tsv holds 14968 flops on 9 chains

Chain 4 grew from 1,856 to 1,857 flops, so it now delivers the complement of
each bit at ``scan_out[4]``, as chains 3, 7 and 8 do. No spare inverter was
used to keep its polarity, because the pattern generator reads the handed-off
order and the polarity follows from the length. The views hand off this
order, and the scan shift check passed through it (below).

IDLE checks on release 1.1
--------------------------

``make idle-checks`` runs each bench run that holds IDLE checks on release
1.1's RTL, where each check must fail on its own, and on release 1.2's,
where each must pass. The ID check is kept apart: on release 1.1 each run
fails on the ID, and passes once the bench's expected ID is set to the
RTL's. ``make signoff`` runs it on release 1.2, and in this run it gave 31
of 31 runs as expected, as in CI (below), with these IDLE checks:

================================ ============================================= =====================
Run                              IDLE checks                                   On release 1.1
================================ ============================================= =====================
``registers``                    readback, at_once, cleared, first_beat        7, 4, 5 and 3 errors
``flagged``                      sticky                                        6 errors
``core_reset``                   core_reset                                    4 errors
``backpressure``, seeds 1 and 2  drain                                         5 errors each
================================ ============================================= =====================

On release 1.1 the first error of each is the missing bit, for example
``IDLE readback: register 32 IRQ_ENABLE read 0000000f, expected 0000001f``
and ``IDLE drain: IRQ_ENABLE read 00000000 after a write of 00000010``.
Every other run of the bench fails on release 1.1 on the ID alone.

CI
--

``.ci/run`` ran from a clean clone of commit b8f1cae with an empty home
folder, at ``NUM_CORES=4`` beside this run, and passed every part in 2,035 s
(33.9 minutes). A run of commit afefd13 (the same CI parts) had passed in
2,182 s beside run release-1.2-rc1. Among the parts of b8f1cae's run:

======================================================= ========== =========================================
Part                                                    Time       Result
======================================================= ========== =========================================
release 1.2's sign-off lock, design, bench, coverage,   569 s      PASS; lines 99.7%, branches 99.19%;
mutants                                                            mutants 27 of 30 and 18 of 20
release 1.0's and 1.1's sign-off lock, design, bench,   78, 98 s   PASS
coverage
``make idle-checks``                                    29 s       31 of 31 runs as expected
``make idle-mutants``                                   41 s       12 of 12 mutants as expected
``make metal-final``, ``metal-equivalence``,            52, 56,    DEF as in this run; equivalent (exit 0);
``route-check VARIANT=metal``                           7 s        +10.26 ps, +7.33 ps, DRC 0
``make busy-mutants``, survivor proofs of 1.0 and 1.1   266, 776,  passed
                                                        878 s
======================================================= ========== =========================================

Sign-off's mutant draw on release 1.2's copy has the survivors of release
1.1's draw (3, 6 and 24 of all modules, 108 and 109 of the control logic),
none in the register unit.

Mutants of the new logic
------------------------

Sign-off's mutant draw on the patched copy drew none in the new logic. ``make
idle-mutants`` (in this run and in CI) changes each line of the IDLE logic in turn, twelve
mutants, after a passing control. ``irq_tb`` and ``config_tb`` caught all
twelve. The bench's runs with IDLE checks caught eleven. It missed
``term_registered_enable``, where ``irq`` takes bit 4 as registered instead
of its next state and so follows a write of IRQ_ENABLE one ``clk_core`` edge
late, because the bench stops judging ``irq`` while it writes IRQ_ENABLE
and starts again eight cycles after the handshake ends.

Own checks on release 1.2's layout
----------------------------------

* Clock tree: insertion up to 254.6 ps and skew 50.5 ps at SS, 14,857
  flops and 32 SRAM clock pins, the new flop among them; 45 listed free
  spares left out.
* Shift paths with ``scan_en`` free: 14,968 flops clocked, +198.5 ps setup
  and +8.2 ps hold.
* ``scan_en`` tree: 14,968 flops and 94 clock gates on it, +6,317.5 ps setup,
  +55.4 ps hold, worst slew 167.5 ps against 320 ps.
* Scan shift on release 1.2's chain order: 9 chains, 14,968 flops, lengths
  117 to 1,857, every bit at ``scan_out`` after its chain's length.
* Reset X check: **failed**. In its register-port scenario the core is reset
  first and alone and leaves reset while the port is still unknown. An
  unknown access of the port can then write IDLE, and ``irq`` is unknown in
  444 of 504 samples, in the patched RTL, its synthesis and the routed
  netlist alike. Both resets together and the core reset alone pass, and ID
  reads 0x52574503. Release 1.1 passed the same scenario because its
  interrupt enables gate only sticky bits, which are 0 after the core's
  reset. The interface now requires the port's reset at power-up before the
  core's reset is released or with it. The check is kept unchanged as a
  listed miss, so ``make checks VARIANT=metal`` and ``make signoff`` fail.
* Vt share: SLVT 0.26% of 100,389 cells.
* Floorplan check (on release 1.0's placement and chain order), routed
  design (router DRC 0, +10.26 ps setup and +7.33 ps hold in the router's
  timer after the change) and spare reach on the free list (above).
* Fault runs: the clock tree, shift timing and ``scan_en`` checks each
  failed on a layout with one real flop's pin taken off its net, and the
  scan shift check on a netlist with one flop taken out of its chain of
  release 1.2's order, each naming that flop.

Not checked
-----------

* DRC beyond the 69 windows of this run's draw on release 1.2's layout. The
  change's wires lie around the register unit, and whether the draw reached
  them was not checked. The router reported no violation after the change.
* Device-level LVS: the kit has no LVS deck.
* The SRAM cells of the GDS are empty, so DRC and LVS saw none of their
  layout.
* The reset X check's register-port scenario, which fails (above).
* No run was made with a spare inverter on the new chain link to keep chain
  4's polarity; the complement is documented instead.
* The north row's spares were not tried in a make target; the one probe is
  described above.
