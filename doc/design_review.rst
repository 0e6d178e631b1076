Ostrich-RWE design review
=========================

The first table holds the faults that the plan's design review found, the
second the cases that a later reading of the plan raised, and the third the
faults found in the plan of release 1.1 (STATUS.BUSY, the new ID and the spare
field, as an ECO on release 1.0's layout). The fourth holds those found in the
plan of release 1.2 (the IDLE interrupt enable and the new ID, as a metal-only
ECO on release 1.1's layout), and the fifth those found in the plan of release
2.0 (release 1.2's function laid out anew at 666 ps on its footprint) and in
its first runs. Every fault below
was fixed in the plan and the design, and the last column names the test or
run that shows the fix holds. Runs of the testbench are named by their
``+test`` value.

First review
------------

== ========================================================================= ======== ========================================================================== =====================================================
#  Failing case                                                              Severity Fix                                                                        Covered by
== ========================================================================= ======== ========================================================================== =====================================================
1  A core reset alone during a crop leaves up to 98 requested blocks in      high     ``rst_core_n`` resets the whole ``clk_core`` interface domain, and the     bench ``core_reset`` (models reset with the engine,
   flight. They return after the reset and fill the next ROI's tiles,                 memory's return path, landmark source and tensor buffer are reset in the   first crop after it checked, access in the first
   shifted by 68 blocks from then on. A landmark reset after beat 3 turns             same event (interface note, Resets; integration notes)                     cycle after)
   beats 4 to 8 into a new five-point ROI.
2  The solver's clock gate opens only on an accepted beat, so a reset after  high     Every flop that takes the domain reset is on the ungated clock, and gates  four-state reset simulation (no control output
   beat 3 leaves the beat count and partial moments alive, and status and             clock only datapath registers and unreset storage, so a reset reaches the  unknown after reset), gate-level runs from all ones,
   ``irq`` behind the register gate stay unknown                                      beat count, status and ``irq``. The moment sums restart at each ROI's      bench ``core_reset``
                                                                                      first beat
3  B1 summed four 12x17 products per channel in one stage: 48 rows, nine     high     B1 reduces to four rows, B2 finishes the reduction, the final add and the  placed timing at SS with the worst lane paths quoted
   full-adder levels, about 780 ps against 714                                        rounding. No lane stage needs more than about seven full-adder levels.     (runs/), SLVT share script on the final netlist,
                                                                                      Each tap enters B1 as I - 2048, Booth-coded in six digits, so that B1      unit bench ``lanes_tb`` (samples and weights at
                                                                                      reduces 25 rows in five levels                                             their extremes) and every bench run
4  The credit loop is 12 cycles at 9 stages against 12 credits, so one       high     Credit count and queue depth both equal the walker-to-output depth plus 3  bench ``workload`` (``crop_cycles``), bench
   spare stage gives 12 quads every 13 cycles (3,397 cycles a crop)                   (``rwe_pkg::CREDITS``)                                                     ``backpressure`` (every quad checked once)
5  With ``quad_ready`` registered at the pin, a quad taken at edge t is      medium   ``fetch_ready`` and ``quad_ready`` drive their stream's head register      bench ``backpressure`` (random ``quad_ready`` and
   taken again at edge t+1, and ``fetch_ready`` repeats a request the                 directly                                                                   ``fetch_ready``, every quad and request counted)
   same way
6  Two tiles at scale 0.9 give 4x5 and 5x4 block footprints from one         medium   The request carries width and height in blocks (1 to 8), served in order,  bench memory model serves blocks from the request
   origin, and a request with origin and count cannot give the row length             blocks returned in row-major order                                         fields alone, model footprint tests
7  A fit at scale 2.7 asks for 12x12 blocks per tile, one across the Q12     medium   A request never exceeds 8x8 blocks. A flagged fit's request is clamped     bench ``flagged`` (flags, request sizes, cycle count)
   range about 51 million cycles, and a slot holds only 64 blocks                     around the tile's center
8  ``rst_core_n`` clears the core's read-data hold register while the        medium   The crossing's data flops take no reset. A read that overlaps a core       bench ``read_in_core_reset``, crossings check on the
   clk_cfg side samples it, so a read returns a mixed word                            reset returns the value held when the core raised its acknowledge          final netlist
9  Lanes, queue, solver and registers put about 8,800 um2 in the 13,755 um2  medium   The solver moves into the band between the SRAM rows, with the north pins  per-region utilization from the floorplan check at
   east half, 64% at start                                                            over the west half. Placement is unguided and puts the configuration       placement
                                                                                      registers at the north of the east half, which full-pass-2 placed at 54.3%
                                                                                      (band 56.1%)
10 A synchronous reset on all 10,000 flops adds about 7,000 cells and a      medium   Only control state takes the reset                                         first synthesis cell count (runs/), gate-level runs
   gate in front of every datapath register                                                                                                                      from random starts
11 With ``scan_en`` held at 1 in the flow's shift constraints, about 5,000   medium   The flow repairs with ``scan_en`` free, and sign-off's modes hold it by    sign-off hold in ``shift`` at FF
   gated flops get no hold repair on their scan links                                 case analysis
== ========================================================================= ======== ========================================================================== =====================================================

The footprint bound was also corrected from 23 to 24 pixels, which is still at
most 7x7 blocks.

Second review
-------------

== ========================================================================= ======== ========================================================================== =====================================================
#  Failing case                                                              Severity Fix                                                                        Covered by
== ========================================================================= ======== ========================================================================== =====================================================
12 No sign-off mode times the scan paths of gated registers: ``func`` holds  medium   The project's own timing run on the final extracted layout, ``scan_en``    own script ``scan_timing.tcl`` in ``make checks``
   ``scan_en`` at 0 and ``shift`` passes no clock through the gates, so a             free at SS and FF, failing on any unclocked scan flop or shift-path        (full-pass-2: 14,967 flops
   shift hold miss between two gated lane flops is never reported                     violation                                                                  clocked, worst shift hold 8.2 ps)
13 Templates and constants sit behind clock gates that the reset forces      high     Gates of unreset storage (templates, constants, read data) take no reset   bench ``core_reset`` (configuration not reloaded after
   open, so a core reset writes the last write-data word into every point,            term, and that storage survives ``rst_core_n``                             the reset, second case's crops checked)
   making every later ROI degenerate
14 Reset assertion reaches control flops and gate enables asynchronously,    medium   Each synchronizer output passes two plain flops, so the reset asserts and  reset synchronizer unit test, sign-off timing of the
   so one edge resets some flops and not others, and a closing ICG latch              releases on a clock edge and is timed                                      reset nets
   can pass a short pulse
15 Keypoints up to 2047.9 are legal, so a crop can cross x = 2048, where     medium   Positions carry one more integer bit (Q13.20) from the solver's            bench ``wrap2048``, model tests
   Q12.20 wraps to -2048 and the whole tile is fetched from the wrong side            translation through walker, corners and footprint, sign-extended into
                                                                                      the 16-bit block origin
16 When a register write takes effect is undefined, and back-to-back ROIs    medium   Writes go to a pending set. A commit binds the whole set at the next ROI's bench ``config_change``
   leave no safe moment to change a channel's mean and scale                          first keypoint: its fit uses the new templates and its quads the new
                                                                                      constants
== ========================================================================= ======== ========================================================================== =====================================================

Release 1.1 review
------------------

== ========================================================================= ======== ========================================================================== =====================================================
#  Failing case                                                              Severity Fix                                                                        Covered by
== ========================================================================= ======== ========================================================================== =====================================================
17 BUSY checks that only read 0 while idle and 1 somewhere inside a crop     high     Each of the eight BUSY checks must see an exact read of 1, then an exact   make busy-checks: every BUSY check and the ID check
   pass on release 1.0's RTL, where bit 4 always reads 0, if the expected             read of 0, and one exact read in a situation of its own, and counts its    fail on release 1.0 on their own errors (run record
   values come from a window that is never exact                                      own errors. The new bench runs on release 1.0's RTL with the ID check set  "BUSY and ID checks on release 1.0")
                                                                                      apart (+id)
18 Beats thrown away after an eighth beat without landmark_last are neither  medium   They hold BUSY up to the edge that takes their landmark_last               bench protocol (check discard), unit bench busy_tb
   an ROI nor idle, so BUSY was undefined between the end of the ROI before           (u_solver.discarding), and the ROI before them ends at its own last quad.  (two overflow cases, cycle by cycle)
   them and their landmark_last                                                       The interface gives both collisions
19 A spare flop has its clock and scan enable tied off, so the own clock     high     The ECO writes the spare list as a view, and each of these checks leaves   make checks VARIANT=eco and make check-faults
   tree, shift timing, scan_en and scan membership checks would fail on each          out exactly the listed instances and prints how many. The reset check      VARIANT=eco, tests/checks (spare lists)
   of the 46, and the reset check read the old ID                                     takes the layout's ID. Each keeps its fault run on a real flop
20 Fill must be removed for every new cell, and repair and the router change medium   The ECO places each new cell in the fill nearest its logic and removes     sign-off frozen and goals on the ECO (run
   more than the change table, so bounds of the change table alone would              only the fill it overlaps, moves no start cell, and holds start cells      release-1.1)
   fail, and fill removal done by detailed placement would move start cells           during repair. The goals add the change table, the spare field, 20 cells
                                                                                      of repair and 100 nets of rewiring by the router
21 BUSY collects nine flops from the solver, the band and the east edge, up  medium   Each group is reduced next to its flops (AND5, AND3, a buffer at the       sign-off slack on the ECO, the path report through
   to 190 um from the read data register, in one cycle                                output head), a NAND3 joins them and an AO31 enters bit 4's register. The  eco_read_4 (run release-1.1)
                                                                                      specification's timing budget gives the path the whole cycle
22 BUSY's seven registers overlap, so the bench's register reads passed with medium   Three checks hold one unit's work alone by stopping a port (tile_wait,     make busy-mutants: each register dropped in turn,
   any one of the walker's or the output head's quad_valid, fit_valid or              last_quads, first_tile). fit_valid and next_valid hold an ROI alone for    and BUSY held at 1, is caught by the bench or by
   next_valid dropped from BUSY                                                       at most two and three cycles, which no read can hit; the unit bench        busy_tb (run record "Release 1.1")
                                                                                      busy_tb compares BUSY with the ports in every cycle
== ========================================================================= ======== ========================================================================== =====================================================

Release 1.2 review
------------------

== ========================================================================= ======== ========================================================================== =====================================================
#  Failing case                                                              Severity Fix                                                                        Covered by
== ========================================================================= ======== ========================================================================== =====================================================
23 The ECO stitches a spare scan flop into a chain by metal, so every later  high     The ECO writes release 1.2's chain order file from its change table, and   make checks VARIANT=metal (scan shift through the
   flop of that chain moves one place, and the scan shift check and the               the own checks and fault runs of release 1.2's layout read that file       handed-off order) and make check-faults
   chain order handed off with the views, both release 1.0's, are stale from                                                                                     VARIANT=metal, in run release-1.2
   that place on
24 irq high in every cycle in which IDLE is set and BUSY is 0 needs BUSY's   medium   The IDLE term takes bit 4's next state and BUSY as it stood before the     irq_tb in make metal-unit; the bench's IDLE checks,
   next state, which needs the D inputs of BUSY's nine registers across the           edge, so irq follows BUSY one cycle late. The interface states that rule   each failing on release 1.1 (make idle-checks); make
   die, and leaves no time for spare gates                                                                                                                       idle-mutants (run record "Release 1.2")
25 A clock pin on a gated leaf of the register unit loads the new flop only  medium   The flop joins the ungated clk_core leaf of irq and irq_enable. Rewiring   sign-off's slack in func and shift at every corner,
   when that leaf's gate opens, so a write of bit 4 could be lost                     that leaf moves the clock arrival at every sink on it, so every path at    scripts/path_slack.tcl on the leaf's cells and the
                                                                                      those sinks is timed again                                                 new paths at SS and FF, and the leaf's figures (make
                                                                                                                                                                 metal-figures, run release-1.2's layout)
26 The spares that the change takes can leave a logic cell further from the  medium   The reach is measured on the free list of release 1.2, which the ECO       make checks VARIANT=metal (spare distance on the free
   nearest free spare of a type than the reach rule allows (36 um), for               writes, and not on release 1.1's spare list                                list) in run release-1.2
   later fixes
27 CI runs sign-off's lock, design, bench and mutants but not its coverage,  medium   CI runs sign-off's coverage on every release's sources, and its mutants on CI's sign-off coverage on release 1.0's, 1.1's and
   which is required in CI from RTL freeze on, so a landing that loses                release 1.2's; the mutants of releases 1.0 and 1.1 run in make signoff     1.2's sources (make ci)
   coverage passes CI
== ========================================================================= ======== ========================================================================== =====================================================

Release 2.0 review
------------------

== ========================================================================= ======== ========================================================================== =====================================================
#  Failing case                                                              Severity Fix                                                                        Covered by
== ========================================================================= ======== ========================================================================== =====================================================
28 The bench and the power check read clk_core's period from design.json, so high     The grade's copy of design.json takes clk_core at 0.666 ns as its period   tests/checks (the copy's period and ID); the grade's
   a copy of release 1.2's design.json left unchanged would run and weigh             and target (scripts/grade_design.py), and its sign-off configuration reads sign-off bench and power at 666 ps (run release-2.0)
   the grade at 714 ps, and a 666 ps miss in the bench's timing figures or            that copy; the locked bench is unchanged
   power would go unseen
29 The register-port crossings and raw resets were bounded by a literal      high     The constraints take clk_core's functional period as CORE_PERIOD_PS and    sign-off's exceptions and slack on the grade in both
   equal to the 714 ps period; tied to the mode's clk_core period instead,            bound the crossings and resets by it in both modes; releases 1.0 to 1.2    modes; the shift row of the grade's timing classes
   they would follow the 10 ns shift period, which the locked max_delay_ns            keep 714 ps and rebuild to the same final DEFs                             (port_crossing against 666 ps, make grade-timing)
   refuses, and at 714 ps they would leave the grade's crossings 48 ps too
   loose
30 A target that reads the constraints without the grade's period (the hand- high     make exports CORE_PERIOD_PS=666 for VARIANT=grade to every target, and the make views VARIANT=grade; tests/checks (the read-back
   off SDC, the timer sessions of the own clock tree, path and shift timing           views read-back fails unless the func SDC gives clk_core 666 ps (and shift seen failing on a 714 ps SDC)
   checks) would time the grade at 714 ps and pass 48 ps of real misses               10 ns)
31 The drc check draws 69 of the die's 345 windows a seed, so a new layout   medium   Seeded draws on the grade's layout until every window that holds logic is  run record "DRC coverage of release 2.0"
   signed off on one draw leaves about four fifths of it unchecked by the             reached or named as unchecked
   deck
32 The two inherited misses of release 1.2 (the reset X check's register-    medium   Both rows keep their keys and give the grade's own figures from run        make checks VARIANT=grade (reset X) and make grade-
   port scenario and the IDLE mutant that the bench misses) would stand in            release-2.0                                                                idle-mutants in run release-2.0
   the pending list with release 1.2's figures only, although the grade is a
   new netlist
33 At 666 ps the timing-driven placement rebuffers landmark_valid's net and  high     The grade's pre-tree step gives every input port that drives more than     sign-off electrical (port_buffers) on the grade (run
   the repair after the clock tree removes the rest of its port buffer, so            buffers a buffer again and keeps each input port's net as it is; the ECO   release-2.0)
   the port drives logic, which sign-off's electrical check fails                     gives a port a buffer should one still be missing
34 The grade copies the binding clock gate into 32 gates that the RTL does   medium   scripts/gate_copies.py proves from the netlist's structure that each copy  make equivalence VARIANT=grade (CI); tests/checks (an
   not have, so the own equivalence check finds no partner for the copies             takes the gate's clock, enable and test enable (traced through buffers and inverted enable, another clock, another cell seen
   and gives no answer, also when copies of gates are allowed and when both           inverters to the same net, with the same parity) and merges the copies     failing)
   designs start from the reset                                                       back into the gate in a copy of the netlist, which the own check then
                                                                                      compares with the RTL
== ========================================================================= ======== ========================================================================== =====================================================
