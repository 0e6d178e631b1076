Release 1.0 repeated on a replaced machine
==========================================

The build machine of release-1.0 was replaced, and its build cache went with
it. The release sign-off was repeated on the new machine from a clean
checkout, to show that the committed files rebuild the released layout and
that it still signs off.

Commit 4fe9bb1 was cloned into a new folder beside the locked limits, with
``build/`` an empty cache folder, and built and signed off with one call::

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

Commit 4fe9bb1 holds the same RTL, constraints, flow, view recipe and
sign-off configuration as the release commit 18f26f3 (``git diff`` of
``rtl``, ``constraints``, ``flow``, ``signoff`` and ``design.json`` between
them is empty). Its later commits add the mutant proofs, mend the abstract
check's imports and change records and documents.

The call took 30 minutes 49 seconds of wall time on this machine (77 minutes
23 seconds for release-1.0 on the old one), with a peak of 12.8 GB, and
exited 0. The sign-off run itself took 1,446 s, of which the timing audits
of the ``sdc`` group were the longest part. The sign-off command was version
1.6d, as for release-1.0.

Verdict
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 194 s
   PASS  drc          3 of 3 items passed, 579 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
           note: 124107 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 678 s
   PASS  sdc          23 of 23 items passed, 1446 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_crop_cycles=3136 bench_lanes=4 synth_cells=81921 die_area_um2=32640
     core_area_um2=31056 cell_area_um2=15345 wire_length_um=6.3764e+05 power_mw=228.91
     period_ns=0.714 setup_slack_ns=0.024071 hold_slack_ns=0.00719 ...
   SIGNOFF PASS ostrich_rwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   views read-back: 0 failed
   checks: 0 failed
   check-faults: 0 failed

Same as release-1.0
-------------------

The layout repeated release-1.0: synthesis gave the same 81,921 cells, the
routed ECO read the same +19.34 ps setup and +7.33 ps hold in the router's
timer, and the design has the same 99,871 placed and routed cells with
637,644 um of wire. Every sign-off figure that release-1.0 gives was read
again unchanged:

=============================== ==================================================================
Figure                          release-1.0 and this run
=============================== ==================================================================
Setup, ``func``                 +24.1 ps (SS), +106.2 ps (TT), +150.8 ps (FF)
Hold, worst of all corners      +7.2 ps at FF
Setup and hold, ``shift``       +102.5 ps (SS) and +7.2 ps (FF)
Static IR drop                  0.81% (VDD) and 1.01% (VSS, 7.09 mV)
Power, workload at TT           228.9 mW, of which the SRAMs 163.1 mW and leakage 2.2 mW
Coverage                        99.70% of lines, 98.98% of branches
DRC (seed 0)                    0 markers judged on 69 of 345 windows; 124,107 markers in 15
                                rules that stock blocks break, as in release-1.0
=============================== ==================================================================

The own checks read the same figures as release-1.0: clock tree insertion
204.1 to 254.6 ps and skew 50.5 ps at SS (36.2 ps at TT, 31.1 ps at FF); shift
paths +199.8 ps and +8.2 ps with 14,967 flops clocked; the ``scan_en`` tree
+6,318.8 ps and +55.4 ps with a worst slew of 167.5 ps against 320 ps; SLVT
0.26% (256 cells); scan shift, reset X, floorplan and routed-design checks
passed. The views read back with the same slacks as the project's
constraints, and ``make check-faults`` saw each timing check fail on its
planted pin.

Different from release-1.0
--------------------------

The mutant check drew the same survivors in all modules (3, 6 and 23). In
the control logic it caught 18 of 20, with two others proved equivalent by
the command (96 and 106), where release-1.0 caught 17 of 20 with one proved
equivalent: this time the command's own checker proved mutant 106 (a
constant inverted in lane 0's reset of ``valid_a``) equivalent, where in
release-1.0 it survived. The survivors in the control logic were 108 and
109. All six survivors of release-1.0 stay proved by ``make mutant-proofs``
(run record "Mutant survivors").

DRC sampling
------------

The ``drc`` check samples 69 of the die's 345 windows, and ``--seed``
draws others; the sampling is the command's own. After the sign-off run
(seed 0), the check ran alone on the same layout with seeds 1 to 31, each
with its own output folder (``signoff run signoff/ostrich_rwe.toml --only
drc --seed N -j 3``, four at a time; seeds 1 to 3 at ``-j 4``, three at a
time). Every one of the 32 draws passed with no marker judged. Each drew 69
windows and set aside between 120,090 and 127,861 markers in 13 to 16 rules
that stock blocks break too. Each took 578 to 780 s.

Windows were told apart by the bounding box of each layer of the window's
clipped GDS: a window drawn twice gives the same boxes. The centre of each
window, by which release-1.0 counted, gives the same counts. Both counts were
made by a short KLayout script outside the project, which is not committed,
so these counts cannot be rebuilt from the repository. Seeds 0 to 6 drew
the same 239 distinct windows as in release-1.0, and seeds 1 to 6 set aside
the same marker counts there, so the draws repeat by seed on the rebuilt
layout.

=================== ======================
Draws               Distinct windows drawn
=================== ======================
Seeds 0 to 6        239 of 345
Seeds 0 to 11       276
Seeds 0 to 16       292
Seeds 0 to 21       306
Seeds 0 to 26       307
Seeds 0 to 31       309
=================== ======================

The last ten draws added three windows, so further seeds were stopped. 36
windows were never drawn and have had no DRC. Every window that was drawn
held standard cells; where the 36 lie was not worked out.

CI on the same machine
----------------------

``.ci/run`` ran from a clean clone of commit 150317e (whose files equal those
of 4fe9bb1) with an empty home folder at its default of 8 threads. It passed
every part in 14 minutes 43 seconds, and its routed design read the same ECO
slack (+19.34 ps setup, +7.33 ps hold).

A whole-die run tried and stopped
---------------------------------

The flow's KLayout deck was also run once over the whole final GDS, outside
sign-off, to check the windows that no draw reaches. It spent 16 minutes on
the first 43 of its 258 rules and then over 45 minutes on its latch-up rule
(ACTIVE.LUP.1, which sizes every device by 30 um in the deck's hierarchical
mode), growing to 30 GB, and was stopped unfinished. A flat run in 50 um
tiles was no faster over its first rules and was stopped too. The own check
that ran it was taken out of the project again, and no figure of it stands.

Not checked
-----------

* DRC on the 36 windows that none of the 32 draws reached.
* LVS at device level: the kit has no LVS deck, so sign-off traced the GDS's
  metal and vias to the cells' pins only.
* The SRAM cells of the GDS are empty, since the kit gives no layout for
  them, so DRC and LVS saw none of their shapes.
* Sign-off's comparison of the routed netlist with the RTL left 187 of
  47,506 compare points to random cycles; ``make equivalence`` was not part
  of this run (CI runs it on the routed design).
* The hand-off views were rebuilt and read back, and were not compared byte
  for byte with release-1.0's, whose build folder is gone with the old
  machine.
