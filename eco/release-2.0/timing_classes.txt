# Classes of the endpoints that fail when release 1.2's routed layout is
# timed at the grade's period (make grade-baseline). One {label start end} a
# line, Tcl regular expressions on the full names of the start and end
# points; the first line that matches takes the endpoint.
{gate_enable} {^landmark_valid$} {u_active_gate\.u_icg[^/]*/ENA$}
{port_crossing} {^u_cfg_port\.} {^u_config\.}
{port_crossing} {^u_config\.} {^u_cfg_port\.}
{input_ports} {^[a-z_]+(\[[0-9]+\])?$} {.}
{output_ports} {.} {^[a-z_]+(\[[0-9]+\])?$}
{sram_read} {u_sram\.u_macro} {.}
{walker_to_addresses} {^u_walker\.} {^g_bank\[}
{crossbar} {^u_crossbar\.} {.}
{lane_x_to_b1} {^g_lane\[[0-9]\]\.u_lane\.tap_} {\.u_lane\.rows_b1\[}
{lane_b1_to_b2} {^g_lane\[[0-9]\]\.u_lane\.rows_b1} {\.u_lane\.difference_b2\[}
{lane_other} {^g_lane\[[0-9]\]\.u_lane\.} {^g_lane\[[0-9]\]\.u_lane\.}
{walker_loops} {^u_walker\.} {^u_walker\.}
{solver} {^u_solver\.} {^u_solver\.}
{fetch_sequencer} {^u_fetch\.} {^u_fetch\.}
{other} {.} {.}
