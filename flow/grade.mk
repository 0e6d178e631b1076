# Release 2.0 speed grade: release 1.0's flow settings, laid out anew with
# clk_core at the grade's period (specification, section Release 2.0). The
# period reaches the constraints as CORE_PERIOD_PS, which make hands the flow.
# Only what differs from flow/config.mk is set here, each with its reason.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CELL CHOICE
# At 666 ps the lanes' B1 rows, the solver's products and the walker's loops
# miss by up to 28 ps on release 1.2's layout with LVT logic (run record
# "Release 2.0 timing at 666 ps"), so every repair may swap to SLVT where a
# path needs it. Flops, clock buffers, ties and fill stay LVT, the first
# flavour. The share is measured against 25% of cells by the own check.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# CLOCK TREE
# The binding clock gate (u_config.u_active_gate) clocks 1,136 registers. As
# one gate its branch is three buffer levels deep, so the tree builder sets
# its clock pin about 140 ps ahead of the registers, and its enable from
# landmark_valid, which crosses the die from the pin at the north-west corner,
# misses by 18 ps after the routed repair (run record "Release 2.0", attempt
# 1). The tree builder, asked to copy gates, left this one whole, so the gate
# is copied before the tree is built, one copy for each cluster of about 35
# registers, which an ICGx4 drives directly as a leaf buffer would. The
# copies then sit near the leaf level of the tree, about 65 ps later than the
# one gate. Eight copies (a buffer level under each) gained 46 ps of clock
# but lost more on the longer enable net (attempt 2).
# The copies are SLVT: the enable path ends at their enable pin, whose setup
# time is about 41 ps in SLVT against 50 ps in LVT at SS (attempt 3), and
# these 32 cells are the whole cost.
export PRE_CTS_TCL = $(FLOW_DIR)/gate_clones.tcl
export GATE_COPIES = u_config.u_active_gate.u_icg=32
export GATE_COPY_MASTER = ICGx4_ASAP7_75t_SL
