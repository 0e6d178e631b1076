BUSY and ID checks on release 1.0
=================================

Release 1.1 adds ``STATUS[4]`` (BUSY) and raises ``ID`` to 0x52574502. The
bench now holds eight BUSY checks and an ID check. Release 1.0 reads BUSY as 0
at all times, so a check that only expects 0 would pass on it and prove
nothing. We therefore ran the new bench once on release 1.0's RTL (``rtl/`` of
commit 367125c, the same as in 18f26f3) to see every check fail on its own.

How the checks read BUSY
------------------------

The bench follows the work held from the port transfers alone. An ROI counts
from its first beat taken to its ``quad_last`` taken, and beats thrown away
after an eighth beat without ``landmark_last`` count up to the
``landmark_last`` that ends them. A core reset empties the model. A read is
taken by the core at some ``clk_core`` edge after ``cfg_req`` rises and before
``cfg_ack`` rises. A value that the model holds at every edge of that window is
exact. Where it changes inside the window, either value is accepted, and so is
either value in the four edges after ``rst_core_n`` falls, while the reset
takes hold. Each window spans about 34 edges, and reads follow each other
about every 70 edges.

Each check fails when an exact read gives the wrong value, when no exact read
required 1, when no exact read required 0 after those, or when it never saw its
own situation with an exact read. A run can hold several checks in turn, each
with its own counts and summary line:

============ ============================ ==============================================================
Check        Run                          Situation it must see
============ ============================ ==============================================================
whole_roi    workload                     1 with only a closed ROI held (its crop)
back_to_back backpressure, seeds 1 and 2  1 with one ROI ended and a later one held
core_reset   core_reset                   0 after a reset that emptied the engine, no beat since
last_quads   cfg_reset                    1 with only the crop's last quads waiting at a stopped sink
tile_wait    read_in_core_reset           1 mid-crop with the memory stopped and the output empty
discard      protocol                     1 with only thrown-away beats held
idle         registers                    1 with only the first beat of an open ROI held
first_tile   registers                    1 with a closed ROI whose first request waits at a stopped memory
============ ============================ ==============================================================

The last three checks each leave one unit holding the ROI alone, as read from
the ports. In tile_wait the output is empty and ``quad_ready`` is high, so only
the walker's quad loop holds the crop. In last_quads at most eight quads of
the ROI are left and ``quad_ready`` has been low for 24 edges or more, so only
the output head holds it. In first_tile a request is waiting, so the fit has
been taken and the walker holds it.

Every BUSY read also requires bits 31:5 of STATUS to be 0. The idle check
writes bit 4 as 1 and as 0 during a crop and as 1 while idle, and sets every
enable of ``IRQ_ENABLE`` during a crop to see ``irq`` stay low.

Some runs had to change their traffic for this. The core_reset run crops
``core_reset_b`` a second time and cuts it with a reset while the landmark
source is stopped, because after the first reset beats arrive at once and no
window fits between the reset and the next ROI. The protocol run stops its
source after the first thrown-away beat until the ROI before it has left, and
again after their ``landmark_last``. The registers run stops its source after
the first beat, and stops the memory before its second crop until two reads
are done. The read_in_core_reset run stops the memory at quad 1,000 of its
first crop, waits for 20 cycles without ``quad_valid`` and reads three times.
The cfg_reset run stops the sink four quads before the end of its crop for
about 160 cycles. The workload run is unchanged. The ``+id`` plusarg sets the
expected ID (0x52574502 by default).

What was run
------------

``python3 scripts/busy_checks.py --rtl build/release-1.0/design.json --bench
design.json`` runs each run that holds a BUSY check with ``+id=52574501``, and
each of the other four runs twice, once with the default ID and once with
``+id=52574501`` as a control. The first design.json names release 1.0's RTL
files by absolute path, in the order of its own design.json. A failing run
counts only when every error it printed names one of its checks and the error
total equals the sum of its checks' own counts. The 16 runs took 27 s. Below,
Required 1 counts the exact reads that had to give 1, Required 0 those that
had to give 0 after them, Either the reads whose window held a change, and
Situation the exact reads in the check's own situation.

