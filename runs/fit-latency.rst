Fit of an ROI on an idle engine
===============================

Decision: listed as a miss (``project:fit-latency:isolated_roi``), the RTL
unchanged.

A 112x112 crop should take 12,544 / LANES cycles plus about 60 for the fit.
The throughput target was measured in steady state only, where the solver
fits ROI n+1 while ROI n is cropped and the fit costs nothing. An ROI that
reaches an idle engine pays its whole fit before its first request. We
measured that case with the unit bench ``fit_latency_tb`` (commit 9198a00),
which drives the whole block at 666 ps from an idle engine, every output
ready, and a pixel memory that answers each request 1 to 40 cycles later.

Figures
-------

Every edge count is taken from the edge that takes the ROI's last beat. The
FIT_COUNT edge is found to one edge by sliding the last beat against a
register read whose core edge repeats, calibrated on the flagged fit's
``irq`` edge.

===================================== ============== ============== ===========
Figure                                Release 1.0    Release 2.0    Target
===================================== ============== ============== ===========
Fit solved (FIT_COUNT counts), edges  115 to 121     115 to 121     about 60
Degenerate fit, edges                 68             68             about 60
``irq`` of a scale-flagged fit, edges 119            119
First ``fetch_valid``, cycles         126 to 132     126 to 132
First beat to last quad, LANES = 4    3,295 to 3,360 3,295 to 3,360 about 3,196
First beat to last quad, LANES = 2    6,431 to 6,496 6,431 to 6,496 about 6,332
===================================== ============== ============== ===========

Release 1.0's column is ``make unit`` and release 2.0's is ``make
grade-unit``. The LANES = 2 row comes from the same bench on copies of each
RTL with only ``LANES`` changed in ``rtl/rwe_pkg.sv``, run by hand with the
simulator and not rebuilt by make. The fit's length depends on the template
class and the number of beats, not on the memory, and the first request
always follows the fit by 11 cycles. The spread of the crop figures is the
memory's latency draws.

Cause
-----

The solver runs its steps one after another on one multiplier: 21 moment
steps, the normalization of the spread (shifts by eight bits and then by
one), 25 reciprocal steps, 19 scale steps, 21 translation steps and two
divisions by n of 12 steps, of which the first overlaps the translation. A
degenerate fit skips normalization, reciprocal and scale, which gives its 68
edges. Meeting about 60 cycles would take a solver that overlaps these
steps, a change of the solver's RTL that needs a new layout of release 2.0
and its sign-off. That was not done, and the figure stands as a miss of the
specification's target.

Checks
------

The bench fails when any measured range differs from the range that it
lists, so a slower or faster solver fails it until the documents change. It
failed as expected with the listed fit maximum narrowed to 120 (``fit_edges
measured 115..121, listed 115..120``) and on a copy of the RTL with one more
moment step (five figures one edge later). A copy with one more translation
step kept every figure and passed: the divisions by n start at the
translation's fourteenth step and end after its last, so that step does not
set the fit's length. Release 1.1's and 1.2's sources pass the bench in
``make eco-unit`` and ``make metal-unit``, so they give the same figures.

CI of commit f9a55b9 (``NUM_CORES=8``, ``HOME`` empty) ran the bench in
``make unit``, ``eco-unit``, ``metal-unit`` and ``grade-unit`` and passed in
3,154 s, its first four minutes beside CI of commit 888a92e, which passed
too.
