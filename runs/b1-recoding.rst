B1 recoding
===========

Decision: code the taps, not the weights, in the lanes' B1 stage.

Reason
------

Run full-pass-1 (flow from commit ea18f79) missed the placed target: -38.5 ps
at SS after detailed placement, against -36 ps. Its worst path, read from the
placed database with estimated wires, ran from a tap register of lane 0 to a
B1 row register::

   59.5 ps   tap register, clock to output (scan flop)
   60.8 ps   two buffers, the second driving 14 loads
   81.2 ps   Booth select (AO32) and negation (XOR2)
   425 ps    reduction: four full adders, inverters and three XNOR levels
   23.7 ps   setup; 21 ps uncertainty

B1 summed four 12 x 17 bit products per channel. Each weight was Booth-coded
in nine radix-4 digits (a weight reaches 2^16), which gave 36 rows and a
constant row: 37 rows, six levels of 3:2 reduction down to four rows. Six
levels are the depth of any column taller than 28 bits, and the middle columns
held up to 32.

Change
------

The four weights of a pixel sum to 2^16, so

   sum of w_t * I_t = sum of w_t * (I_t - 2048) + 2^27.

I - 2048 is the 12-bit sample with its top bit inverted, a signed value that
needs only six radix-4 digits and no extra top digit. The lane now Booth-codes
each tap in six digits before its X register (the crossbar's path to that
register had 106.6 ps to spare at placement) and registers the four 2-D
weights beside them. B1 selects multiples of the weight: 24 rows of 19 bits
and one constant row, which holds the mean, the rounding term, the rows' sign
offsets, 2^27, and the counted negation carries of the six top digits. The
tallest column is 25 bits, and 25 rows reduce to four in five levels. The sum
is the same integer, so the reference model, the cases and B2 are unchanged.

Results
-------

All from ``make place NUM_CORES=8`` and the same placed-timing report as
full-pass-1 (SS, ideal clocks, 5% OCV, the SRAMs' 10% derate, 21 ps
uncertainty):

=============================== ================ ====================== ======================
Figure                          full-pass-1      recoded, sized outline recoded, fixed outline
=============================== ================ ====================== ======================
Cells after synthesis           86,678           81,937                 81,937
Registers after synthesis       14,531           14,979                 14,979
Area after synthesis (um2)      17,382.4         17,077.3               17,077.3
Core (um)                       222.912 x 139.32 219.456 x 137.160      222.912 x 139.320
Start utilization               59.7%            60.7%                  58.8%
Instances after placement       98,017           92,770                 92,823
Placed WNS                      -38.5 ps         +5.6 ps                -6.5 ps
Lanes' B1 rows                  -38.5 ps         +15.2 ps               +2.4 ps
Lanes' B2 difference            -28.8 ps         +7.1 ps                +9.7 ps
Worst endpoint group            lanes' B1 rows   solver ``term_p``      solver
                                                                        ``point_u_minus_v``
=============================== ================ ====================== ======================

Area includes the sixteen SRAMs. The netlist first sized its own outline
(second column). Since the specification fixes the outline at RTL freeze, the
floorplan now takes the frozen core as given (third column), and the layout
flow continued from that placement. The registers grew by 448 (the coded taps
take 18 bits for 12), and the cells fell by 4,741.

The placed WNS now meets the -36 ps target with 29.5 ps to spare. Between the
two outlines the worst group changed from one solver register to another, and
the B1 rows moved by 12.8 ps: at this margin placement alone moves the worst
path by about 10 ps.
