BUSY and ID checks on release 1.0
=================================

Release 1.1 adds ``STATUS[4]`` (BUSY) and raises ``ID`` to 0x52574502. The
bench now holds five BUSY checks and an ID check. Release 1.0 reads BUSY as 0
at all times, so a check that only expects 0 would pass on it and prove
nothing. We therefore ran the new bench once on release 1.0's RTL (``rtl/`` of
commit 18f26f3, unchanged on this branch) to see every check fail on its own.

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
own situation with an exact read:

============ ============================ ===================================================
Check        Run                          Situation it must see
============ ============================ ===================================================
whole_roi    workload                     1 with only a closed ROI held (its crop)
back_to_back backpressure, seeds 1 and 2  1 with one ROI ended and a later one held
core_reset   core_reset                   0 after a reset that emptied the engine, no beat since
discard      protocol                     1 with only thrown-away beats held
idle         registers                    1 with only the first beat of an open ROI held
============ ============================ ===================================================

Every BUSY read also requires bits 31:5 of STATUS to be 0. The idle check
writes bit 4 as 1 and as 0 during a crop and as 1 while idle, and sets every
enable of ``IRQ_ENABLE`` during a crop to see ``irq`` stay low.

Some runs had to change their traffic for this. The core_reset run crops
``core_reset_b`` a second time and cuts it with a reset while the landmark
source is stopped, because after the first reset beats arrive at once and no
window fits between the reset and the next ROI. The protocol run stops its
source after the first thrown-away beat until the ROI before it has left, and
again after their ``landmark_last``. The registers run stops its source after
the first beat. The ``+id`` plusarg sets the expected ID (0x52574502 by default).

What was run
------------

``python3 scripts/busy_checks.py`` runs each BUSY check's run with
``+id=52574501``, and each of the other six runs twice, once with the default
ID and once with ``+id=52574501`` as a control. A failing run counts only when
every error it printed names its check and the error total equals the
check's own count. The 18 runs took 11 s in the simulator. Below, Required 1
counts the exact reads that had to give 1, Required 0 those that had to give 0
after them, Either the reads whose window held a change, and Situation the
exact reads in the check's own situation.

==================== ============ ===== ========== ========== ====== ========= =================
Run                  Check        Reads Required 1 Required 0 Either Situation Release 1.0
==================== ============ ===== ========== ========== ====== ========= =================
workload             whole_roi    187   181        4          1      45        fails, 181 errors
backpressure, seed 1 back_to_back 247   243        3          1      132       fails, 243 errors
backpressure, seed 2 back_to_back 138   134        3          1      54        fails, 134 errors
core_reset           core_reset   69    66         3          0      2         fails, 66 errors
protocol             discard      51    50         1          0      2         fails, 50 errors
registers            idle         7     5          2          0      1         fails, 5 errors
cfg_reset            ID                                                        fails, 1 error
read_in_core_reset   ID                                                        fails, 6 errors
config_change        ID                                                        fails, 1 error
flagged              ID                                                        fails, 3 errors
wrap2048             ID                                                        fails, 1 error
rotations            ID                                                        fails, 1 error
==================== ============ ===== ========== ========== ====== ========= =================

All six control runs passed, so the ID check is the only one that fails there,
and ``+id`` keeps it apart from the BUSY checks. The script ended with
``18 of 18 runs as expected``. Lines from the logs (times in ps):

.. code-block:: text

   ERROR 2249000 workload: BUSY whole_roi: read 0, expected 1 (taken between clk_core edges 3088 and 3122, ROIs started 1 and ended 0, discarding 0)
   ERROR 2149000 backpressure: BUSY back_to_back: read 0, expected 1 (taken between clk_core edges 2948 and 2982, ROIs started 1 and ended 0, discarding 0)
   ERROR 2149000 core_reset: BUSY core_reset: read 0, expected 1 (taken between clk_core edges 2948 and 2982, ROIs started 1 and ended 0, discarding 0)
   ERROR 2199000 protocol: BUSY discard: read 0, expected 1 (taken between clk_core edges 3018 and 3052, ROIs started 1 and ended 0, discarding 1)
   ERROR 23394000 registers: BUSY idle: read 0, expected 1 (taken between clk_core edges 32689 and 32723, ROIs started 1 and ended 0, discarding 0)
   ERROR 4904000 cfg_reset: ID: read 52574501, expected 52574502
   BUSY discard: 51 reads, 50 required 1, 1 required 0 after those, 0 either, 2 at 1 with only thrown-away beats held, 50 errors

On the release 1.1 RTL
----------------------

The same bench on the release 1.1 RTL (commit 6aeee07, its ``rtl/``,
``model/`` and ``tests/unit/`` in a copy of this branch) passed all twelve runs
in ``make bench`` and in sign-off's bench check, with the same read counts and
no errors. ``signoff run --only design,bench,coverage -j 3`` passed, with
99.7% of lines and 98.98% of branches covered, ``crop_cycles`` at 3,136 and
2.12 s of Verilator simulation over the twelve runs, against 2.02 s for the
release 1.0 bench on release 1.0. Run there with ``--old-id 52574502``, the
script fails as it should, since all twelve runs that must fail passed. It
ended with ``6 of 18 runs as expected``.

Weaknesses
----------

* A window is about 34 edges wide, so the checks hold BUSY's level between
  transitions. A BUSY that is wrong for a few cycles at a first beat or a
  ``quad_last`` is seen only if a window edge falls there.
* back_to_back relies on the solver taking the next ROI's beats during the
  crop. Both seeds showed that, with 132 and 54 exact reads.
* The mutant and gate-level checks were not run on the new bench.
