Full pass: full-pass-2
======================

The recoded lanes (run record "B1 recoding") were taken from RTL to a routed,
filled layout with a GDS on the fixed outline, and the whole sign-off was run
on it in both modes (``func`` and ``shift``) at SS, TT and FF. The flow ran
from commit 5e26f10 with ``make final NUM_CORES=8`` (5 minutes 53 seconds from
the floorplan to GDS, synthesis unchanged), and the sign-off with ``signoff
run signoff/ostrich_rwe.toml -j 6 --record`` (75 minutes). The own checks ran
with ``make checks`` and ``make check-faults`` on the same layout, and the
hand-off views with ``make views``.

Verdict
-------

::

   PASS  slack        42 of 42 items passed, 893 s
   PASS  drc          3 of 3 items passed, 3389 s
   PASS  mutants      2 of 2 items passed, 3739 s
   PASS  sdc          23 of 23 items passed, 4505 s
   figures: bench_crop_cycles=3136 bench_lanes=4 synth_cells=81921 die_area_um2=32640
     core_area_um2=31056 cell_area_um2=15345 wire_length_um=6.3761e+05 power_mw=228.88
     period_ns=0.714 setup_slack_ns=0.006235 hold_slack_ns=0.007275 ...
   SIGNOFF PASS ostrich_rwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No check failed. The single-threaded timing audit of the ``func`` mode, which
the clocks, sdc, constrained and exceptions checks share, finished after 75
minutes with ``patience = 5``.

Sign-off figures
----------------

=============================== ==================================================================
Figure                          full-pass-2
=============================== ==================================================================
Setup, ``func``, SS             +6.2 ps, ``landmark_valid`` to the binding clock gate's enable
Setup, ``func``, TT and FF      +95.7 ps and +145.6 ps, the same path
Hold, worst of all corners      +7.3 ps at FF, a bank write address bit to the next one's scan
                                input
Setup and hold, ``shift``       +102.3 ps (SS) and +7.3 ps (FF)
Port register skew, SS          15.6 ps of the 35.7 ps allowed, 1,029 port registers
Slew and capacitance            0 pins over at any corner (worst slew 201 ps against 320 ps)
Static IR drop                  0.81% (VDD) and 1.01% (VSS) against 3%
Power, workload at TT           228.9 mW, of which the SRAMs 163.1 mW and leakage 2.2 mW
Cells                           81,921 synthesized, 81,590 without buffers and ties
Routing                         0 opens, 0 shorts, 0 router violations, 637,615 um of wire
DRC                             0 markers judged (69 of 345 windows sampled)
Coverage                        99.70% of lines, 98.98% of branches
Mutants                         27 of 30 caught (one set aside by rule), 17 of 20 in control
                                logic (one proved equivalent)
=============================== ==================================================================

Own checks
----------

=============================== ==================================================================
Check                           Result on full-pass-2
=============================== ==================================================================
Clock tree (``clock_tree.csv``) insertion delay 204.1 to 254.6 ps at SS (limit 380), skew 50.6 ps
                                at SS, 36.2 at TT and 31.1 at FF (limit 60), 14,856 flops and 32
                                SRAM clock pins
Shift timing, ``scan_en`` free  14,967 scan flops clocked, worst shift slack 199.6 ps (setup, SS)
                                and 8.2 ps (hold, FF)
Scan shift simulation           9 chains, 117 to 1,857 flops, every bit at its ``scan_out``
Four-state reset simulation     no control output unknown after reset, in the RTL, the synthesized
                                and the routed netlist
SLVT share                      0.00% (0 of 99,871 cells, limit 25%): the ECO needed no swap
Floorplan and scan              outline 1.600:1, start utilization 59.0% (measured on the placed
                                design), SRAM rows and pairs, keep-outs, 1,361 pins on their edges,
                                nine chains, layers M2 to M7
Routed design                   0 router and ECO markers, setup +2.90 ps and hold +7.23 ps in the
                                flow's ECO report, 16 legal macros, 0 supply pins off their net
Check faults                    the clock tree and shift timing checks each fail on a copy with
                                one scan flop's clock pin taken off its net, and name that pin
Equivalence, own run            ``make equivalence``, the routed netlist against the RTL with
                                ``scan_en`` at 0: equivalent (exit 0)
``signoff run --early``         the placed design's constraints and taps: 5 checks passed
=============================== ==================================================================

What was left out or estimated
------------------------------

* The DRC deck ran on 69 of the die's 345 windows, drawn at random. Another
  ``--seed`` draws others. 124,026 markers in 15 rules that stock blocks also
  break were not judged.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. The SRAMs are black boxes taken as
  their LEF pins.
* The SRAMs have only a typical timing view, so every path through them is
  an estimate with a 10% derate. Their power is the 2.5 mW that the
  specification gives each one.
* Sign-off's comparison of the routed netlist with the RTL rests on random
  runs for 187 of 47,506 compare points (the lanes' R-stage weight product),
  not on a proof. The project's own equivalence run (``make equivalence``)
  proved the routed netlist equal to the RTL with ``scan_en`` at 0.
* Both netlist comparisons were made with ``scan_en`` at 0. The shift path is
  covered by the scan shift simulation and the shift timing check.
* The static drop takes ideal supplies on the 21 M9 pin shapes of each rail.
  The flow's own analysis, with its default activity and its own source
  model, read 15.2 mV (2.41%) on VDD and 15.6 mV (2.48%) on VSS, under the 3%
  limit too (full-pass-1: 3.57% and 3.59%). The SoC's feed of the M9 straps
  decides which is nearer.
* Six mutants survived: 3, 6 and 23 of all modules, 106, 108 and 109 of the
  control logic. None changes an output of the block, by reading of the RTL
  and without a proof (the mutant record).
* While the first sign-off ran, ``make check-faults`` ran the final stage
  again, because a wording change in the flow notes changed the stage's input
  hash. It rewrote ``6_final.def`` and ``6_final.gds`` after the sign-off had
  exported its own copy of the layout (and cut its DRC windows). The rewritten
  DEF equals the sign-off's copy line for line but for its first comment line,
  and the second run below read the rewritten files undisturbed.

Second sign-off run
-------------------

The whole sign-off ran again on the same layout from commit 4be4495, whose
design, constraints, flow scripts and sign-off configuration equal those of
5e26f10, with nothing else running on the machine (``-j 6 --record``, 64
minutes). Every stage of ``make final`` reported its inputs unchanged before
it started.

::

   PASS  mutants      2 of 2 items passed, 3798 s
   figures: bench_crop_cycles=3136 bench_lanes=4 synth_cells=81921 die_area_um2=32640
     core_area_um2=31056 cell_area_um2=15345 wire_length_um=6.3761e+05 power_mw=228.88
     period_ns=0.714 setup_slack_ns=0.006235 hold_slack_ns=0.007275 ...
   SIGNOFF PASS ostrich_rwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 16 recorded figures equal those of the first run, so ``signoff.csv`` is
unchanged. The mutant draw was the same, but this run set mutant 106 aside by
rule and drew another in its place, which the bench caught. The control score
was therefore 18 of 20 here against 17 of 20 in the first run. The other
survivors were the same.
