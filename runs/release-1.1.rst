Release 1.1
===========

Release 1.1 is a functional ECO on release 1.0's routed layout: STATUS bit 4
reads BUSY, ID reads 0x52574502, and 46 groups of spare cells stand in the
free space for later fixes in metal only (specification, sections Release
1.1 and ECO readiness). This record gives run release-1.1, the clean-checkout
sign-off of both releases' layouts, and the ECO's own figures.

Run release-1.1
---------------

Commit e3a309a was cloned into a new folder beside the locked limits, with
``build/`` an empty cache folder, and built and signed off with one call::

   make signoff NUM_CORES=8 SIGNOFF_FLAGS="--release -j 8"

This rebuilt release 1.0's layout from its unchanged scripts (synthesis and
the layout flow to GDS) and its views with their read-back, and ran the
whole ``signoff run signoff/ostrich_rwe.toml --release -j 8``, the own checks
and their fault runs on it. It then applied ``eco/release-1.1.patch`` to a
copy of the sources, resynthesized the copy, ran the ECO on release 1.0's
final database, wrote every view from the ECO'd layout and read it back, and
ran ``signoff run signoff/ostrich_rwe_eco.toml --release -j 8``, the own
checks and their fault runs on the ECO'd layout.

The call took 1 hour 22 minutes 40 seconds of wall time on 15 cores and
exited 0, with a peak of 12.5 GB in one process. The two sign-off runs took 1,995 s (release 1.0's
layout) and 1,911 s (the ECO'd layout); the ECO stage itself took under a
minute. The sign-off command was version 1.6d.

The ECO's figures in ``runs/signoff.csv`` were recorded before this run, by
``signoff run signoff/ostrich_rwe_eco.toml --record -j 8`` on the files of
commit 8d51513 (run eco-record, SIGNOFF PASS with 30 checks), and committed
as c0ca362. Release 1.0's rows are those of run release-1.0. No figure that
the record check compares depends on what changed after c0ca362.

A first run of the same call, release-1.1-rc1 from commit c0ca362, gave
SIGNOFF PASS on both layouts with every own check, fault run and view
read-back passing, and the same layout figures as below, in 1 hour 7 minutes
37 seconds. Two findings after it led to the commits between c0ca362 and
e3a309a. They change the testbench part of the patch, two scripts and the
Makefile, and no RTL, script of the layout or sign-off configuration:

* A probe that drops each register from BUSY in a copy of the patched RTL
  found that the bench's twelve runs passed with the walker's or the output
  head's ``quad_valid`` dropped, and with ``fit_valid`` or ``next_valid``
  dropped. The bench gained three checks that hold one unit's work alone
  (tile_wait, last_quads, first_tile), and the probe became ``make
  busy-mutants``, run in CI. The other two drops leave gaps of at most two
  and three cycles, which the unit bench ``busy_tb`` catches and no register
  read can (run record "BUSY and ID checks on release 1.0").
* CI on a clean clone of c0ca362 passed, but its ``make eco-equivalence`` run
  after the ECO passed the patched sources to release 1.0's synthesis, which
  then rebuilt release 1.0's layout from them (94,006 placed cells instead of
  92,823), so CI's ECO equivalence and ECO route check judged an ECO on that
  layout. The ECO targets' variables are now private. CI on a clean clone of
  the fixed commit 367125c passed in 2,275 s, and its ECO route check read
  release-1.1's +19.29 ps and +7.33 ps. ``make signoff`` never ran that target,
  so release-1.1-rc1 was not affected.

Verdict
-------

Release 1.0's layout, ``signoff/ostrich_rwe.toml``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 319 s
   PASS  drc          3 of 3 items passed, 1218 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
           note: 124107 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1457 s
   PASS  sdc          23 of 23 items passed, 1994 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ostrich_rwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: 0 failed
   check-faults: 0 failed

The ECO'd layout, ``signoff/ostrich_rwe_eco.toml``::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  frozen       6 of 6 items passed, 347 s
           note: clock_tree: frozen.except allows 46 changes
   PASS  rtl          7 of 7 items passed, 1132 s
           note: not a full proof: 188 of 47506 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1402 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
           note: 124217 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1624 s
   PASS  sdc          23 of 23 items passed, 1911 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ostrich_rwe_eco: 31 passed; not applicable: antenna, levels, faults
   views read-back: 0 failed
   checks: 0 failed
   check-faults: 0 failed

