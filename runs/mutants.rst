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
  shift mode alone shows. This was worked out by hand and is proved in the next
  section.

By the reasoning above, none of the six changes an output, so no test was
added for them and the bench is unchanged. The next section proves all six
with formal tools.

The second whole sign-off on the same layout (commit 4be4495) drew the same
mutants but set 106 aside by rule and drew another control mutant, which the
bench caught: 27 of 30 and 18 of 20.

Proofs of the survivors
-----------------------

Each survivor of full-pass-2 is written as a patch to a copy of the RTL
(``tests/cases/mutants/NUMBER.patch``) and proved at the smallest module
whose outputs bound the change. ``make mutant-proofs`` runs every proof, and
for each one a control: a nearby patch that does change an output, which the
same proof must reject. The design, the layout and the bench are unchanged.

Three kinds of proof are used.

* Equivalence (6, 109). The equivalence checker compares the patched walker
  with the original in its replace mode, with registers free. Every start
  state of the mutant must behave as some start state of the original, and
  the reset is an ordinary input, so no assumption on the start is made.
* A property of the original (23, 108). The mutant differs from the original
  only under a condition on the original's state, and SymbiYosys (PDR) shows
  that the condition never matters from the first reset on. For 23 the
  condition is the one that the patch removes from the ROI load: no ROI open
  while the next fit is both valid and used. For 108 a shadow bit in the
  harness marks where an always-enabled accumulator would differ, and the
  proof shows that the solver never reads the accumulator then (any store
  and the dividend load) and that an enabled load clears the mark. The list
  of the accumulator's readers was taken from the RTL by hand.
* A relation between two copies (106, 3). The harness places the original
  beside the mutant and states a relation between their registers that
  implies equal outputs. Each part of the relation is shown to follow, one
  cycle later, from the whole relation (a bounded check of two cycles per
  part, Yices through SymbiYosys). The relation then holds in every cycle
  from a related start, equal states included.

======== ======================== ===================== ==================== ========= ==============================
Survivor Change                   Scope                 Proof                Time      Control
======== ======================== ===================== ==================== ========= ==============================
6        ``walk_b[24]`` of axis 1 ``coordinate_walker`` equivalence, replace 2 s       ``walk_b[3]`` inverted:
         inverted                                       mode                           different in 12 s
109      ``quad_row_first``       ``coordinate_walker`` equivalence, replace 4 s       ``issue`` resets to 1:
         resets to 1                                    mode                           different in 2 s
23       ``~next_used`` stuck at  ``coordinate_walker`` property, PDR        115 s     ``roi_end`` tied to 1: fails
         1 in ``roi_load``                                                             at step 9
108      accumulator gate enable  ``landmark_solver``   shadow property, PDR 40 s      a load that keeps the
         stuck at 1                                                                    accumulator: fails
106      lane 0's ``valid_a``     ``gather_lane`` with  relation, 16 parts   138 s     ``valid_a`` and ``first_a``
         resets to 1              ``output_queue``                                     reset to 1: part 1 fails
3        tap coder's negative     ``gather_lane``       relation of B1 sums, 389 s     ``bits[2] & ~(bits[1] |
         flag becomes ``bits[2]``                       11 parts, 5 lemma              bits[0])``: part 2 fails
                                                        checks, arithmetic
======== ======================== ===================== ==================== ========= ==============================

Times are wall times of single runs on the shared machine, with 4 jobs at
most. The whole ``make mutant-proofs`` at ``NUM_CORES=4``, controls included,
passed in 680 s, with 60 s for 23, 34 s for 108 and 188 s for 106, before
the proof of 3 existed. Notes on scope and assumptions:

* 6, 23, 108 and 109 lie in modules with one instance, so the module and the
  instance claims are the same.
* 106 is proved for one lane beside the output queue, with the other lanes'
  pixels as free inputs, which is the instance drawn (lane 0). By reading of
  the RTL, the lane alone is not equivalent: the false valid reloads its
  pixel register seven cycles after the reset. Only the queue hides it,
  since it takes lane pixels on its own reset issue pipeline.
