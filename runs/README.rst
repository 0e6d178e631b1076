Runs
====

Each record below covers a run that decided something. The newest full run
is release-2.0, the clean-checkout ``make signoff`` of commit 541bf49, which
rebuilt and signed off the layouts of releases 1.0, 1.1 and 1.2 again and
the release 2.0 speed grade's for the first time (run record "Release
2.0"). Before it, the newest was release-1.2, the clean-checkout ``make signoff`` of commit b8f1cae, which
rebuilt release 1.0's layout and release 1.1's ECO and signed both off
again, then ran the release 1.2 metal-only ECO on release 1.1's layout and
signed it off. Release 1.1's release run is release-1.1 (commit e3a309a).
Release 1.0's release run is release-1.0, the clean-checkout ``make
signoff`` of commit 18f26f3, repeated as release-1.0-repeat on a replaced
machine from commit 4fe9bb1. Release-1.0's stages repeat full-pass-2 (commit 5e26f10) exactly up
to the routed ECO, so the first stage table gives full-pass-2's figures with
release-1.0's ECO and final rows beside them; the second keeps those of
full-pass-1 (commit ea18f79), before the B1 recoding. Their figures come
from the flow's stage metrics and logs of each run.

Records
-------

========================== ==========================================================
Record                     Decision
========================== ==========================================================
``lane-count.rst``         four gather lanes, from the synthesis counts at 2 and 4
``first-layout.rst``       north pins kept off the SRAM pin channels (M5 markers)
``full-pass.rst``          the first full pass: layout to GDS and the whole sign-off
``mutants.rst``            new case data for two survivors, and why the others change no output
``b1-recoding.rst``        taps Booth-coded as signed values in B1, after the placed miss
``full-pass-2.rst``        the recoded lanes to GDS on the fixed outline, and the whole sign-off
``release-1.0.rst``        20 ps of setup kept by the routed ECO; clean-checkout release sign-off
``release-1.0-repeat.rst`` the release sign-off repeated from a clean checkout on a replaced machine
``busy-checks-on-1.0.rst`` each release 1.1 BUSY check and the ID check seen failing on release 1.0
``release-1.1.rst``        the release 1.1 ECO and both layouts signed off from a clean checkout
``drc-coverage-1.1.rst``   DRC draws on the ECO'd layout until 342 of 345 windows were reached
``drc-coverage-2.0.rst``   DRC draws on the grade's layout: 286 of 345 windows reached, 41 with logic not
``release-1.2.rst``        the metal-only ECO from spares, and all three layouts signed off from a clean checkout
``release-2.0-timing.rst`` release 1.2's layout timed at 666 ps: failing classes, causes, fixes
``release-2.0.rst``        the 666 ps grade's attempts, and all four layouts signed off from a clean checkout
``fit-latency.rst``        an ROI's fit on an idle engine measured, and listed as a miss
========================== ==========================================================

``signoff.csv`` holds the figures of the last recorded sign-off run of each
configuration (written by ``signoff run --record``: rows ``ostrich_rwe`` from
the recording before release-1.0, rows ``ostrich_rwe_eco`` from run eco-record
of release 1.1, rows ``ostrich_rwe_metal`` from the recording before
release-1.2, rows ``ostrich_rwe_grade`` from the recording on the grade's
layout of commit baea70b, which run release-2.0 rebuilt byte for byte), and ``clock_tree.csv`` the insertion delay and skew
over every ``clk_core`` flop and SRAM clock pin at each corner on release
1.0's layout (written by ``scripts/clock_tree.tcl`` in ``make checks``, and
written again unchanged in run release-1.1). On the ECO'd layout the same
check reads 254.7 ps for the latest flop at SS and otherwise the same
figures (run record "Release 1.1").

Making the runs
---------------

CI runs ``make ci``, which ``.ci/run`` calls with an empty home folder after
installing the Python test runner and ``patch``. For the release 2.0 grade
it runs:

* the patched copy of the sources (``make grade-sources``), and on it
  ``signoff run signoff/ostrich_rwe_grade.toml --only
  lock,design,bench,coverage,mutants``, the model's tests (``make
  grade-model``) and the unit benches with ``irq_tb`` (``make grade-unit``),