Every check not shown passed in both runs. The views of both layouts read
back with 0 failures. The call ran beside sign-off DRC draws on
release-1.1-rc1's layout (below), which is why its sign-off runs took longer
than release-1.1-rc1's 1,648 s and 1,549 s.

Sign-off figures
----------------

==================================== ============================= =============================
Figure                               Release 1.0's layout          ECO'd layout (release 1.1)
==================================== ============================= =============================
Setup, ``func``, SS / TT / FF        +24.1 / +106.2 / +150.8 ps    +24.1 / +106.3 / +151.3 ps
Hold, worst corner                   +7.2 ps (FF)                  +7.3 ps (FF)
Setup and hold, ``shift``            +102.5 ps (SS), +7.2 ps (FF)  +82.7 ps (SS), +7.3 ps (FF)
Synthesized cells                    81,921                        83,078 (the patched copy)
Placed and routed cells              99,871                        100,389
Wire length                          637,644 um                    638,525 um
Static IR drop, VDD / VSS            0.81% / 1.01%                 0.81% / 1.01%
Power, workload at TT                228.9 mW                      228.5 mW
Coverage, lines / branches           99.70% / 98.98%               99.70% / 99.19%
Mutants caught, all / control        90% (27 of 30) / 90% (18/20)  90% (27 of 30) / 90% (18/20)
Router violations                    0                             0
DRC (seed 0)                         0 judged; 124,107 stock       0 judged; 124,217 stock
==================================== ============================= =============================

Release 1.0's column equals run release-1.0 in every figure but the control
mutants, where the command's own checker again proved mutant 106 equivalent,
as in release-1.0-repeat. The synthesized cells of the ECO'd layout are
those of the patched copy's own synthesis, which sign-off compares the ECO'd
netlist with; the routed netlist holds release 1.0's cells plus the 518 that
the ECO added.

The ECO
-------

============================== ===========================================================
Figure                         Value
============================== ===========================================================
Change table                   12 cells and 12 nets added, 3 pins moved
Spare field                    46 groups, 414 spares and 92 tie cells
Fill cells displaced           564: 17 by the change's cells, 547 by the spare field
Start cells moved              0
Repair                         no setup or hold violation; 0 cells added or resized
Nets routed again              124 by the ECO; 179 changed in sign-off's count
Router's timer after the ECO   +19.29 ps setup, +7.33 ps hold (release 1.0: +19.34, +7.33)
Spare list                     ``eco/ostrich_rwe_spares.tsv`` equals the rebuilt list
============================== ===========================================================

Sign-off's goals, each a stated sum in ``signoff/ostrich_rwe_eco.toml``:

================ ======== ========= ===============================================================
Goal             Measured Bound     Sum
================ ======== ========= ===============================================================
cells_added      518      538       12 change + 414 spares + 92 ties + 20 repair
cells_removed    0        0         the change removes no cell
cells_resized    0        20        repair of new cells only
cells_moved      0        0         no start cell moves
nets_rerouted    179      244       12 new + 20 changed + 92 tie nets + 100 neighbours + 20 repair
================ ======== ========= ===============================================================

The 55 nets beyond the ECO's 124 are neighbours whose wires the detailed
router touched. The frozen check found no change to placement, pins, pin
order, outline or clock tree but the 46 spare flops, which its ``except``
list names. Fill lies outside that check by its definition: ``placement``
judges that no start cell was moved or removed and leaves fill out, and
``base_layers``, the keep that counts fill, is not held by a functional ECO.
The 564 displaced fill cells are listed in the ECO's report
(``6_eco_displaced.txt``) and compared with the layout by the own check
``scripts/eco_fill.py`` (below). In release 1.2, a metal-only ECO,
``base_layers`` judges the fill.

BUSY and the read data paths
----------------------------

The specification's timing budget gives the BUSY path the whole cycle and
puts the old read data logic of bit 4 about 60 ps before its register's
setup. Sign-off's timer at SS (``func``) reads:

=========================================================== ============ ============
Path to the read data register                              Release 1.0  Release 1.1
=========================================================== ============ ============
``u_solver.fit_valid`` to bit 4 (BUSY, worst BUSY source)   n/a          +295.8 ps
``xfer_addr`` to bit 4 (714 ps crossing bound)              +128.0 ps    +90.7 ps
``xfer_addr`` to bit 0 (ID decode)                          +113.3 ps    +82.7 ps
``xfer_addr`` to bit 1 (ID decode)                          +146.9 ps    +103.7 ps
``xfer_addr[6]`` to bit 17 (unchanged logic)                +102.5 ps    +89.7 ps
=========================================================== ============ ============

