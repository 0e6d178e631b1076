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
Release 1.1 is a functional ECO on release 1.0's layout: it adds STATUS.BUSY,
raises ID to 0x52574502 and places 46 groups of spare cells for later fixes
in metal only.

![Routed layout](doc/layout.png)

The routed and filled layout of release 1.1 from run release-1.1, drawn by
`make image VARIANT=eco` (a larger copy is `doc/layout_large.png`): SRAMs in
two rows along the north and south edges of the west half, the lanes in the
east half. The ECO's cells and the spare groups are too small to see at this
scale; the spare list gives their places.

## Releases

A fresh clone of the project carries no tag, so each release is named by its
commit.

| Version | Commit | Signed off by | What it is |
|---|---|---|---|
| 1.0 | 18f26f3 | run release-1.0 (`runs/release-1.0.rst`); repeated as release-1.0-repeat (commit 4fe9bb1) and again, on its layout, by release-1.1 | the block as first released, ID 0x52574501 |
| 1.1 | e3a309a | run release-1.1 (`runs/release-1.1.rst`) | release 1.0's layout with a functional ECO and a spare field, ID 0x52574502 |

Both runs were clean-checkout `make signoff NUM_CORES=8` runs with
`SIGNOFF_FLAGS` holding `--release`, from an empty build folder. Commits
after e3a309a change records, documents, CI and test scripts, and add one own
check, the ECO's fill check (`scripts/eco_fill.py`, first in commit 92d4282,
in its own script since 8d06c9a), which `make signoff` runs with the other
own checks on the ECO'd layout. The RTL, patch, constraints, flow and ECO
scripts (with `scripts/spare_field.py`, which writes the spare list in the
ECO stage) and the sign-off configurations are those of e3a309a (`git diff
--stat e3a309a HEAD -- rtl eco constraints flow scripts/spare_field.py
signoff design.json`). From commit 53edd6b the pending list held a row of
the project's own for the displaced fill, and `signoff run
signoff/ostrich_rwe_eco.toml --release -j 4` on run release-1.1's ECO'd
layout gave SIGNOFF PASS with 31 checks with it (run release-pending in
`runs/release-1.1.rst`, from a clone of commit dece4aa with the row added).
The row was removed again, because it described no fault of the sign-off
command (see Closed and open), and the pending list is empty, as at e3a309a.
Release 1.0's configuration was not run with the row.

Release 1.0 stays buildable. Its RTL, constraints, flow scripts, testbench,
model and sign-off configuration are the same at every later commit: `git
diff 18f26f3 HEAD -- rtl constraints flow tb model models design.json
signoff/ostrich_rwe.toml signoff/ostrich_rwe.limits.toml` changes only the
flow notes (`flow/README.rst`). `make final NUM_CORES=8` therefore rebuilds
its layout at any commit, and `make signoff-layout VARIANT=base NUM_CORES=8`
signs it off with its views and own checks; run release-1.1 did so and read
release-1.0's figures again. Release 1.0 as released, with its own view
recipe, is `git checkout 18f26f3` followed by `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`.

## What release 1.1 changed

* `STATUS[4]` reads BUSY: 1 from the first landmark beat that the engine takes
  until the `quad_last` of that ROI is taken, and over beats thrown away after
  a framing error up to their `landmark_last`; 0 when idle. It is read-only,
  not sticky and raises no interrupt (*Ostrich-RWE interface*, section Busy).
* `ID` reads 0x52574502. Its low byte is the layout revision.
* BUSY is the OR of nine state registers that release 1.0 already had, built
  from gates only, so no register, clock tree branch or scan chain changed.
* The RTL, model, unit benches and testbench changes are one patch,
  `eco/release-1.1.patch`, that make applies to a copy of the sources
  (`make eco-sources`). The main tree keeps release 1.0's sources.
* The layout change is a scripted ECO on release 1.0's routed database
  (`make eco-final`, flow variant `eco`): 12 cells and 3 pin moves from the
  change table `eco/change.tsv`, placed in the free space beside the logic
  they join, with no start cell moved.
* 46 spare groups (414 spares of nine types and 92 tie cells) stand on a
  27.864 um grid and at the control units, every logic cell within 31.2 um of
  a spare of each type (specification, section ECO readiness). Their list is
  a hand-off view, `eco/ostrich_rwe_spares.tsv`.
* The LEF abstract now opens M9 around every supply strap and gives the
  signal pins their partial metal areas (*Ostrich-RWE integration notes*,
  section LEF abstract). The views of release 1.1 come from the ECO'd layout.
* The ECO has its own sign-off configuration, `signoff/ostrich_rwe_eco.toml`,
  with release 1.0's placement, pins, pin order, outline and clock tree
  frozen, and goals that bound the cells added, removed, resized and moved
  and the nets rerouted.

## Targets and results

Figures from run release-1.1, the clean-checkout `make signoff` of commit
e3a309a (`runs/release-1.1.rst`), which signed off both layouts: release
1.1's ECO'd layout with `signoff/ostrich_rwe_eco.toml` and release 1.0's with
`signoff/ostrich_rwe.toml`. Release 1.0's column equals the figures of run
release-1.0 but where the record says otherwise.

| Target | Limit | Release 1.1 (ECO'd layout) | Release 1.0's layout |
|---|---|---|---|
| `clk_core` setup, SS, 5% OCV, SRAMs 10% | >= 0 | +24.1 ps | +24.1 ps |
| Hold, SS/TT/FF | >= 0 | +7.3 ps (FF) | +7.2 ps (FF) |
| Shift mode setup and hold | >= 0 | +82.7 ps, +7.3 ps | +102.5 ps, +7.2 ps |
| BUSY path, `fit_valid` to the read data register, SS | >= 0, whole cycle | +295.8 ps | n/a |
| Shift paths with `scan_en` free (own check) | >= 0, every scan flop clocked | +201.2 ps setup, +8.2 ps hold, 14,967 clocked, 46 spares left out | +199.8 ps, +8.2 ps, 14,967 clocked |
| `scan_en` tree at the shift clocks (own check) | >= 0, every SE pin on the tree, no slew over | +6,320.2 ps setup, +55.4 ps hold, slew 167.5 of 320 ps | +6,318.8 ps, +55.4 ps, 167.5 ps |
| Placed WNS, SS, ideal clocks | >= -36 ps | -6.5 ps (release 1.0's placement, frozen) | -6.5 ps |
| Clock insertion delay, SS | <= 380 ps | 254.7 ps | 254.6 ps |
| Clock skew, flops and SRAM clock pins (own check) | <= 60 ps | 50.5 ps (SS), 36.2 (TT), 31.1 (FF) | the same |
| SLVT share | <= 25% | 0.26% | 0.26% |
| Die, fixed at RTL freeze | <= 32,640 um2, 1.6:1 | 227.232 x 143.640 um | the same |
| Start utilization | 60% | 58.8% by the floorplan's own sum (59.0% by the floorplan check) | the same |
| Static IR drop per rail | <= 3% | 0.81% VDD, 1.01% VSS | the same |
| Routing layers | M1 to M7 | M2 to M7 | M2 to M7 |
| Router DRC, opens, shorts | 0 | 0 | 0 |
| Crop cycles, steady state | <= 12,544 / LANES + 64 = 3,200 | 3,136 (LANES = 4) | 3,136 |
| Walker-to-output latency | <= 11 cycles | 9 cycles, 12 credits and queue entries (set in the RTL: `WALK_DEPTH` and `CREDITS` in `rtl/rwe_pkg.sv`) | the same |
| Cells | about 85,000 placed | 83,078 synthesized from the patched copy (as sign-off counts them), 100,389 routed: release 1.0's 99,871 and 518 added | 81,921 synthesized, 92,823 placed, 99,871 routed |
| Power, workload at TT | (recorded) | 228.5 mW | 228.9 mW |
| Line and branch coverage | >= 90% | 99.70%, 99.19% | 99.70%, 98.98% |
| Mutants caught, all and control logic | >= 85%, >= 70% | 90% (27 of 30), 90% (18 of 20); the survivors are proved (`make eco-mutant-proofs`, in the CI run of e3a309a) | 90%, 90% (18 of 20); proved by `make mutant-proofs` in the same CI run |
| ECO: start cells moved, cells removed, resized | 0, 0, <= 20 | 0, 0, 0 | n/a |
| ECO: cells added, nets rerouted | <= 538, <= 244 | 518, 179 | n/a |
| Spare of each type within reach of every logic cell (own check) | <= 36 um | 31.2 um at most, 12.6 to 12.9 um on average | n/a |

Sign-off's size check holds the synthesized cell count to at most 1.5 times
the limits' `cells` figure of 170,000, which is set at twice the
specification's estimate because synthesis settings alone move the count by
about half. The specification's planned size, about 85,000 placed cells, is
the cells row above.

## Closed and open

Closed in run release-1.1, from commit e3a309a:

* SIGNOFF PASS with `--release` on both layouts: release 1.0's with its own
  configuration (29 checks) and the ECO'd layout with
  `signoff/ostrich_rwe_eco.toml` (31 checks, among them the frozen table
  and equivalence with the patched copy's synthesis and with the patched
  RTL). Every own check and fault run passed on both layouts, and every
  view of both read back with 0 failures.
* Every target of the table above, for both layouts.
* The ECO's goals: no start cell moved, none removed or resized, 518 cells
  added and 179 nets rerouted, within bounds written as stated sums.
* The spare field: placed, measured (every logic cell within 31.2 um of a
  spare of each type) and listed (`eco/ostrich_rwe_spares.tsv`, equal to the
  list that the run rebuilt).
* The BUSY and ID checks: each seen to fail on release 1.0's RTL on its own
  (`runs/busy-checks-on-1.0.rst`, and `make busy-checks` in CI), and passing
  on release 1.1's in sign-off's bench and gate-level runs.
* The BUSY terms: `make busy-mutants` drops each of BUSY's seven registers in
  turn from a copy of the patched RTL, and holds BUSY at 1, and every one of
  these mutants is caught (in the CI run of e3a309a). The bench's register reads catch six of them; the
  drops of `fit_valid` and `next_valid`, which hold an ROI alone for at most
  two and three cycles, are caught only by the unit bench `busy_tb`, which
  compares BUSY with the ports in every cycle. Since commit 8a08f6b it does
  the same at two lanes, where the output head's term has two parts (in the
  CI run of 21af917): the unmutated copy passes all twelve runs and
  `busy_tb`, and each of the eight drops and BUSY held at 1 are caught; the
  drops of `fit_valid`, `next_valid` and `issued[8]` (which holds alone only
  in single cycles) by `busy_tb` alone.
* The LEF abstract's supply pins: M9 is open 1 um around every strap, and the
  read-back checks it.
* The displaced fill. Sign-off's frozen `placement` keep judges that no start
  cell was moved or removed and leaves fill out by its definition; the keep
  that counts fill is `base_layers`, which a functional ECO cannot hold. So
  the 564 fill cells that the ECO's cells and the spares displaced lie outside
  release 1.1's placement freeze, and an `except` entry that names fill there
  matches nothing, as it should. The ECO lists them in its report
  (`6_eco_displaced.txt`), and the own check `scripts/eco_fill.py` compares
  the layout with that list (in `make checks VARIANT=eco` since commit
  92d4282, in this form since 8d06c9a, with a fault run in `make check-faults
  VARIANT=eco`): on run release-1.1's ECO'd layout the 96,038 fill cells that
  the ECO kept stand where they stood, no start cell has a new master, the 564
  taken out are those that the ECO lists, each of these lies under one of the
  518 added cells, and the 510 new fill cells stand only in the space that
  they left. In release 1.2, a metal-only ECO, `base_layers` judges the fill.

Open, with their figures from run release-1.1 where the row names no other
run or commit. None is a miss of a target, and `signoff/pending` is empty:

| Item | State |
|---|---|
| DRC coverage | sign-off's deck runs on 69 of the 345 windows a seed. On release 1.1's ECO'd layout 43 draws (seed 0 in run release-1.1, seeds 1 to 18 on release-1.1-rc1's build of the same layout, 24 more on run release-1.1's build) reached 342 of the 345 windows, all clean, as counted by `scripts/drc_windows.py` (run record "DRC coverage of release 1.1", `runs/drc-coverage-1.1.rst`). The windows (21,0), (22,13) and (22,14), which hold only fill, decap and tap cells, were never drawn and have had no DRC. On release 1.0's layout 32 seeds drew 309 windows by an earlier count (run release-1.0-repeat). A run of the flow's deck over the whole die did not finish (its latch-up rule alone ran over 45 minutes and 30 GB) |
| LVS | the kit has no LVS deck: sign-off traces the GDS's metal and vias to the cells' pins, and no device is extracted |
| SRAM views | the kit's SRAM has a typical Liberty view only (derated 10% either way) and an empty GDS cell, so DRC and LVS see none of its shapes |
| RTL comparison | sign-off leaves 188 of 47,506 compare points of the ECO'd netlist (187 of release 1.0's) to 20,000 random cycles; `make eco-equivalence` and `make equivalence` prove each routed netlist equal to its synthesis |
| IR drop | the flow's own analysis reads 2.42% and 2.48% against sign-off's 0.81% and 1.01%, depending on how the M9 straps are fed |
| Clock skew | 50.5 ps of the 60 ps limit at SS, set by the lanes' gated groups |

## Known weaknesses

These were found while running and testing the checks, and are not fixed:

* `scripts/check_floorplan.py` reads the kit's LEF files from its own list
  rather than the flow's settings, and takes the core as the bounding box of
  the rows. An error that it does not name is reported as a bad input with
  the exception's text, so a fault of the script itself would read as one.
* `scripts/reset_xcheck.py` applies each reset alone and both together, with
  idle traffic only and a read of ID as its only register access. In its
  register-port scenario the core leaves reset while the port is still
  unknown, a state that the specification does not define.
* `scripts/scan_shift.py` traces chains through buffers and inverters only,
  and its structure trace follows the scan input alone. Its testbench drives
  `clk_cfg` from the `clk_core` clock, and the nine-chain shape is written
  into it. A spare list only takes the listed scan flops out of the count of
  flops that must be on a chain, so a listed flop that is stitched is still
  traced and shifted, and nothing reports it.
* `scripts/scan_enable.tcl` takes `scan_en` as launched within the 2.5 ns
  test budget of each clock, with the crossed clock pairs false, and times
  it at the shift clocks only. Only its unconnected-pin fault is planted by
  `make check-faults`; its slew, inversion, parasitics and slack failures
  were seen on hand-made inputs.
* `scripts/clock_tree.tcl` takes a missing SRAM arrival as zero (the SRAM pin
  count then fails the check). `scripts/check_route.py` reads supply
  connections from the DEF's records, not from geometry.
* The timing checks and `scripts/scan_shift.py` hold a listed spare instance
  to its name and master only. Its type, place and orientation are read for
  their form and not compared with the layout. Their tests time a small
  netlist with parasitics written by the test; on a whole layout with spares
  the list has been read only on the ECO'd layout (run release-1.1, where
  each check found all 506 listed instances). `scripts/check_floorplan.py`
  takes no spare list, and its scan membership counts the flops of the
  placed DEF, which precedes the ECO.
* The hand-off timing models are written from the flow's repair constraints
  (`scan_en` free, its setup false). The LEF abstract obstructs M1 to M8 over
  the whole outline and M9 outside a 1 um clearance around the supply straps.
  Its signal pins give partial metal areas but no gate or diffusion area,
  which the kit's cell LEFs do not carry (`doc/integration.rst`).
* `scripts/abstract_lef.py` and `scripts/check_abstract.py` share one reader
  of the technology LEF and one lookup of the M9 spacing, so a fault there
  would pass the check. The route reader of `scripts/abstract_lef.py` stops
  on any DEF statement that it does not know, which a changed router could
  bring.
* The proofs of survivors 23 (24 in release 1.1's draw) and 108 check a
  property of the original, and the step from it to an unchanged output was
  reasoned from the RTL. The
  lemmas of survivor 3 are written twice, in the harness and in the
  arithmetic query, and nothing checks that the two agree.
* `scripts/check_floorplan.py`, `scripts/check_route.py` and
  `scripts/abstract_lef.py` each read DEF with a parser of their own, and
  the spare list is read by `scripts/spare_list.py` and again by
  `scripts/corner_session.tcl`, so a fix to one reader does not reach the
  others. (The three mutant scripts now share one copier of the sources,
  `scripts/source_copy.py`.)
* BUSY's end at the last quad's transfer rests on the argument of
  *Ostrich-RWE units* (section Activity), on the bench and on the unit bench
  `busy_tb`, not on a proof. At two lanes, where `u_output.issued[8]` joins
  BUSY, it rests on `make busy-mutants`, which runs a copy of the patched
  RTL with `LANES` set to 2 through the twelve bench runs and `busy_tb`; no
  layout or sign-off run was made at two lanes.
* The bench reads BUSY through the register port. A read's window spans about
  34 `clk_core` edges, so a BUSY that is wrong for a few cycles at a first
  beat or a `quad_last` is seen only when a window edge falls there, and the
  drops of `fit_valid` and `next_valid` from BUSY pass all twelve runs. Only
  the unit bench `busy_tb`, which reads BUSY inside the design, checks every
  cycle; sign-off's mutant check does not run it. The bench's three checks of
  one unit's work alone (tile_wait, last_quads, first_tile) rest on two or
  three exact reads each. The reference model gives BUSY between
  transactions and has no cycles.
* The own fill check (`scripts/eco_fill.py`) was added after run
  release-1.1 and was run on its layout (the same DEF, byte for byte, in
  this checkout's build), not within that run.
* The ECO's change table was written by hand from the patched RTL. Its
  correctness rests on equivalence with the resynthesized patched copy
  (`make eco-equivalence` and sign-off's `equiv`) and on sign-off's `rtl`
  comparison, which leaves 188 of 47,506 points to random cycles.
* Synthesis warns that in a four-state simulation from power-up the clock
  gates of the pending register set see an unknown enable until the register
  port's first access. The four-state reset check and the gate-level runs of
  sign-off both pass.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the plan: targets, clocks and resets, data flow, pipeline, timing budget, floorplan, clock tree, power, test, release 1.1 and ECO readiness |
| `doc/interface.rst` | ports, register map, transfer rules and the outcome of every collision |
| `doc/arithmetic.rst` | the bit-exact definition of every computation |
| `doc/units.rst` | unit contracts and pipeline edges |
| `doc/integration.rst` | what the SoC must provide, and the hand-off views |
| `doc/design_review.rst` | review faults, their fixes and the run that covers each, release 1.1's included |
| `flow/README.rst` | the layout flow: stages, hooks, floorplan, clock tree and the release 1.1 ECO stage |
| `tools/README.rst` | which tool runs each step, and their versions |
| `runs/` | run records, the stage table and the sign-off figures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls with an empty home
folder after installing the Python test runner and `patch`. It runs, for
release 1.0's sources:

* `signoff run --only lock,design,bench,mutants` (the testbench, twelve runs,
  and the mutants drawn from the RTL),
* the reference model's tests and the own checks' fault tests (`make model`),
* the unit testbenches (`make unit`),
* the proofs of the mutant survivors, each with a control that must fail
  (`make mutant-proofs`),
* the layout flow at full size through detailed routing and the ECO stage,
* `signoff run --early` on the placed design (`make early`),
* equivalence of the routed netlist against the RTL (`make equivalence`),
* the floorplan and scan check (`make floorplan-check`) and the routed-design
  check (`make route-check`: router DRC, slack against `signoff/pending`,
  macro legality, supply connections);

and for release 1.1:

* the patched copy of the sources (`make eco-sources`), and on it
  `signoff run signoff/ostrich_rwe_eco.toml --only lock,design,bench,mutants`,
  the model's tests (`make eco-model`), the unit testbenches (`make
  eco-unit`), release 1.1's bench on release 1.0's RTL, where each BUSY check
  and the ID check must fail on its own (`make busy-checks`), the BUSY term
  mutants at four and at two lanes (`make busy-mutants`), and the survivor
  proofs on the patched copy (`make eco-mutant-proofs`),
* the ECO stage on release 1.0's routed database (`make eco-final`),
  equivalence of the ECO'd netlist with the resynthesized patched RTL (`make
  eco-equivalence`) and the routed-design check of the ECO's layout (`make
  route-check VARIANT=eco`).

After the patched copy and the cell models, which both read, the layout
parts (with release 1.0's survivor proofs at their end) and the simulation
parts run side by side in two lanes; each line of the output starts with its
lane's name, and each part prints its time.

From a clean clone of commit 21af917 with an empty home folder, `.ci/run`
passed every part in 1,365 s (22.8 minutes) at its default of 8 threads on
the machine of run release-1.1, with a DRC window count of two processes
beside it for its first ten minutes. The layout lane took 859 s (the release
1.0 survivor proofs 432 s of it) and the simulation lane 1,364 s (the two
partial sign-off runs 305 s and 294 s, the release 1.1 survivor proofs 486 s,
the BUSY term mutants at both lane counts 228 s). Before the lanes, CI of
e3a309a took 33.6 minutes. Its routed designs read the same router slack as
run release-1.1 (release 1.0's +19.34 ps setup and +7.33 ps hold, the ECO's
+19.29 ps and +7.33 ps).

`make signoff` rebuilds every result from a clean checkout: release 1.0's
layout to GDS, the ECO, and each layout's hand-off views (`make views`,
which reads each view back). It then signs off each layout in turn (`make
signoff-layout VARIANT=base`, then `VARIANT=eco`): the whole `signoff run`
with that layout's configuration, the own checks (`make checks`) and their
fault runs (`make check-faults`). `SIGNOFF_FLAGS=--release` or `--record`
is passed to the sign-off runs. For the ECO'd layout the own checks read
the spare list, leave out its instances and say how many, and the reset
check expects ID 0x52574502 (`SPARE_LIST` and `CHECK_ID`, which `VARIANT=eco`
sets). Stages rerun only when the content of their inputs changes. `build/`
may be a link to a cache folder. `NUM_CORES` sets the thread count, and a
layout repeats exactly at a fixed count (the figures here come from runs at
8).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`,
`eco-final`, `views`, `views-check`, `image`, `bench`, `unit`, `model`,
`early`, `mutant-proofs`, `eco-equivalence`, `eco-mutant-proofs`,
`busy-checks`, `busy-mutants`; `views`,
`image`, `checks`, `check-faults` and `route-check` take `VARIANT=eco`.

