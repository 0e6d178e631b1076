Full pass: full-pass-1
======================

The design was taken from RTL to a routed, filled layout with a GDS, and the
whole sign-off was run on it in both modes (``func`` and ``shift``) at SS, TT and FF.
The flow ran from commit ea18f79 with ``make final NUM_CORES=8`` (about 25
minutes from synthesis to GDS), and the sign-off with ``signoff run
signoff/ostrich_rwe.toml -j 6 --record`` (76 minutes). The own checks ran with
``make checks`` on the same layout.

Verdict
-------

::

   PASS  slack        42 of 42 items passed, 989 s
   PASS  drc          3 of 3 items passed, 3450 s
   PASS  mutants      2 of 2 items passed, 3860 s
   PASS  ir           2 of 2 items passed, 2789 s
   figures: bench_crop_cycles=3136 bench_lanes=4 synth_cells=86662 die_area_um2=32640
     core_area_um2=31056 cell_area_um2=15937 wire_length_um=6.704e+05 power_mw=232.2
     period_ns=0.714 setup_slack_ns=0.007326 hold_slack_ns=0.006562 ...
   SIGNOFF PASS ostrich_rwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No check failed, so the run found no class of violation and ``signoff/pending``
lists no sign-off item.

Sign-off figures
----------------

=============================== ==================================================================
Figure                          full-pass-1
=============================== ==================================================================
Setup, ``func``, SS             +7.3 ps, a lane's Booth digit register to its B1 row
Setup, ``func``, TT and FF      +101 ps and +149 ps, ``landmark_valid`` to the binding clock gate
Hold, worst of all corners      +6.6 ps at FF, ``cfg_wdata[1]`` to the port's write data register
Setup and hold, ``shift``       +68.2 ps (SS) and +6.6 ps (FF)
Port register skew, SS          12.0 ps of the 35.7 ps allowed, 1,030 port registers
Slew and capacitance            0 pins over at any corner (worst slew 200 ps against 320 ps)
Static IR drop                  0.80% (VDD) and 0.93% (VSS) against 3%
Power, workload at TT           232.2 mW, of which the SRAMs 163.0 mW and leakage 2.2 mW
Cells                           86,662 synthesized, 85,631 without buffers and ties
Routing                         0 opens, 0 shorts, 0 router violations, 670,404 um of wire
DRC                             0 markers judged (69 of 345 windows sampled)
Coverage                        99.70% of lines, 98.98% of branches
Mutants                         26 of 30 caught, 17 of 20 in control logic
=============================== ==================================================================

Own checks
----------

=============================== ==================================================================
Check                           Result on full-pass-1
=============================== ==================================================================
Clock tree (``clock_tree.csv``) insertion delay 206.8 to 250.6 ps at SS (limit 380), skew 43.7 ps
                                at SS, 30.0 at TT and 26.1 at FF (limit 60), 14,408 flops and 32
                                SRAM clock pins
Shift timing, ``scan_en`` free  14,519 scan flops clocked, worst shift slack 210.9 ps (setup, SS)
                                and 9.3 ps (hold, FF)
Scan shift simulation           9 chains, 117 to 1,801 flops, every bit at its ``scan_out``
Four-state reset simulation     no control output unknown after reset, in the RTL, the synthesized
                                and the routed netlist
SLVT share                      0.04% (40 of 106,801 cells, limit 25%)
Floorplan and scan              outline 1.600:1, start utilization 59.7%, SRAM rows and pairs,
                                keep-outs, 1,361 pins on their edges, nine chains, layers M2 to M7
=============================== ==================================================================

What was left out or estimated
------------------------------

* The DRC deck ran on 69 of the die's 345 windows, drawn at random. Another
  ``--seed`` draws others. 125,744 markers in 15 rules that stock blocks also
  break were not judged.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. The SRAMs are black boxes taken as
  their LEF pins.
* The SRAMs have only a typical timing view, so every path through them is
  an estimate with a 10% derate. Their power is the 2.5 mW that the
  specification gives each one.
* The comparison of the routed netlist with the RTL rests on random runs for
  321 of 46,474 compare points (the lanes' R-stage weight product), not on a
  proof. Equivalence with the synthesized netlist was proved in full.
* Both netlist comparisons were made with ``scan_en`` at 0. The shift path is
  covered by the scan shift simulation and the shift timing check.
* The static drop takes ideal supplies on the 21 M9 pin shapes of each rail.
  The flow's own analysis, with its default activity and its own source
  model, read 22.5 mV (3.57%) on VDD and 22.6 mV (3.59%) on VSS. The SoC's
  feed of the M9 straps decides which is nearer, and this is open.
* The placed design missed its -36 ps target by 2.5 ps (see the stage table).
* Seven mutants survived: walker survivors 6, 21 and 109, lane survivors 16,
  30 and 106, and solver survivor 108. New case data catches 16 and 30, and
  the other five change no output (see the mutant record).

Sign-off again after the new case data
--------------------------------------

New case data for the mutant survivors (see the mutant record) changed the
testbench's inputs but not the design, the constraints or the layout. The
whole sign-off ran again from commit 871440b with ``-j 6 --record``, while a
CI run at four threads shared the machine. 24 checks passed, among them the
bench, coverage (99.70% and 98.98%), gate-level runs, mutants (28 of 30 and
17 of 20), slack with the same figures as above, and the two new outline
goals. The four checks that rest on the single-threaded timing audit of the
``func`` mode at SS (clocks, sdc, constrained, exceptions) stopped with an
error, because the audit had not finished after 60 minutes. In full-pass-1 it
took about 57 minutes on a machine that ran nothing else.

::

   ERROR sdc          0 of 1 items passed, 4932 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   SIGNOFF FAIL ostrich_rwe (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions

``patience`` was raised to 5 in the sign-off configuration and those four
checks ran again on their own (``--only clocks,sdc,constrained,exceptions -j 4
--record``). That run had not finished when this work was handed in (its audit
had run for over an hour), so its result is not in. The same four checks
passed in full-pass-1 on the same layout and constraints.

The design changed after this record (run record "B1 recoding"), and the
next whole sign-off, with ``patience = 5``, is that of full-pass-2 (its own
record), which passed.
