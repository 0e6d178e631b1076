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

Release 1.2's routed layout from run release-1.2 (`make image
VARIANT=metal`, larger in `doc/layout_large.png`): SRAMs in two rows along
the north and south edges of the west half, lanes in the east half. The
ECO's cells and spares are too small to see.

## Releases

A clone carries no tag, so each release is named by its commit. Each was
signed off by a clean-checkout `make signoff NUM_CORES=8` with
`SIGNOFF_FLAGS` holding `--release`, from an empty build folder.

| Version | Commit | Signed off by | What it is |
|---|---|---|---|
| 1.0 | 18f26f3 | run release-1.0; again, on its layout, by release-1.0-repeat, release-1.1 and release-1.2 | the block as first released, ID 0x52574501 |
| 1.1 | e3a309a | run release-1.1; again, on its layout, by release-1.2 | release 1.0's layout with a functional ECO and a spare field, ID 0x52574502 |
| 1.2 | b8f1cae | run release-1.2 | release 1.1's layout with a metal-only ECO from spares, ID 0x52574503 |

Later commits change records and documents only. What each release changed, and
how an earlier release is rebuilt, are in *Ostrich-RWE integration notes*,
section Releases.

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

Every figure comes from run release-1.2, the clean-checkout `make signoff`
of commit b8f1cae, on release 1.2's layout (`signoff/ostrich_rwe_metal.toml`),
unless its row names another source. The same run signed off release 1.1's
layout (`signoff/ostrich_rwe_eco.toml`) and release 1.0's
(`signoff/ostrich_rwe.toml`), whose figures are given as "1.1" or "1.0"
where they differ. Rows marked "own check" come from that run's `make
checks` and `make metal-figures`, and the placed WNS, start utilization and
placed cells from the flow's reports of that run's rebuild of release 1.0.
The latency row and the survivor proofs come from the CI run of b8f1cae.

| Target | Limit | Release 1.2 |
|---|---|---|
| `clk_core` setup, SS, 5% OCV, SRAMs 10% | >= 0 | +24.1 ps |
| Hold, SS/TT/FF | >= 0 | +7.3 ps at FF (1.0: +7.2) |
| Shift setup, hold | >= 0 | +33.4 ps, +7.3 ps (1.1: +82.7 ps; 1.0: +102.5 ps, +7.2 ps) |
| New paths of release 1.2 in both modes at SS and FF (own check) | >= 0 | +10.3 ps setup, +31.7 ps hold |
| Sinks of the rerouted clock leaf (own check) | >= 0 | +59.6 ps setup, +10.8 ps hold |
| Shift paths, `scan_en` free (own check) | >= 0, every scan flop clocked | +198.5 ps, +8.2 ps, 14,968 clocked (1.1: +201.2 ps; 1.0: +199.8 ps) |
| `scan_en` tree, shift clocks (own check) | >= 0, every SE pin on it, no slew over | +6,317.5 ps, +55.4 ps, slew 167.5 of 320 ps (1.1: +6,320.2 ps; 1.0: +6,318.8 ps) |
| Placed WNS, SS, ideal clocks | >= -36 ps | -6.5 ps (release 1.0's placement, frozen) |
| Insertion delay, SS | <= 380 ps | 254.6 ps (1.1: 254.7) |
| Skew, flops and SRAM clock pins (own check) | <= 60 ps | 50.5 ps SS, 36.2 TT, 31.1 FF |
| SLVT share | <= 25% | 0.26% |
| Die, fixed at RTL freeze | <= 32,640 um2, 1.6:1 | 227.232 x 143.640 um |
| Start utilization | 60% | 58.8% (59.0% by the floorplan check) |
| Static IR drop per rail | <= 3% | 0.81% VDD, 1.01% VSS |
| Routing layers | M1 to M7 | M2 to M7 |
| Router DRC, opens, shorts | 0 | 0 |
| Crop cycles, steady state | <= 12,544 / LANES + 64 = 3,200 | 3,136 (LANES = 4) |
| Walker-to-output latency | <= 11 cycles | 9, with 12 credits and queue entries (unit bench `lanes_tb`, CI of b8f1cae) |
| Cells | about 85,000 placed | 82,326 synthesized (patched copy), 100,389 routed (1.0: 81,921, 92,823 placed) |
| Power, workload at TT | recorded | 228.5 mW (1.0: 228.9) |
| Line and branch coverage | >= 90% | 99.70%, 99.19% (1.0: 98.98% of branches) |
| Mutants caught, all and control | >= 85%, >= 70% | 90% (27 of 30), 90% (18 of 20); release 1.1's survivors, proved on its copy (CI of b8f1cae) |
| ECO: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 |
| ECO: nets rerouted | <= 30 | 25 |
| Spare of each type near every logic cell, free list (own check) | <= 36 um | 31.2 um at most |

## Closed and open

Closed in run release-1.2 (commit b8f1cae) unless another run is named:

* SIGNOFF PASS with `--release` on all three layouts (29, 31 and 31 checks), with
  every view read-back and fault run passing, and every own check but the
  reset X check on release 1.2 (below).
* Every target above on each layout, and the goals of both ECOs.
* Release 1.2 from spares alone: no cell changed, `base_layers` frozen, the
  routed netlist equal to the patched RTL (sign-off's `equiv` and `rtl`, and
  `make metal-equivalence` in the CI run of b8f1cae).
* The IDLE checks, each seen failing on release 1.1's RTL and passing on
  release 1.2's (`make idle-checks`), and all twelve IDLE mutants caught by
  the unit benches (`make idle-mutants`).
* Release 1.2's chain order, handed off and shifted through by the scan
  shift check.
* Release 1.1's BUSY checks, spare field and fill check, as in run record
  "Release 1.1".

Open, with figures from run release-1.2 unless another run is named, none a
miss of a target. The two misses of the project's own checks stand in
`signoff/pending` (added after run release-1.2, which ran with the list
empty); sign-off itself has no open item:

* `project:checks:reset_xcheck`: the own reset X check fails on release 1.2
  in its register-port scenario, where the core leaves reset while the port
  is still unknown. An unknown write can set IDLE, so `irq` is unknown in
  444 of 504 samples. The interface now requires the port's reset at
  power-up, the check stays in unchanged, and `make signoff` fails on it
  (exit 2).
* `project:idle-mutants:term_registered_enable`: the bench misses one IDLE
  mutant (`irq` one edge late after a write of bit 4), caught in 0 of 5
  runs; only the unit benches catch it.
* DRC is sampled: 69 windows a run. 43 draws reached 342 of the 345
  windows of release 1.1's layout (runs release-1.1 and release-1.1-rc1,
  run record "DRC coverage of release 1.1"). Release 1.2's layout had the
  seed-0 draw of run release-1.2 only.
* The kit has no device-level LVS deck.
* The SRAM has a typical Liberty view only and an empty GDS cell.
* Sign-off's RTL comparison leaves 187 of 47,509 points to random cycles.
* The flow's own IR-drop analysis reads 2.42% and 2.48% on each layout.
* Clock skew is 50.5 of 60 ps at SS.

The detail and reasons of each item, and the known weaknesses of the own
checks, are in *Ostrich-RWE integration notes*, sections Sign-off state,
Caveats and Known weaknesses.

## Building and testing

`make ci` is the test command, which `.ci/run` calls with an empty home
folder. In two lanes it runs sign-off's lock, design, bench and coverage on
the sources of each release and its mutants on release 1.2's, the model
tests, unit benches, mutant proofs and the BUSY and IDLE checks and
mutants, and the flow at full size through both ECO stages with
equivalence, floorplan and route checks of each routed netlist.

`make signoff` rebuilds every layout from a clean checkout, with the views,
and signs off each one: the whole `signoff run`, the own checks and their
fault runs, and release 1.2's figures. Sign-off's mutants of releases 1.0
and 1.1 run only here. `SIGNOFF_FLAGS` passes `--release` or `--record`,
`NUM_CORES` sets the thread count (the figures here are at 8), and
`VARIANT=eco` or `metal` points the views, checks and picture at release
1.1's or 1.2's layout. `runs/README.rst`, section Making the runs, lists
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
