Release 1.0: clean-checkout sign-off
====================================

The release candidate, commit 18f26f3, was cloned into a new folder whose
``build/`` was an empty cache folder, and built and signed off with one
call::

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

This rebuilt every result: synthesis, the layout flow to GDS, the hand-off
views with their read-back, the whole ``signoff run
signoff/ostrich_rwe.toml --release``, the own checks (``make checks``) and
their fault runs (``make check-faults``). It took 77 minutes 23 seconds of
wall time and exited 0. Synthesis took 28 s, the flow from the floorplan to
GDS 5 minutes 40 seconds, the views with their read-back 7 minutes, the
sign-off 61 minutes and the own checks with their faults 3 minutes. A
release run also compares its figures with ``runs/signoff.csv`` and allows
no open item.

A first attempt from a clone in another folder was stopped after the flow,
because sign-off found no locked limits to compare there and marked its lock
check not applicable. The run above was made from a clone beside them, and
its lock check passed.

What changed since full-pass-2
------------------------------

The routed ECO now keeps 20 ps of setup in hand (``flow/eco.tcl``). In
full-pass-2 the ECO's setup repair found no violation and did nothing, so
the design left routing with the 2.7 ps it had, and sign-off read +6.2 ps
on ``landmark_valid`` to the binding clock gate's enable. With the margin,
the repair swapped 234 cells to SLVT and downsized 27, among them the input
buffer and the three AND gates of that enable path.

========================== ============== ==============
Figure                     full-pass-2    release-1.0
========================== ============== ==============
ECO setup, router's timer  +2.90 ps       +19.34 ps
ECO hold, router's timer   +7.23 ps       +7.33 ps
Sign-off setup, SS         +6.2 ps        +24.1 ps
Sign-off hold, FF          +7.3 ps        +7.2 ps
SLVT share                 0.00%          0.26%
Router violations          0              0
Power, TT                  228.9 mW       228.9 mW
========================== ============== ==============

The sign-off figures of this layout were recorded first from the ECO
rerun on the full-pass-2 route (``signoff run --only
slack,power,placement,routing,constrained,exceptions --record``, commit
d3fb095), and the release run's record check then held all 18 figures
within 2% of them. Everything up to the ECO repeated full-pass-2 exactly:
the synthesized netlist is byte-identical and every stage metric up to
global routing is equal, because the flow runs at a fixed thread count.

Other changes since full-pass-2 touch no cell of the layout: the locked
limits now hold the die area as a goal, the pending list is empty, the own
scan_en check was added, the reset and floorplan checks were mended, and the
hand-off views now stand alone.

Verdict
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 786 s
   PASS  drc          3 of 3 items passed, 1555 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1642 s
   PASS  sdc          23 of 23 items passed, 3647 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_crop_cycles=3136 bench_lanes=4 synth_cells=81921 die_area_um2=32640
     core_area_um2=31056 cell_area_um2=15345 wire_length_um=6.3764e+05 power_mw=228.91
     period_ns=0.714 setup_slack_ns=0.024071 hold_slack_ns=0.00719 ...
   SIGNOFF PASS ostrich_rwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: 0 failed
   check-faults: 0 failed

Sign-off figures
----------------

=============================== ==================================================================
Figure                          release-1.0
=============================== ==================================================================
Setup, ``func``, SS             +24.1 ps, lane 3's B1 rows to its B2 difference; ``landmark_valid``
                                to the binding gate's enable reads +25.4 ps
Setup, ``func``, TT and FF      +106.2 ps and +150.8 ps
Hold, worst of all corners      +7.2 ps at FF
Setup and hold, ``shift``       +102.5 ps (SS) and +7.2 ps (FF)
Clock                           mean register arrival 223.6 ps at SS, sign-off's skew 34.1 ps,
                                slew 25.9 ps at TT
Port register skew, SS          15.6 ps of the 35.7 ps allowed, 1,029 port registers
Static IR drop                  0.81% (VDD, 5.69 mV) and 1.01% (VSS, 7.09 mV) against 3%
Power, workload at TT           228.9 mW, of which the SRAMs 163.1 mW and leakage 2.2 mW
Cells                           81,921 synthesized, 81,590 without buffers and ties, 99,871
                                placed and routed
