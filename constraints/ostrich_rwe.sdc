# MODE
# func and shift are the sign-off modes. repair is func with scan_en left free,
# because the timer passes no clock through an ICG whose test enable is held at
# 1, and the scan links of gated flops would then get no hold repair.
if {[info exists ::env(TIMING_MODE)]} {
  set timing_mode $::env(TIMING_MODE)
} else {
  set timing_mode func
}
if {$timing_mode ni {func shift repair}} {
  error "TIMING_MODE must be func, shift or repair, not $timing_mode"
}

# FUNCTIONAL PERIOD
# clk_core's functional period in ps. CORE_PERIOD_PS gives a speed grade's
# (666 for release 2.0, specification, section Release 2.0); without it the
# period is release 1.0's 714, which releases 1.0 to 1.2 keep.
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
  set func_core_period $::env(CORE_PERIOD_PS)
} else {
  set func_core_period 714
}
if {![string is integer -strict $func_core_period] || $func_core_period < 500 || $func_core_period > 714} {
  error "CORE_PERIOD_PS must be a whole number of ps from 500 to 714, not $func_core_period"
}

# CLOCKS
if {$timing_mode eq "shift"} {
  set core_period 10000
  set cfg_period 10000
} else {
  set core_period $func_core_period
  set cfg_period 5000
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]

set_clock_uncertainty -setup 21 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# CASE ANALYSIS
# scan_en holds every SDFH mux and ICG test enable in a known state.
if {$timing_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$timing_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has a typical view only, so its arcs take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

if {$timing_mode eq "shift"} {
  set landmark_budget 2500
  set fetch_budget 2500
  set pixel_budget 2500
  set quad_budget 2500
  set irq_budget 2500
  set cfg_budget 2500
  set test_budget 2500
} else {
  set landmark_budget 360
  set fetch_budget 320
  set pixel_budget 320
  set quad_budget 285
  set irq_budget 285
  set cfg_budget 2500
  # Scan ports carry nothing in operation but still reach flop pins, so they
  # take the tightest functional budget and need no exception.
  set test_budget 285
}

# Landmarks
set landmark_inputs [get_ports {landmark_valid landmark_data[*] landmark_last landmark_class[*]}]
set_input_delay -max $landmark_budget {*}$core_outside $landmark_inputs
set_input_delay -min 0 {*}$core_outside $landmark_inputs
set_output_delay -max $landmark_budget {*}$core_outside [get_ports landmark_ready]
set_output_delay -min 0 {*}$core_outside [get_ports landmark_ready]

# Fetch requests
set fetch_outputs [get_ports {fetch_valid fetch_data[*]}]
set_input_delay -max $fetch_budget {*}$core_outside [get_ports fetch_ready]
set_input_delay -min 0 {*}$core_outside [get_ports fetch_ready]
set_output_delay -max $fetch_budget {*}$core_outside $fetch_outputs
set_output_delay -min 0 {*}$core_outside $fetch_outputs

# Pixel blocks
set pixel_inputs [get_ports {pixel_valid pixel_data[*]}]
set_input_delay -max $pixel_budget {*}$core_outside $pixel_inputs
set_input_delay -min 0 {*}$core_outside $pixel_inputs
set_output_delay -max $pixel_budget {*}$core_outside [get_ports pixel_ready]
set_output_delay -min 0 {*}$core_outside [get_ports pixel_ready]

# Quads
set quad_outputs [get_ports {quad_valid quad_data[*] quad_last quad_flags[*]}]
set_input_delay -max $quad_budget {*}$core_outside [get_ports quad_ready]
set_input_delay -min 0 {*}$core_outside [get_ports quad_ready]
set_output_delay -max $quad_budget {*}$core_outside $quad_outputs
set_output_delay -min 0 {*}$core_outside $quad_outputs

# Interrupt
set_output_delay -max $irq_budget {*}$core_outside [get_ports irq]
set_output_delay -min 0 {*}$core_outside [get_ports irq]

# Register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay -max $cfg_budget {*}$cfg_outside $cfg_inputs
set_input_delay -min 0 {*}$cfg_outside $cfg_inputs
set_output_delay -max $cfg_budget {*}$cfg_outside $cfg_outputs
set_output_delay -min 0 {*}$cfg_outside $cfg_outputs

# Test
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -max $test_budget {*}$core_outside $core_scan_inputs
set_input_delay -min 0 {*}$core_outside $core_scan_inputs
set_output_delay -max $test_budget {*}$core_outside $core_scan_outputs
set_output_delay -min 0 {*}$core_outside $core_scan_outputs

# Chain 8 runs on clk_cfg.
if {$timing_mode eq "shift"} {
  set cfg_scan_budget $test_budget
} else {
  set cfg_scan_budget $cfg_budget
}
set_input_delay -max $cfg_scan_budget {*}$cfg_outside [get_ports {scan_in[8]}]
set_input_delay -min 0 {*}$cfg_outside [get_ports {scan_in[8]}]
set_output_delay -max $cfg_scan_budget {*}$cfg_outside [get_ports {scan_out[8]}]
set_output_delay -min 0 {*}$cfg_outside [get_ports {scan_out[8]}]

# In repair, scan_en reaches every scan mux at the functional clock. It is
# static for many cycles before a shift starts, so its setup is no functional
# path. Both sign-off modes hold it by case analysis, and its setup, hold and
# slew at every SE pin are timed by the own scan_en check on the routed layout,
# at the shift clocks with scan_en free.
if {$timing_mode eq "repair"} {
  set_false_path -setup -from [get_ports scan_en]
}

# CROSSINGS
# Every signal between the domains passes a two-flop synchronizer or is held
# stable by the handshake while it is sampled. Its delay is bounded to one
# functional clk_core period in both modes (never the shift period, which
# would loosen the bound), and hold does not apply to an asynchronous capture.
set_max_delay $func_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_max_delay $func_core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# RESETS
# The raw resets are asynchronous and reach only the first synchronizer stage.
# Their delay is bounded like a crossing, to the functional clk_core period,
# and hold does not apply.
set_max_delay $func_core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