* ``signoff run --early`` on the grade's placed design (``make early
  VARIANT=grade``), the grade's flow at full size through detailed routing
  and its ECO (``make route VARIANT=grade``), equivalence of the routed
  netlist with the RTL after the gate copies are merged (``make equivalence
  VARIANT=grade``), and the floorplan and routed-design checks (``make
  floorplan-check`` and ``route-check`` with ``VARIANT=grade``).

For release 1.0's sources it runs ``signoff run --only
lock,design,bench,coverage``, the reference model's tests and the own
checks' fault tests (``make model``), the unit testbenches (``make unit``)
and the proofs of the mutant survivors, each with a control that must fail
(``make mutant-proofs``). For release 1.1's it runs the patched copy (``make
eco-sources``) and on it ``signoff run signoff/ostrich_rwe_eco.toml --only
lock,design,bench,coverage``, ``make eco-model``, ``eco-unit``,
``busy-checks``, ``busy-mutants`` and ``eco-mutant-proofs``. For release
1.2's it runs the copy with both patches (``make metal-sources``) and on it
``signoff run signoff/ostrich_rwe_metal.toml --only
lock,design,bench,coverage``, ``make metal-model``, ``metal-unit``,
``idle-checks`` and ``idle-mutants``.

The layout parts of releases 1.0 to 1.2 (their flows and ECOs, ``early``,
equivalence, floorplan and route checks) and the sign-off mutants of all
three run in ``make signoff`` only, since commit 40a5479.

