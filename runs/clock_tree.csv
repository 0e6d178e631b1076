corner,flop_pins,sram_pins,min_ps,max_ps,skew_ps,sram_min_ps,sram_max_ps,earliest_pin,latest_pin
SS,14408,32,206.8,250.6,43.7,236.3,247.0,u_walker.next_constants[11]$_DFFE_PP_/CLK,g_lane[1].u_lane.fy_m[7]$_DFF_P_/CLK
TT,14408,32,153.6,183.6,30.0,173.9,183.5,u_crossbar.column_a[3][0]$_DFF_P_/CLK,g_lane[1].u_lane.fy_m[7]$_DFF_P_/CLK
FF,14408,32,122.3,148.5,26.1,138.8,148.5,g_lane[1].u_lane.weight_two[0][0]$_DFF_P_/CLK,u_window.g_bank[12].u_sram.u_macro/rclk
