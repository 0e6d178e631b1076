# Ostrich-RWE

Ostrich-RWE is the keypoint-guided ROI warp engine of the vision SoC's NPU.
For each region of interest it takes up to eight keypoints, fits a similarity
transform against one of four class templates, and writes a 112x112 crop of
the camera frame as a normalized INT8 tensor. Source pixels arrive as 4x4
blocks from NPU local memory and are held in a window buffer of sixteen SRAMs.
Four gather lanes interpolate bilinearly and normalize each channel, so a crop
takes 3,136 cycles in steady state.

The block is one flat hard macro, `ostrich_rwe`, in ASAP7 at 1.40 GHz (SS,
0.63 V, 100 C), with a 200 MHz register port and a 100 MHz scan shift mode.
Release 2.0 is its 1.50 GHz speed grade: release 1.2's function laid out
anew at 666 ps on release 1.2's footprint, a drop-in for the SoC's faster
version.

![Routed layout](doc/layout.png)

Release 2.0's routed layout (`make image VARIANT=grade`, larger in
`doc/layout_large.png`), drawn from the working build whose final DEF run
release-2.0 rebuilt byte for byte: SRAMs in two rows along the north and
south edges of the west half, lanes in the east half, the same outline and
pins as every release.

## Releases

A clone carries no tag, so each release is named by its commit. Each was
signed off by a clean-checkout `make signoff NUM_CORES=8` with
`SIGNOFF_FLAGS` holding `--release`, from an empty build folder.

| Version | Commit | Signed off by | What it is |
|---|---|---|---|
| 1.0 | 18f26f3 | run release-1.0; again, on its layout, by release-1.0-repeat, release-1.1, release-1.2 and release-2.0 | the block as first released, ID 0x52574501 |
| 1.1 | e3a309a | run release-1.1; again, on its layout, by release-1.2 and release-2.0 | release 1.0's layout with a functional ECO and a spare field, ID 0x52574502 |
| 1.2 | b8f1cae | run release-1.2; again, on its layout, by release-2.0 | release 1.1's layout with a metal-only ECO from spares, ID 0x52574503 |
| 2.0 | 541bf49 | run release-2.0 | release 1.2's function laid out anew at 666 ps (1.50 GHz) on release 1.2's footprint, ID 0x52574504 |

Later commits change records and documents only, but for own-check
scripts after release 2.0 (the IDLE mutants' ID and the DRC window count;
run record "Release 2.0", section Run release-2.0) and the unit bench
`fit_latency_tb` (run record "Fit of an ROI on an idle engine"), which
change no layout. What each release changed, and how an earlier release is
rebuilt, are in *Ostrich-RWE integration notes*, section Releases.

## Release 2.0

Release 2.0 is a 1.50 GHz speed grade of release 1.2 (`make final
VARIANT=grade`, configuration `signoff/ostrich_rwe_grade.toml`):

* `clk_core` at 666 ps, four times the faster SoC's 375 MHz ISP clock,
  with every other target in the same absolute figures (*Ostrich-RWE
  specification*, section Release 2.0). ID reads 0x52574504; the function
  is release 1.2's.
* The same die, core, signal pins, M9 supply pins and pin order as release
  1.2, held by a frozen table against release 1.2's final DEF and by the
  abstract's read-back against its pins.
* Closed at its causes (run records "Release 2.0 timing at 666 ps" and
  "Release 2.0"): repairs may use SLVT (12.17% of cells); the binding clock
  gate is split into 32 SLVT copies at the leaf level of the tree; every
  input port keeps its buffer; the ECO routes the router's last knot
  again. No target was relaxed and the RTL changes only the ID.
* A new layout: its own scan chain order, no spare cells, its own timing
  views at 666 ps (*Ostrich-RWE integration notes*, section Release 2.0
  speed grade).

## Release 1.2

Release 1.2 is a metal-only ECO on release 1.1's layout, built from spare
cells alone:

* IRQ_ENABLE bit 4 (IDLE), read-write and 0 after a core reset, raises `irq`
  while BUSY was 0 before the edge (*Ostrich-RWE interface*, section
  Interrupt). ID reads 0x52574503.
* Nine spares of groups 10_08 and 12_08 are wired in M1 to M7
  (`eco/release-1.2/change.tsv`). No cell was added, removed, moved or
  resized, fill included, and V7 to M9 are unchanged.
