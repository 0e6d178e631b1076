Release 2.0
===========

Release 2.0 is release 1.2's function laid out anew at 666 ps (1.50 GHz)
on release 1.2's footprint, with ID 0x52574504 (specification, section
Release 2.0). This record gives the attempts that decided the grade's flow
settings, each with its paths and cause, the grade's sign-off and own
checks, and run release-2.0, the clean-checkout sign-off of all four
layouts. The first timing record, release 1.2's layout timed at 666 ps, is
run record "Release 2.0 timing at 666 ps".

Attempts
--------

Every attempt starts from the grade's synthesized netlist (the patched
copy, synthesized at 666 ps) and release 1.0's floorplan, macro places and
pins. Setup and hold are the worst slack at SS and FF in ``func`` as the
routed ECO's repair reports them on its own extraction ("ECO"), and where
given, the own timer's worst setup of the gate-enable class on the final
or routed layout (``scripts/failing_endpoints.tcl``). Attempts 1 and 2 ran
on an earlier machine of the same kind, which was replaced; their
databases were not kept, and their figures are those noted from their logs
at the time. Attempt 3's variants ran here, each from the grade's placed
database of commit 40a5479's flow (``3_place.odb``), through the tree,
routing and the ECO, at four or eight threads; a variant run at both
(3d) gave the same figures.

============ ================================================= ================ ========== ==========
Attempt      Change                                            Stage            Setup (ps) Hold (ps)
============ ================================================= ================ ========== ==========
1            SLVT in every repair, one binding gate            routed ECO       -17.5      n/a
2a           gate copied into 8 ICGx4 before the tree          tree             -31.9      n/a
2b           16 copies                                         tree             -13.9      n/a
2c           32 copies (commit 40a5479)                        routed ECO       +7.5       +7.5
3a           2c, port buffer given back in the ECO             routed ECO       +1.1       +7.5
3b           2c, buffer-only port nets kept before the tree,   routed ECO       +6.8       +7.1
             port buffer given back in the ECO
3c           3b with SLVT copies                               routed ECO       +4.9       +7.2
3d           port buffer given back and every port net kept    routed ECO       -1.9       +8.3
             before the tree, LVT copies
3e           3d with SLVT copies                               routed ECO       +18.5      +8.1
3f           3e, ECO routes the route stage's knot again       routed ECO       +18.6      +7.1
============ ================================================= ================ ========== ==========

Attempt 1: SLVT in every repair
   Release 1.2's layout misses 666 ps on 988 endpoints by up to 38 ps,
   every class but one a chain of LVT logic 20 to 30 ps too long. With
   every repair free to swap to SLVT, every such class closed, and one path
   was left: ``landmark_valid`` to the binding gate's enable, at -17.5 ps
   after the routed ECO (own timer -18.1 ps), with 3 router markers. Its
   cone was already SLVT; the gate's clock came about 142 ps before the
   registers' because the gate drives 1,136 registers through three buffer
   levels, and the tree builder, asked to copy gates, left it whole.

Attempt 2: copies of the binding gate
   The gate is split before the tree (``flow/gate_clones.tcl``), one copy
   for each cluster of registers, so that each copy sits a level or more
   lower in the tree. Eight copies, each with a buffer level under it, gave
   the copies 46 ps of clock, but the enable's fan-out to eight places lost
   more (-31.9 ps at the tree). Sixteen gave -13.9 ps, 32 ICGx4 copies
   driving about 35 registers each directly -11.1 ps at the tree and
   +7.5 ps after the routed ECO, with no router marker. Sign-off of that
   layout failed one check, ``electrical: port_buffers``: landmark_valid
   drove a rebuffer and an AND3 directly.

