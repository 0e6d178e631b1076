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

The routed and filled layout of run full-pass-2 (flow from commit 5e26f10),
drawn by `make image`: SRAMs in two rows along the north and south edges of
the west half, the lanes in the east half.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the plan: targets, clocks and resets, data flow, pipeline, floorplan, clock tree, power, test |
| `doc/interface.rst` | ports, register map, transfer rules and the outcome of every collision |
| `doc/arithmetic.rst` | the bit-exact definition of every computation |
| `doc/units.rst` | unit contracts and pipeline edges |
| `doc/integration.rst` | what the SoC must provide, and the hand-off views |
| `doc/design_review.rst` | review faults, their fixes and the run that covers each |
| `flow/README.rst` | the layout flow: stages, hooks, floorplan and clock tree |
| `tools/README.rst` | which tool runs each step, and their versions |
| `runs/` | run records, the stage table and the sign-off figures |

## Status

The RTL was frozen at commit ea18f79 and changed once after, for the placed
timing miss of run full-pass-1: the lanes' B1 stage was recoded (see the
specification, Floorplan and Timing budget, and `runs/b1-recoding.rst`). The
outline stayed fixed. The figures below come from run full-pass-2: the flow
from commit 5e26f10 through GDS, the whole sign-off and the own checks
(records in `runs/`). Later commits change documents, records, the pending
list and the CI's tool check, and none of the design, constraints, flow
scripts or sign-off configuration.

| Item | State |
|---|---|
| Sign-off, `func` and `shift` at SS, TT and FF | closed: SIGNOFF PASS, 28 checks passed, none failed, in two whole runs on the full-pass-2 layout, the second from commit 4be4495 with the same figures (`runs/full-pass-2.rst`) |
| Testbench, twelve runs | closed: all pass in the RTL, the synthesized and the routed netlist |
| Coverage | closed: 99.70% of lines, 98.98% of branches |
| Mutants | closed: 27 of 30 (one set aside) and 17 of 20 (one proved equivalent) in full-pass-2's draw, 18 of 20 in the second run, which set survivor 106 aside by rule; the survivors change no output, which was worked out from the RTL but not proved (`runs/mutants.rst`) |
| Own checks (clock tree, shift timing, scan shift, reset X, SLVT share, floorplan, routed design) | closed: all pass on full-pass-2, and each is seen to fail on a bad input (`tests/checks`, `make check-faults`) |
| Placed timing within -36 ps | closed: -6.5 ps at detailed placement (solver), after the B1 recoding; full-pass-1 read -38.5 ps |
| Static IR drop | closed at sign-off (1.01%); the flow's own analysis with its source model reads 2.48% |
| Size check | closed: sign-off holds the synthesized cell count to at most 1.5 times the limits' `cells` figure of 170,000, which is set at twice the specification's estimate because synthesis settings alone move the count by about half; the specification's planned size, about 85,000 placed cells, is compared with the measured counts in the table below |
| Global route | detailed routing started from 35 tracks over the adjusted capacity (free tracks remained) and ended clean |
| DRC | closed on the 69 of 345 windows that sign-off sampled; other windows not run |
| LVS | metal and vias traced to the cells' pins only: the kit has no LVS deck |

## Targets and results

| Target | Limit | full-pass-2 |
|---|---|---|
| `clk_core` setup, SS, 5% OCV, SRAMs 10% | >= 0 | +6.2 ps |
| Hold, SS/TT/FF | >= 0 | +7.3 ps (FF) |
| Shift mode setup and hold | >= 0 | +102.3 ps, +7.3 ps |
| Shift paths with `scan_en` free (own check) | >= 0, every scan flop clocked | +199.6 ps setup, +8.2 ps hold, 14,967 clocked |
| Placed WNS, SS, ideal clocks | >= -36 ps | -6.5 ps |
| Clock insertion delay, SS | <= 380 ps | 254.6 ps |
| Clock skew, flops and SRAM clock pins | <= 60 ps | 50.6 ps (SS), 36.2 (TT), 31.1 (FF) |
| SLVT share | <= 25% | 0.00% |
| Start utilization, outline ratio | 60%, 1.6:1 | 58.8% by the floorplan's own sum (59.0% by the floorplan check) in the core fixed at RTL freeze for 59.7%, 1.600 (die 227.232 x 143.640 um) |
| Static IR drop per rail | <= 3% | 0.81% VDD, 1.01% VSS |
| Routing layers | M1 to M7 | M2 to M7 |
| Router DRC, opens, shorts | 0 | 0 |
| Crop cycles, steady state | <= 12,544 / LANES + 64 = 3,200 | 3,136 (LANES = 4) |
| Walker-to-output latency | <= 11 cycles | 9 cycles, 12 credits and queue entries |
| Cells | about 85,000 placed | 81,921 synthesized (as sign-off counts them), 92,823 placed, 99,871 routed |
| Power, workload at TT | (recorded) | 228.9 mW |
| Line and branch coverage | >= 90% | 99.70%, 98.98% |