* The new flop is on the ungated clock leaf of `irq` and is stitched into
  scan chain 4, which grows to 1,857 flops and now delivers the complement.
  The chain order is handed off with the views.
* 405 spares and 92 tie cells stay free
  (`eco/release-1.2/ostrich_rwe_spares.tsv`), each type within 31.2 um of
  every logic cell.

Run record "Release 1.2" gives the spares used, the layers touched, the
rerouted leaf and the new paths' slack.

## Targets and results

Every release 2.0 figure comes from run release-2.0, the clean-checkout
`make signoff` of commit 541bf49, on the grade's layout
(`signoff/ostrich_rwe_grade.toml`), unless its row names another source.
Rows marked "own check" come from that run's `make checks VARIANT=grade`,
and the placed WNS and start utilization from the flow's reports of that
run's build. The release 1.2 column gives run release-1.2's figures where
they differ (run release-2.0 rebuilt release 1.2's layout byte for byte and
signed it off again), unless the cell names another source; the release
1.1 and 1.0 figures are in run records "Release 1.2" and "Release 1.1".
Rows marked "own timer" come from `make grade-timing` and `make
grade-baseline` on the working build of commit baea70b's flow, whose grade
layout run release-2.0 rebuilt byte for byte and whose release 1.2 layout is
run release-1.2's. The latency row comes from CI of commit 02a8bef, and the
row of the fit on an idle engine from the unit bench `fit_latency_tb` in
`make unit` and `make grade-unit` at commit 4842b4c (run record "Fit of an
ROI on an idle engine").

| Target | Limit | Release 2.0 | Release 1.2 |
|---|---|---|---|
| `clk_core` period in `func` (goal `period_ns`) | <= 666 ps (2.0), 714 ps (1.2) | 666 ps | 714 ps |
| `clk_core` setup, SS, 5% OCV, SRAMs 10% | >= 0 | +18.7 ps | +24.1 ps |
| Hold, SS/TT/FF | >= 0 | +7.4 ps at FF | +7.3 ps at FF |
| Shift setup, hold | >= 0 | +90.5 ps, +7.4 ps | +33.4 ps, +7.3 ps |
| Binding gate's enable from `landmark_valid`, SS (own check, `make grade-figures`; release 1.2 at 666 ps by the own timer) | >= 0 | +15.5 ps | -21.5 ps at 666 ps (at 714 ps, +25.4 ps on release 1.0's layout, run release-1.0) |
| Shift paths, `scan_en` free (own check) | >= 0, every scan flop clocked | +168.2 ps, +8.1 ps, 14,968 clocked | +198.5 ps, +8.2 ps |
| `scan_en` tree, shift clocks (own check) | >= 0, every SE pin on it, no slew over | +5,723.6 ps, +30.3 ps, slew 151.8 of 320 ps | +6,317.5 ps, +55.4 ps, slew 167.5 |
| Placed WNS, SS, ideal clocks | >= -33 ps, derived here as 5% of the period, as -36 ps is of 714 ps | -21.7 ps | -6.5 ps |
| Insertion delay, SS (own check) | <= 380 ps | 251.4 ps | 254.6 ps |
| Skew, flops and SRAM clock pins (own check) | <= 60 ps | 47.3 ps SS, 35.7 TT, 30.5 FF | 50.5 ps SS, 36.2 TT, 31.1 FF |
| SLVT share (own check) | <= 25% | 12.17% of 102,144 cells | 0.26% |
| Die, pins, pin order | release 1.2's | 227.232 x 143.640 um; pins, pin order and outline frozen against release 1.2's DEF | |
| Start utilization | about 60% | 59.6% by the floorplan check | 59.0% |
| Static IR drop per rail | <= 3% | 0.99% VDD, 1.10% VSS | 0.81% VDD, 1.01% VSS |
| Routing layers | M1 to M7 | M2 to M7 | |
| Router DRC, opens, shorts | 0 | 0 after the ECO (3 route-stage markers routed again), 0, 0 | 0 |
| Crop cycles, steady state | <= 12,544 / LANES + 64 = 3,200 | 3,136 (LANES = 4), at 666 ps | |
| Fit of an ROI on an idle engine, and its crop | about 60 cycles, so a crop that follows no other takes about 12,544 / LANES + 60 = 3,196 | **missed**: fit 114 to 123 edges after the last beat (68 degenerate), crop 3,295 to 3,360 cycles from first beat to last quad (LANES = 4) | |
| Walker-to-output latency | <= 11 cycles | 9 (unit bench `lanes_tb` on the grade's sources, CI of 02a8bef) | |
| Cells | about 85,000 placed | 83,998 synthesized, 102,144 routed | 82,326 synthesized, 100,389 routed |
| Power, workload at TT | recorded | 243.4 mW | 228.5 mW |
| Leakage at TT, standard cells (sign-off's power run, per instance) | recorded | 0.266 mW (SLVT 0.159, LVT 0.106) | 0.125 mW (SLVT 0.003, LVT 0.122), run release-2.0's sign-off of release 1.2 |
| Line and branch coverage | >= 90% | 99.70%, 99.19% | |
| Mutants caught, all and control | >= 85%, >= 70% | 90% (27 of 30), 90% (18 of 20) | |
| ID | 0x52574504 (2.0) | 0x52574504, read by all twelve bench runs | 0x52574503 |

A blank cell means the same figure as release 2.0's. Release 1.2's ECO rows
(no cell changed, 25 nets rerouted, spares within 31.2 um) stand in run
record "Release 1.2".

## Closed and open

Closed in run release-2.0 (commit 541bf49) unless another run is named:

* SIGNOFF PASS with `--release` on all four layouts: release 2.0's at
  666 ps with its footprint frozen against release 1.2's and its goals met,
  and releases 1.0, 1.1 and 1.2 again, each rebuilt to the same final DEF
  as run release-1.2.
* Every target of the grade (table above) but the fit of an ROI on an idle
  engine, its views built and read back with `clk_core` at 666 ps in the
  `func` SDC and its abstract's pins equal to release 1.2's, and every fault
  run passing.
* The grade's routed netlist equal to its RTL: sign-off's `equiv` and
  `rtl`, and `make equivalence VARIANT=grade` after the 32 gate copies are
  proved to share the gate's clock, enable and test enable and merged.
* The grade's bench, cases and patches equal to the locked ones; its bench
  at 666 ps with the grade's ID read by all twelve runs.
* The first timing record and the attempts, each with its paths and cause
  (run records "Release 2.0 timing at 666 ps" and "Release 2.0").
* CI of commit 02a8bef, with the grade's flow, equivalence, early,
  floorplan and route checks and its sign-off parts: passed in 36 minutes
  50 seconds at `NUM_CORES=4`. CI of commit f9a55b9, with the unit bench
  `fit_latency_tb` in every release's unit benches, passed in 52 minutes
  34 seconds at `NUM_CORES=8` (its first four minutes beside CI of commit
  888a92e, which also passed). CI of commit e05fd39, with the bench's two
  wide-span fits, passed in 54 minutes 55 seconds at `NUM_CORES=8`, and CI
  of commit a601c6b, the bench's two sweep loops made one task, in 46
  minutes 27 seconds.
* `make signoff` exits 2 on the listed reset X miss of releases 1.2 and
  2.0; in run release-2.0 `make grade-idle-mutants` also stopped at its
  start on the grade's ID, and the mended script, run on that run's build,
  gave the listed result (run record "Release 2.0").

Open. One target of the specification is missed, the fit of an ROI on an
idle engine (`project:fit-latency:isolated_roi`). It and the two misses of
the project's own checks stand in `signoff/pending` with their figures, and
so does the grade's DRC coverage (`project:drc-coverage:grade`); sign-off
itself has no open item:

* `project:fit-latency:isolated_roi`: an ROI that reaches an idle engine is
  solved 114 to 123 `clk_core` edges after its last beat (68 for a
  degenerate fit), against about 60, so its crop takes 3,295 to 3,360
  cycles at LANES = 4 against about 3,196. The solver runs its moment,
  normalization, reciprocal, scale, translation and division steps one
  after another; only the steady state, where the next fit overlaps the
  crop before it, meets 12,544 / LANES + 64. The same on every release
  (unit bench `fit_latency_tb` at commit 4842b4c, in `make unit` and `make
  grade-unit`, and in CI of e05fd39).
* `project:checks:reset_xcheck`: the own reset X check fails in its
  register-port scenario on release 1.2 and on the grade alike (irq unknown
  in 444 of 504 samples; `make checks` in runs release-1.2 and
  release-2.0), where the core leaves reset while the port is
  still unknown; the interface requires `rst_cfg_n` to have been low, with
  `clk_cfg` running, for at least four `clk_cfg` cycles before `rst_core_n`
  is released at power-up, the check stays in unchanged, and `make signoff`
  fails on it.
* `project:idle-mutants:term_registered_enable`: the bench misses one IDLE
  mutant (`irq` one edge late after a write of bit 4), caught in 0 of 5
  runs on release 1.2's sources (`make idle-mutants`, run release-1.2) and
  on the grade's (`make grade-idle-mutants` on run release-2.0's build);
  only the unit benches catch it.
* DRC is sampled: 69 windows a draw. Eleven draws on the grade's layout
  (seed 0 of run release-2.0, ten more on the same layout) reached 286 of
  the die's 345 windows, all clean; 41 windows that hold logic cells and 18
  of fill alone were never drawn (run record "DRC coverage of release
  2.0" names them; `project:drc-coverage:grade`). Release 1.1's layout had
  342.
* The grade has no spare cells, so no metal-only fix is possible on it.
* On the grade, the own timer with the flow's extraction reads -0.4 ps of
  hold at FF on one solver path (`make grade-timing`, working build of
  baea70b's layout), where sign-off reads +7.4 ps for the whole
  design (the same path read -0.8 ps on release 1.2).
* The kit has no device-level LVS deck; the SRAM has a typical Liberty view
  only and an empty GDS cell; sign-off's RTL comparison leaves 186 of
  47,509 points of the grade to random cycles (run release-2.0).

The detail and reasons of each item, and the known weaknesses of the own
checks, are in *Ostrich-RWE integration notes*, sections Sign-off state,
Caveats and Known weaknesses.

## Building and testing

`make ci` is the test command, which `.ci/run` calls with an empty home
folder. In two lanes it runs, for release 2.0, the grade's flow at full size
through detailed routing and its ECO with `signoff run --early` on the
placed design, equivalence of the routed netlist with the RTL, and the
floorplan and route checks, and sign-off's lock, design, bench, coverage
and mutants on the grade's sources with its model tests and unit benches;
for releases 1.0 to 1.2, sign-off's lock, design, bench and coverage on
each release's sources, the model tests, unit benches, mutant proofs and
the BUSY and IDLE checks and mutants.

`make signoff` rebuilds every layout from a clean checkout, with the views,
and signs off each one, the grade first: the whole `signoff run`, the own
checks and their fault runs, and for the grade its equivalence, figures and
IDLE mutants. The layout parts of releases 1.0 to 1.2 (their flows, ECOs,
equivalence, floorplan and route checks) and their sign-off mutants run
only here. `SIGNOFF_FLAGS` passes `--release` or `--record`, `NUM_CORES`
sets the thread count (the figures here are at 8), and `VARIANT=eco`,
`metal` or `grade` points the views, checks and picture at release 1.1's,
1.2's or 2.0's layout. `runs/README.rst`, section Making the runs, lists
every part and target.

## Tools

The project needs the sign-off command `signoff` 1.6d, configured in
`signoff/`, and the team's synthesis, layout, simulation and equivalence
tools, which only `tools/` calls (`tools/README.rst` names them, their
versions and the step each runs). It also uses OpenROAD-flow-scripts at
`/opt/orfs/flow` with its ASAP7 platform, OpenROAD (layout picture, abstract
read-back), OpenSTA (hand-off constraints and their read-back), KLayout (GDS
merge, and its Python module for the abstract rewrite and GDS read-back),
Yosys, SymbiYosys, Yices, Z3 and `patch` (mutant proofs), Python 3 with
pytest, Verilator (run by sign-off) and ImageMagick's `convert` (picture
copy).

## Documents and folders

| Where | Content |
|---|---|
| `doc/specification.rst` | the plan, with floorplan, clocking, releases and ECO readiness |
| `doc/interface.rst` | ports, registers and the outcome of every collision |
| `doc/arithmetic.rst`, `doc/units.rst` | every computation bit-exact, unit contracts |
| `doc/integration.rst` | the SoC's side, hand-off views, releases, sign-off state |
| `doc/design_review.rst` | review faults, fixes and their covering runs |
| `flow/README.rst` | the layout flow and the ECO stages |
| `runs/` | run records, stage tables, sign-off figures |
| `rtl/`, `models/` | the RTL, one module per file; the SRAM model |
| `model/`, `tb/`, `tests/` | reference model, testbench, tests and cases |
| `constraints/`, `scripts/` | the SDC of every mode; the own checks |
| `eco/` | each release's patch, change table, ECO script and spare list |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `tools/` | the make include and scripts that call the team's tools |
