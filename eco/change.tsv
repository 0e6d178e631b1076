# kind	name	master	connections
# ADDRESS DECODE
cell	eco_address_5_4_0	NOR3x1_ASAP7_75t_L	A=pin:u_cfg_port.xfer_addr[5]$_DFFE_PP_/QN B=pin:u_cfg_port.xfer_addr[4]$_DFFE_PP_/QN C=pin:u_cfg_port.xfer_addr[0]$_DFFE_PP_/QN Y=net:eco_address_5_4_0_net
cell	eco_address_group	AND3x1_ASAP7_75t_L	A=pin:u_cfg_port.xfer_addr[7]$_DFFE_PP_/QN B=pin:u_cfg_port.xfer_addr[6]$_DFFE_PP_/QN C=net:eco_address_5_4_0_net Y=net:eco_address_group_net
cell	eco_address_3_2_1	NOR3x1_ASAP7_75t_L	A=pin:u_cfg_port.xfer_addr[3]$_DFFE_PP_/QN B=pin:u_cfg_port.xfer_addr[2]$_DFFE_PP_/QN C=pin:u_cfg_port.xfer_addr[1]$_DFFE_PP_/QN Y=net:eco_address_3_2_1_net
cell	eco_address_3_2_1_low	AND3x1_ASAP7_75t_L	A=pin:u_cfg_port.xfer_addr[3]$_DFFE_PP_/QN B=pin:u_cfg_port.xfer_addr[2]$_DFFE_PP_/QN C=pin:u_cfg_port.xfer_addr[1]$_DFFE_PP_/QN Y=net:eco_address_3_2_1_low_net
cell	eco_id_select_n	NAND2x1_ASAP7_75t_L	A=net:eco_address_group_net B=net:eco_address_3_2_1_net Y=net:eco_id_select_n_net
# BUSY
cell	eco_busy_solver	AND5x1_ASAP7_75t_L	A=pin:u_solver.beat_count[0]$_DFFE_PP_/QN B=pin:u_solver.beat_count[1]$_DFFE_PP_/QN C=pin:u_solver.beat_count[2]$_DFFE_PP_/QN D=pin:u_solver.discarding$_DFF_P_/QN E=pin:u_solver.roi_closed$_DFF_P_/QN Y=net:eco_busy_solver_net
cell	eco_busy_fit	AND3x1_ASAP7_75t_L	A=pin:u_solver.fit_valid$_DFF_P_/QN B=pin:u_walker.next_valid$_DFFE_PP_/QN C=pin:u_walker.quad_valid$_DFFE_PP_/QN Y=net:eco_busy_fit_net
cell	eco_busy_output	BUFx2_ASAP7_75t_L	A=pin:u_output.quad_valid$_DFFE_PP_/QN Y=net:eco_busy_output_net
cell	eco_busy	NAND3x1_ASAP7_75t_L	A=net:eco_busy_solver_net B=net:eco_busy_fit_net C=net:eco_busy_output_net Y=net:eco_busy_net
# READ DATA
cell	eco_read_0	AND2x2_ASAP7_75t_L	A=pin:u_config.xfer_rdata[0]$_DFF_P_/D B=net:eco_id_select_n_net Y=net:eco_read_0_net
cell	eco_read_1	AO21x1_ASAP7_75t_L	A1=net:eco_address_group_net A2=net:eco_address_3_2_1_net B=pin:u_config.xfer_rdata[1]$_DFF_P_/D Y=net:eco_read_1_net
cell	eco_read_4	AO31x2_ASAP7_75t_L	A1=net:eco_address_group_net A2=net:eco_address_3_2_1_low_net A3=net:eco_busy_net B=pin:u_config.xfer_rdata[4]$_DFF_P_/D Y=net:eco_read_4_net
move	u_config.xfer_rdata[0]$_DFF_P_/D	-	net:eco_read_0_net
move	u_config.xfer_rdata[1]$_DFF_P_/D	-	net:eco_read_1_net
move	u_config.xfer_rdata[4]$_DFF_P_/D	-	net:eco_read_4_net