Attempt 3: the port buffer at its cause, and the gate's setup
   The placed database shows the cause: the timing-driven global placement
   rebuffered landmark_valid's net, so the port drove an inverter
   (``rebuffer7958``, INVx5) where the flow's port buffer had been, and the
   repair after the tree removed that too (``4_cts.odb``: a BUFx2 and an
   AND3x1 on the port). Giving the buffer back in the routed ECO (3a) cost
   the enable 6.4 ps, which the ECO's repair could not win back. Keeping
   the buffer-only port nets from before the tree (3b) did not catch
   landmark_valid, whose net drove an inverter by then; the ECO still gave
   its buffer. 3d gives the buffer back before the tree and keeps every
   input port's net, so the repairs size the buffer (BUFx12f SLVT, 19.5 ps)
   but cannot remove it: the enable read -1.9 ps in the ECO (+2.3 ps by the
   own timer). Its path, from the own timer at SS::

      360.0  609.9 ^ input external delay
       19.5  635.8 ^ port_buffer_08082/Y (BUFx12f_ASAP7_75t_SL)
       30.2  666.0 ^ _094491_/Y (AND3x4_ASAP7_75t_SL)
       26.6  692.6 ^ _094493_/Y (AND2x6_ASAP7_75t_SL)
       13.7  706.3 v rebuffer8483/Y (INVx8_ASAP7_75t_SL)
       17.9  724.2 ^ rebuffer8487/Y (INVx11_ASAP7_75t_SL)
       26.0  750.2 ^ rebuffer8734/Y (BUFx12f_ASAP7_75t_SL)
        6.6  756.8 ^ u_config.u_active_gate.u_icg_copy23/ENA (ICGx4_ASAP7_75t_L)
            830.1 ^ u_config.u_active_gate.u_icg_copy23/CLK
      -21.0  809.1   clock uncertainty
      -50.0  759.1   library setup time
              2.3   slack (MET)

   The cone is SLVT and the copy's clock is as late as the tree sets a
   leaf-level gate, so the one term left is the gate's own setup time,
   50 ps for the LVT ICGx4 at SS. The SLVT ICGx4 needs 40.9 ps (3c's
   report). 3e takes SLVT copies with 3d's port handling: +11.5 ps before
   the ECO's repair and +18.5 ps after it, the own timer +16.5 ps. 3b and
   3c, with the port buffer given back only in the ECO, left it a BUFx4
   LVT (38.2 ps) in 3c; the ECO's repair did not resize it.

   3e's route stage left three end-of-line markers on M5 at
   (18.72, 138.35) um, between SRAM bank 9's read data pins
   ``rdata_out[21]`` and ``[22]`` and their crossbar registers, which the
   router's further rounds did not open. Routing the two named nets again
   in the ECO left the same three. 3f routes again every net with a pin
   within 3 um of each marker (116 nets with the ECO's own): no marker
   remains, at +18.6 ps and +7.1 ps. 3f is the grade's flow (commit
   baea70b); ``make final VARIANT=grade`` at 8 threads gave the same
   figures and the final DEF d55bfa3f….

The grade was not routed with any target relaxed, and the RTL was not
changed for timing: the grade's patch changes the ID alone.

Run release-2.0
---------------

Commit 541bf49 was cloned into a new folder beside the locked limits, with
``build/`` an empty cache folder, and built and signed off with one call::

   make signoff NUM_CORES=8 SIGNOFF_FLAGS="--release -j 8"

It rebuilt release 1.0's layout, release 1.1's ECO and release 1.2's
metal-only ECO from their unchanged scripts, and the grade from its patched
copy (``eco/release-1.1.patch``, ``eco/release-1.2.patch`` and
``eco/release-2.0.patch``) at 666 ps, then wrote the views of each layout
and read them back, and ran ``signoff run --release -j 8`` with each
layout's configuration, the own checks and their fault runs on each, the
grade first. The final DEFs of releases 1.0, 1.1 and 1.2 are byte for byte
those of run release-1.2 (md5 4269cfdb…, 46e1041a…, b48c8d2f…), and the
grade's (d55bfa3f…) that of the working build in which its figures were
first read and recorded. The grade's GDS differs from the working build's
only in the date records of its library and structures (compared record by
record with the dates left out).

An earlier start of the same call from commit 3817fcb was stopped after a
few minutes, when the working build showed that the route check failed on
the grade's route-stage markers and the IDLE mutants on the grade's ID
(commit 541bf49 mends the first and, in part, the second).

Verdicts
--------

===================== ============================== =============================================
Layout                Sign-off (``--release``)       Own checks, fault runs, extras
===================== ============================== =============================================
Release 2.0 grade     SIGNOFF PASS, 30 checks        every own check but the reset X check (a
                                                     listed miss); fault runs 0 failed; views read
                                                     back 0 failed; equivalence after merging the
                                                     gate copies: equivalent; grade figures: 12
                                                     paths, none negative; IDLE mutants: failed to
                                                     start (below)
Release 1.0           SIGNOFF PASS, 29 checks        every own check; fault runs 0 failed; views
                                                     0 failed; equivalence: equivalent
Release 1.1           SIGNOFF PASS, 31 checks        every own check; fault runs 0 failed; views
                                                     0 failed; ECO equivalence: equivalent
