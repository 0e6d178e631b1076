Fit of an ROI on an idle engine
===============================

Decision: listed as a miss (``project:fit-latency:isolated_roi``), the RTL
unchanged.

A 112x112 crop should take 12,544 / LANES cycles plus about 60 for the fit.
The throughput target was measured in steady state only, where the solver
fits ROI n+1 while ROI n is cropped and the fit costs nothing. An ROI that
reaches an idle engine pays its whole fit before its first request. We
measured that case with the unit bench ``fit_latency_tb`` (commit 9198a00,
two cases added at commit 4842b4c), which drives the whole block at 666 ps
from an idle engine, every output ready, and a pixel memory that answers
each request 1 to 40 cycles later.

Figures
-------

Every edge count is taken from the edge that takes the ROI's last beat. The
FIT_COUNT edge is found to one edge by sliding the last beat against a
register read whose core edge repeats, calibrated on the flagged fit's
``irq`` edge.

===================================== ============== ============== ===========
Figure                                Release 1.0    Release 2.0    Target
===================================== ============== ============== ===========
Fit solved (FIT_COUNT counts), edges  114 to 123     114 to 123     about 60
Degenerate fit, edges                 68             68             about 60
``irq`` of a scale-flagged fit, edges 119            119
First ``fetch_valid``, cycles         125 to 134     125 to 134
First beat to last quad, LANES = 4    3,295 to 3,360 3,295 to 3,360 about 3,196
First beat to last quad, LANES = 2    6,431 to 6,496 6,431 to 6,496 about 6,332
===================================== ============== ============== ===========

Release 1.0's column is ``make unit`` and release 2.0's is ``make
grade-unit``, both at commit 4842b4c. The LANES = 2 row comes from the same
bench on copies of each RTL with only ``LANES`` changed in
``rtl/rwe_pkg.sv``, run by hand with ``make unit`` in a scratch copy and not
rebuilt by the project's make targets. A fit's length depends on the bit
length of the template spread D (section Cause), not on the memory, and the
first request always follows the fit by 11 cycles. The spread of the crop
figures is the memory's latency draws.

The bench at commit 9198a00 listed a fit of 115 to 121 edges and a first
request of 126 to 132 cycles. Its templates all had a D that needed 3 to 9
normalization cycles, so the range held for them and not for every D.
Commit 4842b4c gives two classes new first points, (-11585, 0) and
(11586, 0) with D = 23171^2 (bit length 30) and (-4, 0) and (4, 0) with
D = 64 (bit length 7), binds them with a degenerate one-beat ROI and sweeps
one two-beat ROI of each: 114 and 123 edges, the two ends of the range. The
other figures kept their values, and the crops of the two new ROIs fall
inside the listed crop ranges.

Cause
-----

The solver runs its steps one after another on one multiplier: 21 moment
steps, the normalization of the spread D, 25 reciprocal steps, 19 scale
steps, 21 translation steps and two divisions by n of 12 steps, of which the
first overlaps the translation. The normalization shifts D left by eight
bits while its bits 37:30 are clear, then by one until bit 37 is set, one
shift a cycle, and takes one more cycle to start the reciprocal: 2 cycles
for D of bit length 30 or 37 and 11 for bit length 7, with every other bit
length in between. D of eight points of 16 bits stays below 2^37, so no D
skips the shifts. The rest of a fit is a fixed 112 edges, so a fit takes 114
to 123 edges. A degenerate fit skips normalization, reciprocal and scale,
which gives its 68 edges. Meeting about 60 cycles would take a solver that
overlaps these steps, a change of the solver's RTL that needs a new layout
of release 2.0 and its sign-off. That was not done, and the figure stands as
a miss of the specification's target.

Checks
------

The bench fails when any measured range differs from the range that it
lists, so a slower or faster solver fails it until the documents change. At
commit 9198a00 it failed as expected with the listed fit maximum narrowed to
120 (``fit_edges measured 115..121, listed 115..120``) and on a copy of the
RTL with one more moment step (five figures one edge later). A copy with one
more translation step kept every figure and passed: the divisions by n start
at the translation's fourteenth step and end after its last, so that step
does not set the fit's length. At commit 4842b4c it failed with the earlier
listed fit range (``fit_edges measured 114..123, listed 115..121``). Release
1.1's and 1.2's sources pass the bench in ``make eco-unit`` and ``make
metal-unit``, so they give the same figures; at commit 4842b4c both passed
again, as did ``make unit`` and ``make grade-unit``.

CI of commit f9a55b9 (``NUM_CORES=8``, ``HOME`` empty) ran the bench in
``make unit``, ``eco-unit``, ``metal-unit`` and ``grade-unit`` and passed in
3,154 s, its first four minutes beside CI of commit 888a92e, which passed
too. CI of commit e05fd39 (``NUM_CORES=8``, ``HOME`` empty), with the two
wide-span fits, ran the bench in the same four targets and passed in
3,295 s, and CI of commit a601c6b, where one task runs both sweeps of fits
of scale below one, passed in 2,787 s.