==================== ============ ===== ========== ========== ====== ========= =================
Run                  Check        Reads Required 1 Required 0 Either Situation Release 1.0
==================== ============ ===== ========== ========== ====== ========= =================
workload             whole_roi    187   181        4          1      45        fails, 181 errors
backpressure, seed 1 back_to_back 247   243        3          1      132       fails, 243 errors
backpressure, seed 2 back_to_back 138   134        3          1      54        fails, 134 errors
core_reset           core_reset   69    66         3          0      2         fails, 66 errors
cfg_reset            last_quads   3     2          1          0      2         fails, 2 errors
read_in_core_reset   tile_wait    4     3          1          0      3         fails, 3 errors
protocol             discard      51    50         1          0      2         fails, 50 errors
registers            idle         7     5          2          0      1         fails, 7 errors
\                    first_tile   3     2          1          0      2         (5 and 2)
config_change        ID                                                        fails, 1 error
flagged              ID                                                        fails, 3 errors
wrap2048             ID                                                        fails, 1 error
rotations            ID                                                        fails, 1 error
==================== ============ ===== ========== ========== ====== ========= =================

All four control runs passed, so the ID check is the only one that fails there,
and ``+id`` keeps it apart from the BUSY checks. The script ended with
``16 of 16 runs as expected``. Lines from the logs (times in ps):

.. code-block:: text

   ERROR 2249000 workload: BUSY whole_roi: read 0, expected 1 (taken between clk_core edges 3088 and 3122, ROIs started 1 and ended 0, discarding 0)
   ERROR 2149000 backpressure: BUSY back_to_back: read 0, expected 1 (taken between clk_core edges 2948 and 2982, ROIs started 1 and ended 0, discarding 0)
   ERROR 2149000 core_reset: BUSY core_reset: read 0, expected 1 (taken between clk_core edges 2948 and 2982, ROIs started 1 and ended 0, discarding 0)
   ERROR 2199000 protocol: BUSY discard: read 0, expected 1 (taken between clk_core edges 3018 and 3052, ROIs started 1 and ended 0, discarding 1)
   ERROR 23394000 registers: BUSY idle: read 0, expected 1 (taken between clk_core edges 32689 and 32723, ROIs started 1 and ended 0, discarding 0)
   ERROR 31929000 registers: BUSY first_tile: read 0, expected 1 (taken between clk_core edges 44657 and 44691, ROIs started 2 and ended 1, discarding 0)
   ERROR 4529000 cfg_reset: BUSY last_quads: read 0, expected 1 (taken between clk_core edges 6282 and 6315, ROIs started 1 and ended 0, discarding 0)
   ERROR 3064000 read_in_core_reset: BUSY tile_wait: read 0, expected 1 (taken between clk_core edges 4230 and 4264, ROIs started 1 and ended 0, discarding 0)
   ERROR 13494000 config_change: ID: read 52574501, expected 52574502
   BUSY discard: 51 reads, 50 required 1, 1 required 0 after those, 0 either, 2 at 1 with only thrown-away beats held, 50 errors

On the release 1.1 RTL
----------------------

The same bench on the release 1.1 RTL passed all twelve runs in ``make bench``
and in sign-off's bench check, with the read counts above and no errors.
``signoff run --only design,bench,coverage -j 3`` passed, with 99.7% of lines
and 99.19% of branches covered (98.98% before the three new checks),
``crop_cycles`` at 3,136 and 2.83 s of Verilator simulation over the twelve
runs, against 2.12 s with the five checks alone. Run there with ``--old-id
52574502``, the script fails as it should, since all twelve runs that must
fail passed. It ended with ``4 of 16 runs as expected``.

