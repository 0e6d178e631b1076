Mutant survivors
================

The mutant check of full-pass-1 met both bars (26 of 30 over all modules, 17
of 20 in control logic) but left seven survivors. Each one was answered, with
the design and the layout unchanged.

Caught by new test data
-----------------------

Survivors 16 and 30 sat in the lanes' N1 multiplier tree
(``rtl/gather_lane.sv``, the carry-save group 1 of level 2, bit 8). Every case
had scales below 0.1, so Booth digits 3 and up of the scale were zero and rows
3 to 5 of the tree held only their sign bits. Nothing reached bit 8 of that
group.

Six cases (backpressure, flagged, wrap2048, protocol, core_reset_a and b, and
config_change after its commit) now commit their own means and scales: two
channels with a scale under one and two with a large one (up to +-104), with
means near 2048 so that large scales still leave outputs unsaturated
(``model/gen_cases.py``). The workload and short cases keep their constants,
so the power activity and the figures do not move. The protocol run now fails
on both mutants, with a pixel off by exactly 2.

=================== ================== ==================
Mutant check        full-pass-1        after the new data
=================== ================== ==================
All modules         26 of 30           28 of 30
Control logic       17 of 20           17 of 20
=================== ================== ==================

The draw was the same in both runs (``signoff run --only mutants -j 4``). The
bench still has twelve runs, and they take 5.0 s of simulation together.

No output changes
-----------------

The other five change no output of the block in any cycle. This was worked out
by reading the RTL. Sign-off's own proof timed out on the full design for each
of them, and a proof on the walker alone also ran out of time, so none of the
five is proved.

* 6, ``walk_b[24]`` of the walker's axis 1 inverted. The bit reaches only bit
  25 of the ladder step, and from there only bit 25 of the row start, which
  feeds back into itself. Tap positions use bits 21:0, and the row sum shifts
  the bit out.
* 21, ``~next_used`` stuck at 1 in the ROI load. It differs only with no ROI
  open and a next fit both valid and used. A used fit is taken only by the ROI
  load that opens the ROI, and its valid clears at the ROI's first quad, long
  before the ROI's 392 rows can close.
* 106, lane 0's ``valid_a`` resetting to 1. One false valid passes down the
  lane and reloads unreset stage registers, but its first-quad bit is 0, so no
  constant is loaded, and the output queue writes lane pixels only on its own
  reset issue pipeline.
* 108, the solver's accumulator clock gate enable stuck at 1. Every idle step
  of the solver's sequence multiplies by zero, and after a core reset the next
  solve starts by loading the accumulator before reading it.
* 109, ``quad_row_first`` resetting to 1. The extra first-quad pulses in tile 0
  reload the walker's and lanes' constants from the next-fit registers, which
  change only when a fit is taken, and the fetch unit is never idle enough to
  take one during tile 0.

After the B1 recoding
---------------------

The recoded RTL gave sign-off a new draw of mutants in run full-pass-2 (the
whole sign-off from commit 5e26f10): 27 of 30 over all modules, with one set
aside by rule (a clock gate's test enable, scan mode only), and 17 of 20 in
control logic, with one proved equivalent (96, a reset value of the walker's
``quad_column``). Both bars are met (85% and 70%). Six survived:

* 6, 106, 108 and 109 are the same changes as above, with the same numbers.
* 23 is the change numbered 21 above (``~next_used`` stuck at 1 in the ROI
  load).
* 3 is new: in lane 0, the Booth coder's negative flag
  ``bits[2] & ~(bits[1] & bits[0])`` becomes ``bits[2]``. It differs only for
  the code 111, a digit of zero, which it marks negative. The row then holds
  the inverted zero multiple with its sign bit clear, 2^18 - 1 at the row's
  weight, and its negation carry adds 1 at the same weight, in the next row's
  free low bits or, for the top digit, in the counted carries of the constant
  row. The sum is 2^18 at that weight, which is what the row holds unmutated
  (the zero multiple with its inverted sign bit set). Every B1 sum, and so
  every output, is unchanged; only the coded tap register differs, which
  shift mode alone shows. This was worked out by hand and not proved by a tool.

By the reasoning above, which is not proved, none of the six changes an
output, so no test was added for them and the bench is unchanged.

The second whole sign-off on the same layout (commit 4be4495) drew the same
mutants but set 106 aside by rule and drew another control mutant, which the
bench caught: 27 of 30 and 18 of 20.