Routing                         0 opens, 0 shorts, 0 router violations, 637,644 um of wire
DRC                             0 markers judged on 69 of 345 windows
Coverage                        99.70% of lines, 98.98% of branches
Mutants                         27 of 30 (one set aside by rule), 17 of 20 in control logic
                                (one proved equivalent)
=============================== ==================================================================

The draw left the same six survivors as full-pass-2 (3, 6, 23, 106, 108 and
109). Each is now proved to change no output by ``make mutant-proofs``
(run record "Mutant survivors"). Commit 18f26f3 already holds the scripts
and patches of five of the proofs. The ``make mutant-proofs`` target, the
proof of survivor 3 and the record of all six came after it.

Own checks
----------

=============================== ==================================================================
Check                           Result
=============================== ==================================================================
Clock tree                      insertion 204.1 to 254.6 ps at SS (limit 380), skew 50.5 ps
                                (limit 60), 36.2 ps at TT and 31.1 ps at FF
Shift paths, ``scan_en`` free   14,967 flops clocked, +199.8 ps setup and +8.2 ps hold
``scan_en`` tree                14,967 flops and 94 clock gates on the tree, +6,318.8 ps setup,
                                +55.4 ps hold, worst slew 167.5 ps against 320 ps
Scan shift                      9 chains, 117 to 1,857 flops, every bit seen at ``scan_out``
Reset X                         control outputs known after both resets and after each alone,
                                in the RTL, the synthesized and the routed netlist
SLVT share                      0.26% of 99,871 cells
Floorplan and routed design     every item passed, router and ECO DRC clean
Views read-back                 0 failed (both modes' constraints, abstract, three models, GDS)
=============================== ==================================================================

``make check-faults`` planted one fault for each timing check and saw each
fail and name its pin::

   PASS clock_tree failed on u_window.input_word[3][27]$_DFF_P_/CLK
   PASS scan_timing failed on u_cfg_port.xfer_wdata[30]$_DFFE_PP_/CLK
   PASS scan_enable failed on u_window.input_word[3][27]$_DFF_P_/SE

DRC sampling
------------

The ``drc`` check samples windows of the die, and ``--seed`` draws others.
While the release run went on, the check ran alone twice more on the same
layout (``signoff run --only drc --seed 1`` and ``--seed 2``, each with its
own output folder), and after it four times more (seeds 3 to 6, from the
release checkout). Every run passed. Each drew 69 windows, and the seven
runs drew 239 distinct windows of the 345 between them, counted by the
centre of each window's clipped GDS. The other 106 windows were never
checked. The sampling is the command's own.

================= =========== ============================= =========
Seed              Windows     Markers in stock-broken rules Time
================= =========== ============================= =========
0 (release run)   69          124,107 in 15 rules           1,555 s
1                 69          124,524 in 13 rules           2,196 s
2                 69          123,984 in 15 rules           1,606 s
3                 69          121,478 in 15 rules           1,980 s
4                 69          123,492 in 15 rules           1,966 s
5                 69          125,702 in 16 rules           1,958 s
6                 69          127,861 in 15 rules           2,016 s
Seeds 0 to 2      163 of 345
All seven         239 of 345
================= =========== ============================= =========

Seeds 1 and 2 read the GDS of the first, stopped attempt, whose DEF,
netlist and parasitics are byte-identical to the release run's and whose
GDS has the same shapes (the two files differ only in their time stamps).
Seeds 3 to 6 read the release run's own GDS.

Not checked
-----------

* DRC on the 106 windows that none of the seven draws reached.
* LVS at device level: the kit has no LVS deck, so sign-off traced the GDS's
  metal and vias to the cells' pins only.
* The SRAM cells of the GDS are empty, since the kit gives no layout for
  them, so DRC and LVS saw none of their shapes.
* Sign-off's comparison of the routed netlist with the RTL left 187 of
  47,506 compare points to random cycles; ``make equivalence`` was not part
  of this run (CI runs it on the routed design).
