Lane count
==========

Decision: ``LANES = 4``.

The plan sets the number of gather lanes (2 or 4) to bring the placed design
nearest 85,000 cells. Both counts below come from synthesis of one RTL, at
commit ea18f79, with only ``LANES`` changed in ``rtl/rwe_pkg.sv`` for the
two-lane run (``make synth`` in a copy of the checkout). The synthesis log of
the project's very first synthesis is not kept, so its count is not given here.

===== ======== ========= ================ ==================================
Lanes Cells    Registers Area (um2)       Clock estimate at synthesis (714 ps)
===== ======== ========= ================ ==================================
2     61,500   12,456    13,672.3         met, 0 ps to spare
4     86,678   14,531    17,382.4         met, 3 ps to spare
===== ======== ========= ================ ==================================

Area includes the sixteen SRAMs (4,494.3 um2). Four lanes give 86,678 cells
after synthesis, 98,017 after placement with scan flops and repair, and
106,801 in the routed netlist (hold buffers, clock tree and ECO included; taps,
fill and decaps not counted). Two lanes would give about 71% of that. Four
lanes are the nearer choice, and they also halve the crop time (3,136 against
6,272 cycles per 112x112 crop in steady state).

After the B1 recoding (run record "B1 recoding"), four lanes synthesize to
81,937 cells (14,979 registers, 17,077.3 um2 with the SRAMs), and run
full-pass-2 placed 92,823 and routed 99,871 (taps, fill and decaps not
counted). Two lanes were not synthesized again; four lanes stay the nearer
choice to 85,000 placed cells.