After the patched copies and the cell models, which both lanes read, the
layout parts (with release 1.0's survivor proofs at their end) and the
simulation parts run side by side in two lanes. Each line of the output
starts with its lane's name, and each part prints its time. CI's times are
given in the record of the release that they belong to.

``make signoff`` rebuilds every result from a clean checkout: release 1.0's
layout to GDS, both ECOs, the grade's layout, and each layout's hand-off views (``make views``,
which reads each view back). It then signs off each layout in turn (``make
signoff-layout VARIANT=grade``, then ``VARIANT=base``, ``VARIANT=eco`` and
``VARIANT=metal``):
the whole ``signoff run`` with that layout's configuration, the own checks
(``make checks``) and their fault runs (``make check-faults``), for each
layout its equivalence, for release 1.2 its figures, IDLE checks and IDLE
mutants, and for the grade its figures (``make grade-figures``: the clock
arrival at the gated groups and the enable path's slack) and its IDLE
mutants (``make grade-idle-mutants``). ``SIGNOFF_FLAGS=--release``
or ``--record`` is passed to the sign-off runs. For the ECO'd layouts the
own checks read the spare list, leave out its instances and say how many,
and the reset check expects that release's ID; for release 1.2 they read its
chain order (``SPARE_LIST``, ``CHECK_ID`` and ``CHAIN_ORDER``, which
``VARIANT`` sets). Stages rerun only when the content of their inputs
changes, and ``build/`` may be a link to a cache folder. ``NUM_CORES`` sets
the thread count, and a layout repeats exactly at a fixed count. The
figures of these records come from runs at 8.

Other targets are ``make synth``, ``floorplan``, ``place``, ``cts``,
``route``, ``final``, ``eco-final``, ``views``, ``views-check``, ``image``,
``bench``, ``unit``, ``model``, ``early``, ``mutant-proofs``,
``eco-equivalence``, ``eco-mutant-proofs``, ``busy-checks``,
``busy-mutants``, ``metal-final``, ``metal-synth``, ``metal-equivalence``,
``metal-figures``, ``idle-checks``, ``idle-mutants``, ``grade-sources``,
``grade-model``, ``grade-unit``, ``grade-baseline``, ``grade-timing``,
``grade-figures`` and ``grade-idle-mutants``. ``views``, ``image``,
``checks``, ``check-faults`` and ``route-check`` take ``VARIANT=eco``,
``metal`` or ``grade``, and the flow's stages, ``equivalence``, ``early``
and ``floorplan-check`` take ``VARIANT=grade``.

Stage table, release 2.0 grade
------------------------------

Run release-2.0's build of the grade (commit 541bf49, 8 threads), at
666 ps, with the settings of full-pass-2 below. WNS, TNS and hold come from
the flow's stage metrics, except at the clock tree, whose metrics are read
before its repair, where they are the repair's own final row, and at the
detailed route and the ECO, where they are the ECO's readings on its own
extraction before and after its repair. Area and cells are those of the
standard cells and macros without fill; the final count includes taps and
ties.

============================ ========= ========== ========= ============= ========== ========== ========
Stage                        WNS (ps)  TNS (ps)   Hold (ps) GR overflow   DRC        Area (um2) Cells
============================ ========= ========== ========= ============= ========== ========== ========
Synthesis                    n/a       n/a        n/a       n/a           n/a        n/a        83,998
Floorplan, with scan flops   +22.5     0          -15.7     n/a           n/a        17,423     85,212
Global placement             -7.5      -16.4      -18.8     n/a           n/a        19,015     94,742
Placement repair (resizing)  -13.3     -111.1     -15.0     n/a           n/a        19,017     94,760
Detailed placement           -21.7     -58.5      -15.3     n/a           0 (place)  19,017     94,760
Clock tree and repair        -10.0     -162.8     +5.0      n/a           0 (place)  19,198     95,596
Global route and repair      +5.27     0          +5.25     45 tracks     n/a        20,083     105,266
Detailed route               +11.46    0          +4.50     n/a           3          n/a        n/a
ECO (routes the 3 again)     +18.60    0          +7.14     n/a           0          n/a        n/a
Final                        +15.75    0          +6.94     n/a           0          20,203     106,776
============================ ========= ========== ========= ============= ========== ========== ========

Notes:

* Placed WNS, -21.7 ps, meets 5% of the 666 ps period (-33 ps). The
  global placement's own timing-driven pass read -18.0 ps.
* The global route leaves 45 tracks of overflow on 45 gcell edges, none
  short of tracks, as release 1.0's left 35; the detailed route opened all
  but three end-of-line markers at SRAM bank 9's read data pins, which the
  ECO routed again (run record "Release 2.0", attempt 3f).
* Sign-off reads +18.7 ps setup and +7.4 ps hold on the final layout.

Stage table, full-pass-2
------------------------

As for full-pass-1 below: setup at SS, hold at the worst of SS and FF, 5%
OCV, the SRAMs' 10% derate, 21 ps (setup) and 8 ps (hold) uncertainty, ideal
clocks up to and including placement, area of the standard cells and the
macros (4,494.3 um2) without fill.

============================ ========= ========== ========= ============= ========== ========== ========
Stage                        WNS (ps)  TNS (ps)   Hold (ps) GR overflow   DRC        Area (um2) Cells
============================ ========= ========== ========= ============= ========== ========== ========
Synthesis (estimate)         +5        0          n/a       n/a           n/a        17,077     81,937
Floorplan, with scan flops   +43.7     0          -20.1     n/a           n/a        17,227     83,274
Global placement             -130.1    -247.4     -19.1     n/a           n/a        18,820     92,808
Placement repair (resizing)  -8.6      -15.2      -15.1     n/a           n/a        18,821     92,823
Detailed placement           -6.5      -6.5       -15.3     n/a           0 (place)  18,821     92,823
Clock tree and repair        -21.7     -21.7      +5.2      n/a           0 (place)  19,703     101,651
Global route and repair      -7.9      -7.9       +5.1      35 tracks     n/a        19,856     102,985
Detailed route               +2.71     0          +0.98     n/a           0          n/a        n/a
ECO (hold, resizing)         +2.90     0          +7.23     n/a           0          n/a        n/a
Final                        +3.32     0          +8.02     n/a           0          19,975     99,871
ECO, release-1.0             +19.34    0          +7.33     n/a           0          n/a        n/a
Final, release-1.0           +19.34    0          +8.07     n/a           0          19,974     99,871
============================ ========= ========== ========= ============= ========== ========== ========

Notes:

* Placed WNS meets the -36 ps target with 29.5 ps to spare. The worst
  placed endpoint is the solver's ``point_u_minus_v`` register; the lanes' B1
  rows read +2.4 ps and B2 +9.7 ps (run record "B1 recoding").
* Global placement reads -130.1 ps before the placer's own repair; the
  repair row is the database after it. Full-pass-1 had no such row.
* The clock tree row is the database after the post-tree repair, read with
  the placement parasitics; its worst path is ``landmark_valid`` to the
  binding clock gate's enable, as in full-pass-1. The final row is the flow's
  own final report; the cell count there is the routed netlist without taps,
  fill and decaps (``scripts/vt_share.py``), and the earlier counts are every
  instance but fill.
* The ECO of full-pass-2 needed no SLVT swap, and its routed netlist is all
  LVT. The ECO of release-1.0 keeps 20 ps of setup in hand: it swapped 234
  cells to SLVT (0.26% of the cells) and downsized 27, and routed 4,638 nets
  again with no router violation (run record "Release 1.0").
* Global routing ended with 35 tracks over the adjusted capacity on 35 gcell
  edges, 31 of them on M6. Every such edge still had free tracks, and the
  tightest gcell was at 95% of what detailed routing can fill. Detailed
  routing ended with no marker.

Stage table, full-pass-1
------------------------

Setup and hold are at SS for setup and at the worst of SS and FF for hold,
with 5% OCV, the SRAMs' 10% derate and 21 ps (setup) and 8 ps (hold)
uncertainty. Up to and including placement the clocks are ideal. Area is the
standard cells' and the macros' (4,494.3 um2), without fill.

============================ ========= ========== ========= ============= ========== ========== ========
Stage                        WNS (ps)  TNS (ps)   Hold (ps) GR overflow   DRC        Area (um2) Cells
============================ ========= ========== ========= ============= ========== ========== ========
Synthesis (estimate)         +3        0          n/a       n/a           n/a        17,382     86,678
Floorplan, with scan flops   +15.9     0          -15.7     n/a           n/a        17,469     87,768
Global placement             -43.0     -1,209     -18.8     n/a           n/a        19,154     98,005
Detailed placement           -38.5     -3,379     -15.4     n/a           0 (place)  19,156     98,017
Clock tree and repair        -18.5     -227       +5.4      n/a           0 (place)  19,326     98,775
Global route and repair      -6.4      -6.4       +5.0      51 tracks     n/a        20,444     109,867
Detailed route               +3.05     0          +3.15     n/a           0          n/a        n/a
ECO (SLVT swap, hold)        +3.05     0          +6.36     n/a           0          n/a        n/a
Final                        +3.05     0          +6.47     n/a           0          20,566     106,801
============================ ========= ========== ========= ============= ========== ========== ========

Notes:

* The clock tree row gives the slack after the post-tree repair (the flow's
  own report for that stage was written before it). Cells up to global route
  count every instance but fill; the final count is that of the routed
  netlist without taps, fill and decaps.
* Detailed placement misses the placed target of -36 ps by 2.5 ps. Its
  failing endpoints, grouped by register, are the lanes' B1 rows (-38.5 ps),
  B2 differences (-28.8), three solver registers (-22.6 to -13.0), the
  lanes' R-stage weight product (-8.9) and the solver product (-0.6). The
  routed design meets timing. A trial that registered the taps twice, each
  copy feeding half of the Booth digits, was judged at detailed placement:
  -37.9 ps for 1,672 more cells (88,350 after synthesis), with the same B1
  path still worst behind the placer's inverter chain. It was not taken, and
  the placed miss stayed open until the B1 recoding (full-pass-2).
* Global routing ended with 51 tracks over the adjusted capacity on 50 gcell
  edges, 39 of them on M6 (4 on the worst horizontal edge). The router
  reported that every such edge still had free tracks and that no part of the
  die was above 100% of what detailed routing can fill, so these are over the
  derating that the layer adjustments set and not over the real tracks.
  Detailed routing ended with no marker. A run with no overflow against the
  adjusted capacity was not made.