The router's timer after the ECO reads +287.6 ps on the BUSY path and
+69.1 ps on the address path to bit 4 (``6_eco_busy_path_after.rpt``). The
address decode of the change loads the ``xfer_addr`` flops' outputs, so
every path from them is slower, the unchanged bit 17 by 12.8 ps. These
paths cross from ``clk_cfg`` to ``clk_core`` under the 714 ps bound with
clock latency ignored, in both modes. In ``shift``, whose 10 ns clocks leave
every other path far from its limit, they are the worst setup paths, so the
worst ``shift`` setup fell from +102.5 ps to +82.7 ps.

Own checks on the ECO'd layout
------------------------------

* Clock tree: insertion 204.1 to 254.7 ps and skew 50.5 ps at SS (36.2 at TT,
  31.1 at FF), 14,856 flops and 32 SRAM clock pins; 46 listed spares left
  out, 506 of 506 listed instances found.
* Shift paths with ``scan_en`` free: 14,967 flops clocked, +201.2 ps setup
  and +8.2 ps hold; 46 spares left out.
* ``scan_en`` tree: +6,320.2 ps setup, +55.4 ps hold, worst slew 167.5 ps
  against 320 ps; 46 spares left out.
* Scan shift: 9 chains, 14,967 flops, every bit at ``scan_out`` after its
  chain's length; 46 spare scan flops left out.
* Reset X check: control outputs known after both resets and after each
  alone in the patched RTL, its synthesis and the ECO'd netlist, ID read as
  0x52574502.
* Vt share: SLVT 0.26% of 100,389 cells.
* Floorplan, routed design (router DRC 0, +19.29 ps, +7.33 ps) and spare
  field: every one of 98,556 logic cells has a spare of each type within
  29.7 to 31.2 um (limit 36 um); the mean distance is 12.6 to 12.9 um.
* Fault runs: the clock tree, shift timing and ``scan_en`` checks each
  failed on a layout with one real flop's pin taken off its net, and the
  scan shift check on a netlist with one flop taken off its chain, each
  naming that flop.

On release 1.0's layout every own check read release-1.0's figures again.

Mutants
-------

The draw on the patched copy has the same survivors as release 1.0's, but
that the walker's ``~next_used`` mutant is numbered 24 there (23 in release
1.0's draw), because the patch adds lines to the walker: survivors 3, 6 and
24 of all modules and 108 and 109 of the control logic. One mutant fell in
the new logic, number 10 (``u_output.quad_valid`` inverted in the OR of the
three ``holding`` outputs), and was caught. ``make eco-mutant-proofs`` proves
the survivors on the patched copy (run record "Mutant survivors"); it is not
part of ``make signoff`` and runs in CI.

DRC draws on the ECO'd layout
-----------------------------