## Tools

The project needs:

* `signoff` 1.6d, the sign-off command (`signoff/ostrich_rwe.toml` for
  release 1.0's layout, `signoff/ostrich_rwe_eco.toml` for release 1.1's),
* the team's synthesis, layout, simulation and equivalence tools, named with
  their versions in `tools/README.rst`, which is the only place the project
  calls them,
* OpenROAD-flow-scripts at `/opt/orfs/flow` with its ASAP7 platform, OpenROAD
  (layout picture, abstract read-back), OpenSTA (`sta`, the hand-off
  constraints and their read-back) and KLayout (GDS merge, and its Python
  module for the abstract rewrite and the GDS read-back),
* Yosys, SymbiYosys, Yices, Z3 and `patch` (the mutant proofs),
* Python 3 with pytest, Verilator (run by sign-off), and ImageMagick's
  `convert` (picture copy).

## Repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file; `models/` holds the SRAM macro's simulation model |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tb/` | the top-level testbench and its models |
| `tests/` | model tests, unit testbenches, check fault tests and the generated cases |
| `constraints/` | the SDC of every mode |
| `flow/` | layout settings and hook scripts |
| `eco/` | release 1.1: the patch of the sources, the change table, the ECO scripts and the spare list |
| `scripts/` | the own checks |
| `signoff/` | the sign-off configurations of both layouts, the locked limits and the pending list |
| `tools/` | the make include and scripts that call the team's tools |
| `runs/` | run records |