Release 1.2           SIGNOFF PASS, 31 checks        every own check but the reset X check (a
                                                     listed miss); fault runs 0 failed; views 0
                                                     failed; metal equivalence: equivalent;
                                                     figures, IDLE checks and IDLE mutants as in
                                                     run release-1.2 (path slack 36 rows, none negative; every IDLE check failing on release 1.1's RTL; 12 IDLE mutants, 0 failed)
===================== ============================== =============================================

The call took 2 hours 56 minutes 51 seconds of wall time on 15 cores, with a peak of 14.3 GiB in one
process, beside CI and the DRC draws of run record "DRC coverage of release
2.0". It exited 2: ``make checks`` counted the reset X check on the
layouts of releases 1.2 and 2.0, and ``make grade-idle-mutants`` stopped at
its start, because the grade's copy of the sources holds release 1.2's
``design.json``, whose runs give no ``+id``, so that the unmutated copy
failed every bench run on the ID. ``scripts/idle_mutants.py`` now gives the
copy's ID to each run (``--id``, commit dd049ea, after 541bf49). Run on the
run's build with that script::

   python3 scripts/idle_mutants.py --sources RUN/build/grade/src --id 52574504 \
      --build RUN/build --jobs 4 --out FOLDER

it gave every mutant as on release 1.2's sources: the unmutated copy passes
``irq_tb``, ``config_tb`` and all five bench runs with IDLE checks; every
mutant is caught by both unit benches; the bench catches eleven, and misses
``term_registered_enable`` in all five runs, as listed. The working build,
at the same commit, gave the same.

Sign-off of the grade
---------------------

The grade's rows of ``runs/signoff.csv`` were recorded by ``signoff run
signoff/ostrich_rwe_grade.toml --record -j 8`` on the working build of
commit baea70b's layout (SIGNOFF PASS, 29 checks and the record), and run
release-2.0's ``--release`` run compared every figure with them (``record``:
18 of 18 items passed). From run release-2.0's sign-off of the grade:

=============================== ===========================================================
Check                           Reading
=============================== ===========================================================
setup, ``func``, SS             +18.7 ps, ``landmark_valid`` to ``u_icg_copy30/ENA``
setup, ``func``, TT and FF      +84.5 ps, +117.6 ps, from landmark_valid to a gate copy
hold, SS, TT, FF                +23.5 ps, +13.9 ps, +7.4 ps (``cfg_addr[5]`` to the port's
                                address flop at FF)
setup, ``shift``, SS            +90.5 ps, register-port address to read data, bounded at 666 ps
period goal                     0.666 ns at most: 0.666 ns
frozen                          pins, pin order and outline equal to release 1.2's final DEF
equivalence                     with the grade's resynthesized RTL, scan_en = 0
power, workload at TT           243.4 mW (release 1.2: 228.5 mW); cells' leakage 0.266 mW
                                (0.125 mW)
static IR drop                  0.99% VDD, 1.10% VSS
mutants                         27 of 30 and 18 of 20
drc (seed 0)                    pass, 125,368 markers in 13 rules not judged
=============================== ===========================================================

Own checks of the grade in the run: clock tree 251.4 ps insertion and
47.3 ps skew at SS; shift timing +168.2 ps and +8.1 ps over 14,968 scan
flops; ``scan_en`` tree +5,723.6 ps and +30.3 ps, slew 151.8 of 320 ps;
scan shift through all nine chains (1,857 flops in chains 2, 5 and 7);
SLVT 12.17% of 102,144 cells; floorplan check (59.6% start utilization);
route check (the route stage's three markers routed again by the ECO, 0
after it); views read back with ``clk_core`` at 666 ps and release 1.2's
footprint; reset X check failing in its register-port scenario, 444 of 504
samples, as on release 1.2. ``make grade-figures``: the 32 copies' clock
pins at 181 to 188 ps at SS against the registers' mean of 230 ps, each
lane's B1 less X within 2.2 ps and B2 less B1 within 8.2 ps, and the
enable, B1-to-B2 and taps-to-B1 paths at +15.5, +21.8 and +19.9 ps at SS.

CI
--

CI of commit 02a8bef (``HOME`` empty, ``NUM_CORES=4``, beside run
release-2.0 and the draws) passed in 36 minutes 50 seconds: "ci: 0 parts
failed". Its grade parts: ``early`` 228 s, ``route`` 295 s, equivalence
34 s, floorplan check 15 s, route check 3 s, sign-off's lock, design,
bench, coverage and mutants on the grade's sources 554 s, model tests 6 s,
unit benches 13 s.