Sign-off's ``drc`` check draws 69 of the die's 345 windows by seed. While
this record was written, it ran alone on the ECO'd layout of
release-1.1-rc1, which is the same layout (the same change table and
scripts on the same start), with seeds 1 to 18 (``signoff run
signoff/ostrich_rwe_eco.toml --only drc --seed N -j 3``, each with its own
output folder, two to four at a time). Every draw passed with no marker
judged. Each set aside between 120,220 and 127,973 markers in 13 to 16
rules that stock blocks break too, and took 844 to 1,035 s. Draws 19 to 31
were not made. The windows that these 19 draws reached were not counted on
this layout when this record was written; run record "DRC coverage of
release 1.1" counts them (297 windows) and the draws made after. On release 1.0's layout seeds 0 to 16 drew 292 of the 345
windows and seeds 0 to 21 drew 306 (run record "Release 1.0 repeated on a
replaced machine"); whether a seed draws the same windows on both layouts
was not checked.

CI
--

``.ci/run`` ran from a clean clone of e3a309a with an empty home folder at its
default of 8 threads. It passed every part in 2,018 s (33.6 minutes), alone on
the machine after this run, with ``busy-mutants: 0 failed``, 16 of 16 runs as
expected in ``make busy-checks``, the ECO'd netlist equivalent to the patched
copy's synthesis, and the ECO's route check at +19.29 ps setup and +7.33 ps
hold, as in this run. Its survivor proofs (``make mutant-proofs`` and ``make
eco-mutant-proofs``) passed.

CI later ran its layout parts and simulation parts in two lanes. From a
clean clone of commit 21af917 with an empty home folder, ``.ci/run`` passed
every part in 1,365 s (22.8 minutes) at its default of 8 threads on the
machine of run release-1.1, with a DRC window count of two processes beside
it for its first ten minutes. The layout lane took 859 s (the release 1.0
survivor proofs 432 s of it) and the simulation lane 1,364 s (the two partial
sign-off runs 305 s and 294 s, the release 1.1 survivor proofs 486 s, the
BUSY term mutants at both lane counts 228 s). Its routed designs read the
same router slack as run release-1.1 and CI of e3a309a (release 1.0's
+19.34 ps setup and +7.33 ps hold, the ECO's +19.29 ps and +7.33 ps).

Run release-pending: the pending row for the displaced fill
-----------------------------------------------------------

After run release-1.1 the displaced fill was taken for a fault of the
sign-off command, since its frozen check leaves fill out of the start's
cells and fails an ``except`` entry that names a fill cell as matching no
change. It was kept open as the project's own row
``project:eco:frozen-fill`` of ``signoff/pending`` (commit 53edd6b), with the
own check ``scripts/eco_fill.py`` (``make checks VARIANT=eco``, added after
run release-1.1) standing in.

The row was later removed, because it described no fault. By the command's
definition the ``placement`` keep judges that no start cell was moved or
removed and leaves fill out, and ``base_layers`` is the keep that counts
fill, so an ``except`` entry that names fill under ``placement`` matches
nothing, as it should. The displaced fill lies outside release 1.1's
placement freeze, is listed in the ECO's report and is compared by
``scripts/eco_fill.py``. The pending list is again empty, as at e3a309a.

To see that a release passes with that row, commit dece4aa was cloned beside
the locked limits, the row was added to its ``signoff/pending``, its
``build/`` was pointed at run release-1.1's build folder, and
``signoff run signoff/ostrich_rwe_eco.toml --release -j 4 --out FOLDER`` was
run on run release-1.1's ECO'd layout while other runs shared the machine. It
gave SIGNOFF PASS with 31 checks (not applicable: antenna, levels, faults) in
2,583 s, with the figures of run release-1.1 (setup +24.06 ps, hold +7.28 ps,
228.54 mW). Commit dece4aa has the sign-off configuration, RTL, patch,
constraints, flow and ECO scripts of e3a309a.

The fill check itself (``scripts/eco_fill.py`` as of commit 8d06c9a, which
leaves start cells other than fill to sign-off's frozen placement check; its
first version, a subcommand of ``spare_field.py`` in 92d4282, also compared
their places and passed with 200,557 start cells in place), run by ``make
checks VARIANT=eco`` in this checkout's build, whose ECO'd DEF is byte for
byte that of run release-1.1::

   PASS kept fill: 96038 of the 96038 start fill cells that the ECO kept stand where they stood
   PASS start masters: 0 start cells other than fill with a new master
   PASS fill taken out: 564 start fill cells taken out, 564 listed in .../6_eco_displaced.txt
   PASS fill under new cells: 564 of 564 taken fill cells lay under one of 518 added cells
   PASS fill put back: 510 of 510 new fill cells stand in space that taken fill left and no added cell covers

In the same build ``make check-faults VARIANT=eco`` took the start fill cell
``FILLER_0_1095``, which the ECO kept, out of a copy of the DEF, and the
check failed naming it ("not listed" and "under none"). Every other own check
and fault run passed there again with run release-1.1's figures.

Not checked
-----------

* DRC on the windows that none of the 19 draws on the ECO'd layout reached.
  Later draws reached all but three of the 345 windows (run record "DRC
  coverage of release 1.1").
* Device-level LVS: the kit has no LVS deck.
* The SRAM cells of the GDS are empty, so DRC and LVS saw none of their
  shapes.
* Sign-off's comparison of the ECO'd netlist with the patched RTL left 188 of
  47,506 compare points to random cycles. ``make eco-equivalence`` proves
  the ECO'd netlist equal to the patched copy's synthesis; it is not part of
  ``make signoff`` and runs in CI.
