# Paths that release 2.0's clock tree is designed for (make grade-figures):
# label kind names, as scripts/path_slack.tcl reads them.
gate_enable to {u_config.u_active_gate.u_icg*/ENA}
b1_to_b2 through_to {{g_lane*.u_lane.rows_b1*/QN} {g_lane*.u_lane.difference_b2*/D}}
taps_to_b1 to {g_lane*.u_lane.rows_b1*/D}