Each BUSY term alone
--------------------

``make busy-mutants`` (``scripts/busy_mutants.py``) drops one term at a time
from a copy of the release 1.1 RTL and runs all twelve runs and the unit bench
``busy_tb``, which compares BUSY with the ROIs seen at the ports in every
cycle. With the five checks alone, ``next_valid``, the walker's
``quad_valid``, the output head's ``quad_valid`` and ``fit_valid`` passed all
twelve runs. With the three new checks the two ``quad_valid`` terms are
caught, each by its own check, busy_tb catches every term, and the probe
ended with ``busy-mutants: 0 failed``:

================= ================================== ======================================== ==========
Term dropped      Caught in                          Check                                    busy_tb
================= ================================== ======================================== ==========
beat_count        registers                          idle                                     caught
discarding        protocol                           discard                                  caught
roi_closed        workload, backpressure, core_reset whole_roi, back_to_back, core_reset      caught
fit_valid         none, listed                       at most two cycles alone                 caught
next_valid        none, listed                       at most three cycles alone               caught
walker quad_valid read_in_core_reset                 tile_wait                                caught
output quad_valid cfg_reset                          last_quads                               caught
BUSY held at 1    all twelve runs                    every check, and the quiet STATUS reads  caught
================= ================================== ======================================== ==========

Since commit 8a08f6b ``make busy-mutants`` also runs copies of the patched
RTL with ``LANES`` set to 2, where the output head's term has two parts
(``u_output.quad_valid`` and ``u_output.issued[8]``). In the CI run of
21af917 the unmutated copy passed all twelve runs and ``busy_tb``, and each
of the eight drops and BUSY held at 1 were caught. The drops of
``fit_valid``, ``next_valid`` and ``issued[8]`` (which holds alone only in
single cycles) were caught by ``busy_tb`` alone.

``fit_valid`` and ``next_valid`` cannot be made the only holder for longer than
a few cycles, so no read can be placed on them:

* ``fit_take`` is registered from ``fit_valid``, the walker's ``next_free`` and
  an idle fetch sequence. With both free, ``fit_valid`` holds alone for two
  cycles. Otherwise the walker holds too, because the fetch sequence returns
  to idle when it queues the last tile's request, before that tile can open,
  and ``next_free`` is low only while ``next_valid`` is set.
* ``next_valid`` lets the walker load the fit into its row generator at once
  (``roi_load``), and the quad loop's ``quad_valid`` rises three cycles after
  ``next_valid``. It stays up while the first tile waits for its blocks, so
  first_tile sees both terms and catches neither alone. It catches only the
  loss of both.

A monitor bound to these registers over the twelve runs, outside the
repository since the bench does not reach inside the design, measured at
most 2 cycles with ``fit_valid`` alone and 3 with ``next_valid`` alone, against 271 for the walker's ``quad_valid`` in tile_wait
and 175 for the output head in last_quads.

Weaknesses
----------

* A window is about 34 edges wide, so the checks hold BUSY's level between
  transitions. A BUSY that is wrong for a few cycles at a first beat, a fit
  take or a ``quad_last`` is seen only if a window edge falls there.
* back_to_back relies on the solver taking the next ROI's beats during the
  crop. Both seeds showed that, with 132 and 54 exact reads.
* last_quads, tile_wait and first_tile rest on two or three exact reads each.
* Sign-off's mutant check does not run busy_tb, so of the eight term
  mutants above only those that the twelve runs catch would count there. In
  run release-1.1 sign-off's mutant and gate-level checks passed on the new
  bench (27 of 30 and 18 of 20 caught, 24 of 24 gate-level runs).
* The measurement of how long each term holds alone was made outside the
  repository and cannot be rebuilt from it.
* ``make busy-checks``, which names release 1.0's RTL through the main
  tree's design.json, gave the same 16 of 16 runs as expected.
