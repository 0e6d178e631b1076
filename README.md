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

Release 1.1's routed layout from run release-1.1 (`make image
VARIANT=eco`, larger in `doc/layout_large.png`): SRAMs in two rows along the
north and south edges of the west half, lanes in the east half. The ECO's
cells and spares are too small to see.

## Releases

A clone carries no tag, so each release is named by its commit. Both were
signed off by a clean-checkout `make signoff NUM_CORES=8` with
`SIGNOFF_FLAGS` holding `--release`, from an empty build folder.

| Version | Commit | Signed off by | What it is |
|---|---|---|---|
| 1.0 | 18f26f3 | run release-1.0; repeated as release-1.0-repeat (commit 4fe9bb1) and, on its layout, by release-1.1 | the block as first released, ID 0x52574501 |
| 1.1 | e3a309a | run release-1.1 | release 1.0's layout with a functional ECO and a spare field, ID 0x52574502 |

Later commits change records, documents, CI and test scripts and add the
own fill check. The RTL, patch, constraints, layout and ECO scripts and the
sign-off configurations are those of e3a309a. What each release changed, and how release 1.0 is rebuilt, are in
*Ostrich-RWE integration notes*, section Releases.

## Release 1.2

Release 1.2, a metal-only ECO on release 1.1's layout that adds the IDLE
interrupt enable (IRQ_ENABLE bit 4) and ID 0x52574503, is in preparation.
It has no run yet, and no figure in this README comes from it.

## Targets and results

Figures from run release-1.1, the clean-checkout `make signoff` of commit
e3a309a, on release 1.1's ECO'd layout (`signoff/ostrich_rwe_eco.toml`).
The same run signed off release 1.0's layout (`signoff/ostrich_rwe.toml`),
whose figure is given as "1.0" where it differs. Release 1.0's figures equal
run release-1.0's but where its record says otherwise.

| Target | Limit | Release 1.1 |
|---|---|---|
| `clk_core` setup, SS, 5% OCV, SRAMs 10% | >= 0 | +24.1 ps |
| Hold, SS/TT/FF | >= 0 | +7.3 ps at FF (1.0: +7.2) |
| Shift setup, hold | >= 0 | +82.7 ps, +7.3 ps (1.0: +102.5, +7.2) |
| BUSY path to its read data register, SS | >= 0, whole cycle | +295.8 ps |
| Shift paths, `scan_en` free (own check) | >= 0, every scan flop clocked | +201.2 ps, +8.2 ps, 14,967 clocked (1.0: +199.8 ps) |
| `scan_en` tree, shift clocks (own check) | >= 0, every SE pin on it, no slew over | +6,320.2 ps, +55.4 ps, slew 167.5 of 320 ps (1.0: +6,318.8 ps) |
| Placed WNS, SS, ideal clocks | >= -36 ps | -6.5 ps (release 1.0's placement, frozen) |
| Insertion delay, SS | <= 380 ps | 254.7 ps (1.0: 254.6) |
| Skew, flops and SRAM clock pins (own check) | <= 60 ps | 50.5 ps SS, 36.2 TT, 31.1 FF |
| SLVT share | <= 25% | 0.26% |
| Die, fixed at RTL freeze | <= 32,640 um2, 1.6:1 | 227.232 x 143.640 um |
| Start utilization | 60% | 58.8% (59.0% by the floorplan check) |
| Static IR drop per rail | <= 3% | 0.81% VDD, 1.01% VSS |
| Routing layers | M1 to M7 | M2 to M7 |
| Router DRC, opens, shorts | 0 | 0 |
| Crop cycles, steady state | <= 12,544 / LANES + 64 = 3,200 | 3,136 (LANES = 4) |
| Walker-to-output latency | <= 11 cycles | 9, with 12 credits and queue entries |
| Cells | about 85,000 placed | 83,078 synthesized (patched copy), 100,389 routed: 99,871 and 518 added (1.0: 81,921, 92,823 placed) |
| Power, workload at TT | recorded | 228.5 mW (1.0: 228.9) |
| Line and branch coverage | >= 90% | 99.70%, 99.19% (1.0: 98.98% of branches) |
| Mutants caught, all and control | >= 85%, >= 70% | 90% (27 of 30), 90% (18 of 20), survivors proved in CI |
| ECO: start cells moved, removed, resized | 0, 0, <= 20 | 0, 0, 0 |
| ECO: cells added, nets rerouted | <= 538, <= 244 | 518, 179 |
| Spare of each type near every logic cell (own check) | <= 36 um | 31.2 um at most |

## Closed and open

Closed in run release-1.1 (commit e3a309a) unless another run is named:

* SIGNOFF PASS with `--release` on both layouts (29 and 31 checks), with
  every own check, fault run and view read-back passing.
* Every target above on both layouts, and the ECO's goals.
* The spare field, placed, measured and listed (`eco/ostrich_rwe_spares.tsv`).
* The BUSY and ID checks, each seen failing on release 1.0 (run record "BUSY
  and ID checks on release 1.0"), and every BUSY term mutant caught, at four
  lanes in the CI run of e3a309a and at two in that of 21af917.
* M9 opened around every supply strap in the LEF abstract.
* The displaced fill, outside the placement freeze by definition, checked by
  `scripts/eco_fill.py` (commit 8d06c9a) on run release-1.1's layout.

Open, with figures from run release-1.1 unless a record is named, none a
miss of a target, and `signoff/pending` empty:

* DRC: 43 draws on release 1.1's layout reached 342 of the 345 windows, all
  clean (run record "DRC coverage of release 1.1").
* The kit has no device-level LVS deck.
* The SRAM has a typical Liberty view only and an empty GDS cell.
* Sign-off's RTL comparison leaves 188 of 47,506 points to random cycles.
* The flow's own IR-drop analysis reads 2.42% and 2.48%.
* Clock skew is 50.5 of 60 ps at SS.

The detail and reasons of each item, and the known weaknesses of the own
checks, are in *Ostrich-RWE integration notes*, sections Sign-off state,
Caveats and Known weaknesses.

## Building and testing

`make ci` is the test command, which `.ci/run` calls with an empty home
folder. On release 1.0's sources and again on release 1.1's patched copy it
runs the partial sign-off (`--only lock,design,bench,mutants`), the model
tests, the unit benches and the survivor proofs, and on the patched copy
also the BUSY checks and BUSY term mutants. It runs the own checks' fault
tests, the flow at full size through routing and then the ECO stage, `make
early`, equivalence of both routed netlists, and the floorplan and route
checks.

`make signoff` rebuilds every layout from a clean checkout, the ECO and the
hand-off views included, and signs off each one: the whole `signoff run`,
the own checks (`make checks`) and their fault runs (`make check-faults`).
`SIGNOFF_FLAGS` passes `--release` or `--record`, and `NUM_CORES` sets the
thread count (the figures here are at 8).

The parts of both, their variables, CI's lanes and the other targets are
listed in `runs/README.rst`, section Making the runs.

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
| `flow/README.rst` | the layout flow and the release 1.1 ECO stage |
| `runs/` | run records, stage tables, sign-off figures |
| `rtl/`, `models/` | the RTL, one module per file; the SRAM model |
| `model/`, `tb/`, `tests/` | reference model, testbench, tests and cases |
| `constraints/`, `scripts/` | the SDC of every mode; the own checks |
| `eco/` | release 1.1's patch, change table, ECO scripts, spare list |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `tools/` | the make include and scripts that call the team's tools |