* Inputs are free in every proof, ``scan_en`` and the reset included. The
  kit's clock gate is modeled as an enable (``ENA | SE``) of the flops behind
  it, which takes the gate as glitch-free. Concurrent assertions of the RTL
  are removed from the copies, since the formal front end does not read
  them.
* 23 and 108 start with a reset cycle from any state. 106 and 3 start from
  any related pair of states, so their claim is for the two designs started
  alike.
* The earlier reading of 109 has the mechanism wrong. ``quad_row_first`` is
  overwritten at the first edge after the reset, because the quad loop is
  empty and reloads, and ``quad_tile_first`` and ``quad_column_first`` reset
  to 0, so no extra first-quad pulse occurs. The conclusion stands.

Mutant 3 took two attempts. The first relation asked for equal B1
differences. Seven of its eleven parts passed, and the four parts that carry
the B1 sum through the carry-save tree, one for each channel, ran 25 minutes
each without an answer. These were tried as well, without an answer:

* the equivalence checker on the lane, replace mode: no relation between the
  registers found in 360 s (it names ``tap_negative`` as the suspect);
* the whole relation as one induction: Yices for 23 minutes, PDR for 4;
* one flipped digit alone (tap 0, digit 2, channel 0): Yices for 3 minutes;
* the equivalence checker on the lane with every register made transparent,
  so that only the combinational lemma is left: 84 compare points undecided
  after 600 s.

The relation that decided it (``lane_booth_sums.sv``, run by
``scripts/booth_sum_proof.py``) compares the stored B1 rows of each channel
by their sum modulo 2^29, and keeps the tree's arithmetic away from the
solver. The step that carries the sum through the tree is split into lemmas
that each look at a few words:

* In each design, each of a channel's 21 compressors keeps the sum of its
  three rows, and the 4 rows passed down a level are unchanged.
* In each design, a row of digit 1 and up is its part plus the negation
  carry of the digit below at bit 2·digit − 2, and the constant row is its
  base plus the four counted top carries at bit 10.
* Under the relation, every row's part plus its own negation carry at the
  row's weight is the same in both designs, and so is the constant row's
  base. This is the hand argument above, one row at a time.
* In each design, the B2 difference is bits 28 to 16 of the stored rows'
  sum, and a cycle after the B1 stage is enabled the stored rows sum to the
  tree's sum with bits 0 to 2 cleared (the registers drop dead bits and the
  lone bits of columns 0 to 2).

SymbiYosys (Yices) checks the lemmas of one channel per run in any related
state, the last lemma one cycle later, and each of the eleven parts one cycle
after a related state, with the lemmas and equal tree sums assumed there.
That the lemmas give equal tree sums is plain modular arithmetic, which Z3
shows over free 29-bit words in 0.3 s. Each lemma is given to it solved for
one word, so that substitution leaves an identity. Stated as plain
equalities, the same query ran 2 minutes in Z3 and in Yices without an
answer, and Z3 found none either through the incremental interface that
SymbiYosys uses, so this step runs apart from SymbiYosys. The query was seen
to fail (sat) with the carries taken out of one row lemma.

========================= =========================== ==========
Check                     Runs                        Time
========================= =========================== ==========
Lemmas, related state     4 (one per channel)         216–243 s
Stored rows, next cycle   1                           62 s
Relation parts            11                          15–60 s
Tree sums from lemmas     1 (Z3)                      0.3 s
Whole proof, 4 jobs                                   389 s
========================= =========================== ==========

``make mutant-proofs`` runs it with the others. The control patch is
rejected by the tap relation (part 2), as before. Its scope is the
``gather_lane`` module, so every lane, with inputs free (``scan_en`` and the
reset included), started from any related pair of states, equal states
included. The lemmas are written twice, once as
the harness's assertions and once in the arithmetic query of the script,
from the same index rules. Nothing checks that the two copies agree, so a
change to either must be made in both.

Other tries that found no answer: the equivalence checker on 23 (replace
mode, and reset mode with ``reset`` at 1) and on 106 (lane 0 with the queue,
reset mode) stopped after 245 to 400 s without a relation between the
registers, and the whole 106 relation as one induction ran 10 minutes with
Yices and 4 with PDR. Splitting the relation into parts is what let 106
finish.

