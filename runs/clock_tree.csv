corner,flop_pins,sram_pins,min_ps,max_ps,skew_ps,sram_min_ps,sram_max_ps,earliest_pin,latest_pin
SS,14856,32,204.1,254.6,50.5,225.7,246.8,g_lane[0].u_lane.rows_b1[0][3][28]$_DFF_P_/CLK,g_lane[3].u_lane.fy_a[7]$_DFF_P_/CLK
TT,14856,32,149.3,185.5,36.2,164.9,182.9,g_lane[0].u_lane.rows_b1[0][3][28]$_DFF_P_/CLK,g_lane[3].u_lane.fy_a[7]$_DFF_P_/CLK
FF,14856,32,119.0,150.1,31.1,130.8,147.1,g_lane[0].u_lane.rows_b1[0][3][28]$_DFF_P_/CLK,u_crossbar.read_word[11][33]$_DFF_P_/CLK
