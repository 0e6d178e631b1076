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

![Routed layout](doc/layout.png)

The routed and filled layout of run release-1.0, drawn by `make image`
(a larger copy is `doc/layout_large.png`): SRAMs in two rows along the north
and south edges of the west half, the lanes in the east half.

## Targets and results

Figures from run release-1.0, the clean-checkout `make signoff` of commit
18f26f3 (`runs/release-1.0.rst`). Run release-1.0-repeat rebuilt and signed
off the same design from a clean checkout of commit 4fe9bb1 on a replaced
machine, and read every measured figure below again, but for the
control-logic mutants (`runs/release-1.0-repeat.rst`).

| Target | Limit | release-1.0 |
|---|---|---|
| `clk_core` setup, SS, 5% OCV, SRAMs 10% | >= 0 | +24.1 ps |
| Hold, SS/TT/FF | >= 0 | +7.2 ps (FF) |
| Shift mode setup and hold | >= 0 | +102.5 ps, +7.2 ps |
| Shift paths with `scan_en` free (own check) | >= 0, every scan flop clocked | +199.8 ps setup, +8.2 ps hold, 14,967 clocked |
| `scan_en` tree at the shift clocks (own check) | >= 0, every SE pin on the tree, no slew over | +6,318.8 ps setup, +55.4 ps hold, slew 167.5 of 320 ps |
| Placed WNS, SS, ideal clocks | >= -36 ps | -6.5 ps |
| Clock insertion delay, SS | <= 380 ps | 254.6 ps |
| Clock skew, flops and SRAM clock pins (own check) | <= 60 ps | 50.5 ps (SS), 36.2 (TT), 31.1 (FF) |
| SLVT share | <= 25% | 0.26% |
| Die, fixed at RTL freeze | <= 32,640 um2, 1.6:1 | 227.232 x 143.640 um |
| Start utilization | 60% | 58.8% by the floorplan's own sum (59.0% by the floorplan check) |
| Static IR drop per rail | <= 3% | 0.81% VDD, 1.01% VSS |
| Routing layers | M1 to M7 | M2 to M7 |
| Router DRC, opens, shorts | 0 | 0 |
| Crop cycles, steady state | <= 12,544 / LANES + 64 = 3,200 | 3,136 (LANES = 4) |
| Walker-to-output latency | <= 11 cycles | 9 cycles, 12 credits and queue entries (set in the RTL: `WALK_DEPTH` and `CREDITS` in `rtl/rwe_pkg.sv`) |
| Cells | about 85,000 placed | 81,921 synthesized (as sign-off counts them), 92,823 placed, 99,871 routed |
| Power, workload at TT | (recorded) | 228.9 mW |
| Line and branch coverage | >= 90% | 99.70%, 98.98% |
| Mutants caught, all and control logic | >= 85%, >= 70% | 90% (27 of 30), 85% (17 of 20); the six survivors are proved. release-1.0-repeat: 90%, 90% (18 of 20) |

Sign-off's size check holds the synthesized cell count to at most 1.5 times
the limits' `cells` figure of 170,000, which is set at twice the
specification's estimate because synthesis settings alone move the count by
about half. The specification's planned size, about 85,000 placed cells, is
the row above.

## Release 1.0

Release 1.0 is commit 18f26f3, tagged `v1.0`. Run release-1.0 signed it off
from a clean checkout with an empty build folder: `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release` gave SIGNOFF PASS with 29 checks passed and none
open, and every own check and fault run passed. Later commits add the proof
of survivor 3, run all six survivor proofs in `make mutant-proofs` and CI,
and add records and documents. None of them changes the RTL, the
constraints, the flow, the view recipe or the sign-off configuration.

Run release-1.0-repeat repeated the release sign-off on a replaced machine:
a clean checkout of commit 4fe9bb1 with an empty build folder, `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release`, SIGNOFF PASS with 29 checks, every own
check and fault run passing, in 30 minutes 49 seconds. The layout and its
figures repeated release-1.0's, and the sign-off's DRC was drawn with 31
more seeds on it.

Closed: every sign-off check in `func` and `shift` at SS, TT and FF, the
own checks, the placed timing target, the size and outline goals, the
hand-off views with their read-back (`doc/integration.rst`), and the six
mutant survivors (`runs/mutants.rst`). `signoff/pending` is empty.

Open, with their figures from run release-1.0, and for DRC from the 32
draws of run release-1.0-repeat on the same layout. None is a miss of a
target, so `signoff/pending` holds no row:

| Item | State |
|---|---|
| DRC coverage | sign-off's deck runs on a sample of 69 of the 345 windows; 32 seeds drew 309 distinct windows, all clean, and the other 36 were never checked. A run of the flow's deck over the whole die did not finish (its latch-up rule alone ran over 45 minutes and 30 GB) |
| LVS | the kit has no LVS deck: sign-off traces the GDS's metal and vias to the cells' pins, and no device is extracted |
| SRAM views | the kit's SRAM has a typical Liberty view only (derated 10% either way) and an empty GDS cell, so DRC and LVS see none of its shapes |
| RTL comparison | sign-off leaves 187 of 47,506 compare points to 20,000 random cycles; `make equivalence` proves the routed netlist equal to the RTL |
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
  netlist with parasitics written by the test, and the spare list has been
  read with a DEF only on copies of release 1.0's layout, which holds no
  spare cells. `scripts/check_floorplan.py` takes no spare list, and its scan
  membership counts the flops of the placed DEF, which precedes the ECO.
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
* The proofs of survivors 23 and 108 check a property of the original, and
  the step from it to an unchanged output was reasoned from the RTL. The
  lemmas of survivor 3 are written twice, in the harness and in the
  arithmetic query, and nothing checks that the two agree.
* `scripts/check_floorplan.py`, `scripts/check_route.py` and
  `scripts/abstract_lef.py` each read DEF with a parser of their own, the
  spare list is read by `scripts/spare_list.py` and again by
  `scripts/corner_session.tcl`, and `tools/mutant_equivalence.py` and
  `scripts/mutant_proof.py` each copy and patch the sources with their own
  function, so a fix to one copy does not reach the other.
* Synthesis warns that in a four-state simulation from power-up the clock
  gates of the pending register set see an unknown enable until the register
  port's first access. The four-state reset check and the gate-level runs of
  sign-off both pass.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the plan: targets, clocks and resets, data flow, pipeline, timing budget, floorplan, clock tree, power, test |
| `doc/interface.rst` | ports, register map, transfer rules and the outcome of every collision |
| `doc/arithmetic.rst` | the bit-exact definition of every computation |
| `doc/units.rst` | unit contracts and pipeline edges |
| `doc/integration.rst` | what the SoC must provide, and the hand-off views |
| `doc/design_review.rst` | review faults, their fixes and the run that covers each |
| `flow/README.rst` | the layout flow: stages, hooks, floorplan and clock tree |
| `tools/README.rst` | which tool runs each step, and their versions |
| `runs/` | run records, the stage table and the sign-off figures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls with an empty home
folder after installing the Python test runner. It runs:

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
  macro legality, supply connections).

From a clean checkout with an empty home folder, `.ci/run` took 14.7
minutes at its default of 8 threads on the machine of run
release-1.0-repeat (commit 150317e, whose files equal those of 4fe9bb1) and
passed every part; on the earlier machine it took 46.6 minutes at
`NUM_CORES=4` (commit e473597), of which the mutant proofs took about 18.
Both read the same ECO slack on the routed design as release-1.0 (+19.34 ps
setup, +7.33 ps hold).

`make signoff` rebuilds every result from a clean checkout to GDS and the
hand-off views (`make views`, which reads each view back), runs the whole
`signoff run signoff/ostrich_rwe.toml`, then the own checks (`make checks`)
and their fault runs on the final layout (`make check-faults`).
`SIGNOFF_FLAGS=--release` or `--record` is passed to the sign-off run.
For a layout with spare cells, `SPARE_LIST` names the ECO's spare list,
whose instances the clock-tree, shift, `scan_en` and scan shift checks and
their fault runs leave out, and `CHECK_ID` gives the value that the layout's
ID register reads (0x52574501, release 1.0's, by default).
Stages rerun only when the content of their inputs changes. `build/` may be
a link to a cache folder. `NUM_CORES` sets the thread count, and a layout
repeats exactly at a fixed count (the figures here come from runs at 8).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`,
`views`, `views-check`, `image`, `bench`, `unit`, `model`, `early`,
`mutant-proofs`.

## Tools

The project needs:

* `signoff` 1.6d, the sign-off command (`signoff/ostrich_rwe.toml`),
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
| `scripts/` | the own checks |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `tools/` | the make include and scripts that call the team's tools |
| `runs/` | run records |