## Known weaknesses

These were found while running and testing the checks, and are not fixed:

* `scripts/check_floorplan.py` stops with a traceback, not a FAIL line, on a
  layout without rows or with macros that do not form two rows. It reads the
  kit's LEF paths and a fixed row height of its own rather than the flow's.
* `scripts/scan_shift.py` traces chains through buffers and inverters only,
  and its structure trace follows the scan input alone, so a flop that is out
  of shift is caught by the simulation and not by the trace. Its testbench
  drives `clk_cfg` from the `clk_core` clock, and the nine-chain shape is
  written into it.
* `scripts/reset_xcheck.py` asserts and releases both resets together, never
  one alone. Its port list is written into it.
* `scripts/clock_tree.tcl` writes `build/checks/clock_tree.csv` unless told
  otherwise, and takes a missing SRAM arrival as zero (the SRAM pin count
  then fails the check).
* `scripts/scan_timing.tcl` judges the scan input pins only.
* `scripts/check_route.py` reads supply connections from the DEF's records,
  not from geometry, and takes the core as the bounding box of the rows.
* The flow's own static drop analysis, with its default activity and its own
  model of the supply sources, reads 2.41% on VDD and 2.48% on VSS in
  full-pass-2 (3.57% and 3.59%, over the 3% limit, in full-pass-1). Sign-off,
  fed on the 21 M9 pin shapes of each rail at the workload's activity, reads
  0.81% and 1.01%. How the SoC feeds the M9 straps decides which is nearer,
  and the margin left under 3% depends on it.
* Sign-off's comparison of the routed netlist with the RTL leaves 187 of
  47,506 compare points (the lanes' R-stage weight product) to random runs;
  the project's own `make equivalence` proves the routed netlist equal.
* The clock skew at SS, 50.6 ps, is nearer its 60 ps limit than in
  full-pass-1 (43.7 ps).
* Synthesis warns that in a four-state simulation from power-up the clock
  gates of the pending register set see an unknown enable until the register
  port's first access. The four-state reset check and the gate-level runs of
  sign-off both pass.

## Building and testing

The test command is `make ci`, which `.ci/run` calls with an empty home
folder after installing the Python test runner. It runs:

* `signoff run --only lock,design,bench,mutants` (the testbench, twelve runs,
  and the mutants drawn from the RTL),
* the reference model's tests and the own checks' fault tests (`make model`),
* the unit testbenches (`make unit`),
* the layout flow at full size through detailed routing and the ECO stage,
* `signoff run --early` on the placed design (`make early`),
* equivalence of the routed netlist against the RTL (`make equivalence`),
* the floorplan and scan check (`make floorplan-check`) and the routed-design
  check (`make route-check`: router DRC, slack against `signoff/pending`,
  macro legality, supply connections).

From a clean checkout with an empty home folder, `.ci/run` took 25.7 minutes
at `NUM_CORES=4` (commit 64c2a80), the mutants included, and passed every
part. Its routed design read the same ECO slack as full-pass-2 at 8 threads
(+2.90 ps setup, +7.23 ps hold).

`make signoff` rebuilds every result from a clean checkout to GDS and the
hand-off views, runs the whole `signoff run signoff/ostrich_rwe.toml`, then the
own checks (`make checks`) and their fault runs on the final layout (`make
check-faults`). Stages rerun only when the content of their inputs changes.
`build/` may be a link to a cache folder. `NUM_CORES` sets the thread count
(the figures here come from runs at 8).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`,
`views`, `image`, `bench`, `unit`, `model`, `early`.

## Tools

The project needs:

* `signoff` 1.6d, the sign-off command (`signoff/ostrich_rwe.toml`),
* the team's synthesis, layout, simulation and equivalence tools, named with
  their versions in `tools/README.rst`, which is the only place the project
  calls them,
* OpenROAD-flow-scripts at `/opt/orfs/flow` with its ASAP7 platform, OpenROAD
  (for the layout picture) and KLayout (GDS merge),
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
