Release 2.0 timing at 666 ps
============================

Before any new layout, we timed release 1.2's routed layout with the
grade's constraints, to find where 666 ps fails and why. The layout is run
release-1.2's final DEF (md5 b48c8d2f…), which this build rebuilt byte for
byte after the constraints took the period as ``CORE_PERIOD_PS``. ``make
grade-baseline`` times it in ``func`` and ``shift`` at SS and FF, one corner
a session, with the flow's extraction, and puts every endpoint with less
than 100 ps of slack into the first matching class of
``eco/release-2.0/timing_classes.txt``. The worst path of each class is
written in full. ``make grade-timing`` does the same on the grade's layout,
which gives the after column below: the grade's final layout of commit
baea70b (final DEF md5 d55bfa3f…), built at 8 threads, which run
release-2.0 rebuilt byte for byte (run record "Release 2.0").

Failing endpoints
-----------------

Setup at SS in ``func``, 988 endpoints in all. In ``shift`` only the
register-port crossing fails (-37.7 ps), because its bound follows the
functional period in both modes. Hold fails nowhere but on one solver path
at FF (-0.8 ps); that path reads the same at 714 ps on the same build, so it
is no effect of the period, and sign-off's own extraction read +7.3 ps of
hold on this layout in run release-1.2.

=================== ========= ========== ========== =================================== ===============
Class               Failing   Worst,     Worst,     Cause                               Fix
                    endpoints 1.2 (ps)   2.0 (ps)
=================== ========= ========== ========== =================================== ===============
gate_enable         1         -21.5      +15.5      gate's clock 143 ps ahead of the    clock tree
                                                    reference register, enable at SLVT
port_crossing       1         -37.7      +78.4      read mux and release 1.2's spare    cell choice
                                                    XOR in LVT, bound at 666 ps
lane_x_to_b1        635       -28.7      +19.9      Booth select and five full-adder    cell choice,
                                                    levels in LVT, early B1 capture     clock tree
lane_b1_to_b2       60        -27.9      +21.8      four-row sum in LVT                 cell choice
lane_other          96        -27.7      +28.7      R and N1 products in LVT            cell choice
solver              132       -27.5      +20.1      moment and product loops in LVT     cell choice
walker_loops        21        -27.3      +50.1      add-and-reload loops in LVT         cell choice
fetch_sequencer     40        -27.1      +39.1      phase decode to tile starts in LVT  cell choice
other               2         -19.5      +83.3      crop and fit counters in LVT        cell choice
input_ports         0         +8.3       +38.6      ready inputs to the head registers  none needed
output_ports        0         +39.8      +91.7                                          none needed
crossbar            0         +22.8      +65.1      SRAM read words to the tap selects  none needed
walker_to_addresses 0         +50.0      none       copy registers to the 16 address    none needed
                                         under 100  generators
sram_read           0         none under none under SRAM read data into the crossbar    none needed
                              100        100
=================== ========= ========== ========== =================================== ===============

Each figure is the class's worst setup slack at SS in ``func``. The grade's
column comes from its final layout at the same settings. There no setup
endpoint fails in either mode at either corner. One hold endpoint reads
-0.4 ps at FF in ``func``: the solver's ``part_u_square_low[1]`` to
``term_q[1]``, through a full adder's SN arc, the same path as the -0.8 ps
on release 1.2. The ECO's hold repair, on its own extraction of the routed
database, read +7.1 ps for the whole design and left the path alone, and
sign-off's slack check, on its own extraction, passed hold at every corner
(run record "Release 2.0", section Sign-off). The own timer's -0.4 ps stands
as a listed weakness of the grade.

Causes
------

The binding gate ``u_config.u_active_gate`` clocks 1,136 registers through
three buffer levels, so the tree sets its clock pin near the root:

::

   360.0  602.4 ^ input external delay
    11.3  613.7 ^ landmark_valid (in)
    22.6  636.3 ^ input1418/Y (BUFx12f_ASAP7_75t_SL)
    20.2  656.5 ^ _092875_/Y (AND2x4_ASAP7_75t_SL)
    17.2  673.7 ^ _092877_/Y (AND2x4_ASAP7_75t_SL)
    28.4  702.1 ^ _092879_/Y (AND2x6_ASAP7_75t_SL)
    10.2  712.4 ^ u_config.u_active_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
     7.6  765.8 ^ u_config.u_active_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
   -53.9  690.9   library setup time
          -21.5   slack (VIOLATED)

The port budget counts from the registers' mean arrival (242.4 ps), and the
gate's clock comes at 99.8 ps. The enable cone is already SLVT, so cell
choice gains nothing. The landmark pins sit at the north-west corner and the
gated registers east of the SRAM field, so a shorter enable wire would need
the 1,136 registers moved west across the SRAMs. We chose the clock tree:
the grade splits the gate into 32 copies of ICGx4, one for each cluster of
about 35 registers, before the tree is built (``flow/gate_clones.tcl``). Each
copy drives its registers directly, as a leaf buffer would, so the tree sets
the copies near the leaf level. On the grade's final layout their clock
pins read 181 to 188 ps at SS without derates, against 110 ps for the one
gate of release 1.2 (``make grade-figures``). The enable now fans out to 32
copies, which costs about 30 ps on the data side, and the copies are SLVT,
whose setup is 41 ps against 50 ps; the path reads +15.5 ps. Run record
"Release 2.0" gives the attempts that led there, and the port buffer that
this path lost on the way.

The lanes' X to B1 path is the Booth selection and five full-adder levels:

::

    89.3  329.8 v g_lane[0].u_lane.tap_weight[3][15]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
    59.7  389.5 ^ rebuffer6770/Y (INVx3_ASAP7_75t_L)
    41.1  430.6 ^ _134500_/Y (AO22x1_ASAP7_75t_L)
    45.7  476.2 v _134501_/Y (XNOR2x2_ASAP7_75t_L)
    ...   (five FAx1 levels)
    46.7  852.6 ^ _157410_/SN (FAx1_ASAP7_75t_L)
     1.0  860.3 ^ g_lane[0].u_lane.rows_b1[2][0][17]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
    14.0  853.3   clock reconvergence pessimism
   -29.3  824.0   library setup time
          -28.7   slack (VIOLATED)

The launching X register is clocked at 240.6 ps and the capturing B1
register at 194.3 ps, 32 ps earlier once the reconvergence pessimism is
credited. Over whole groups the mean arrivals of X, B1 and B2 lie within
7 ps of each other in every lane, so the loss is the spread inside lane 0's
groups rather than a group clocked early. The logic is all LVT. The grade's
repairs may use SLVT, and its tree, built afresh with the gate copies, sets
lane 0's B1 group 0.7 ps after its X group (make grade-figures); the path reads +19.9 ps.

The register-port crossing runs from the port's address flops through the
read data mux, release 1.1's AO31 and release 1.2's spare XOR2 to read data
bit 4, bounded at the functional period as a crossing (671.3 ps against
633.5 ps). The release 1.2 spares could take no repair. In the grade this
logic is synthesized and repaired like any other, and reads +78.4 ps.

The remaining classes are each a chain of LVT logic that is 20 to 30 ps too
long at 666 ps, with no skew or wire cause in its report. The walker's
add-and-reload and the solver's accumulators are single-cycle loops by
architecture, so no stage can be added. Every one of them closed by cell
choice alone: the grade's repairs swap to SLVT where a path needs it. The
layout kept release 1.2's floorplan, pins and placement settings, and the
RTL was not changed for timing.
