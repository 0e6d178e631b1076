# kind	name	master	connections
# The table wires spares of release 1.1's field. A connection names a new net
# (net:NAME) or the net that a pin of release 1.1's database is on
# (pin:INSTANCE/PIN). The spare's inputs leave their tie nets.
#
# IRQ_ENABLE[4]
# The new bit takes leaf 78 of clk_core and the scan enable of irq_enable[0]
# and [1], and is stitched between them: irq_enable[1] feeds its scan input
# and it feeds irq_enable[0]'s. It resets synchronously through its D input:
# D = ~reset & (write ? wdata[4] : bit), with ~reset from the gate that
# resets irq_enable[0].
spare	spare_10_08_nand2	NAND2x1_ASAP7_75t_L	A=pin:_144082_/Y B=pin:u_cfg_port.xfer_wdata[4]$_DFFE_PP_/QN Y=net:eco_idle_write_zero_n
spare	spare_12_08_nand2	NAND2x1_ASAP7_75t_L	A=pin:_144084_/A B=net:eco_idle_write_zero_n Y=net:eco_idle_clear
spare	spare_12_08_aoi21	AOI21x1_ASAP7_75t_L	A1=pin:_144081_/Y A2=net:eco_idle_enable_n B=net:eco_idle_clear Y=net:eco_idle_next
spare	spare_10_08_sdff	SDFHx1_ASAP7_75t_L	CLK=pin:u_config.irq_enable[0]$_DFF_P_/CLK SE=pin:u_config.irq_enable[0]$_DFF_P_/SE SI=pin:u_config.irq_enable[1]$_DFF_P_/QN D=net:eco_idle_next QN=net:eco_idle_enable_n
move	u_config.irq_enable[0]$_DFF_P_/SI	-	net:eco_idle_enable_n
#
# IRQ
# irq's D gains the IDLE term: D | (next bit & ~BUSY). Both terms hold ~reset.
spare	spare_10_08_inv	INVx2_ASAP7_75t_L	A=pin:eco_busy/Y Y=net:eco_engine_idle
spare	spare_10_08_aoi21	AOI21x1_ASAP7_75t_L	A1=net:eco_idle_next A2=net:eco_engine_idle B=pin:u_config.irq$_DFF_P_/D Y=net:eco_irq_next_n
spare	spare_12_08_inv	INVx2_ASAP7_75t_L	A=net:eco_irq_next_n Y=net:eco_irq_next
move	u_config.irq$_DFF_P_/D	-	net:eco_irq_next
#
# READ DATA
# Bit 4 at IRQ_ENABLE is the new bit. The start's bit-4 read data is 0 at that
# address, so an XOR adds the term where an OR would.
spare	spare_10_08_nor2	NOR2x1_ASAP7_75t_L	A=pin:_144081_/A B=net:eco_idle_enable_n Y=net:eco_read_idle
spare	spare_10_08_xor2	XOR2x1_ASAP7_75t_L	A=pin:eco_read_4/Y B=net:eco_read_idle Y=net:eco_read_4_idle
move	u_config.xfer_rdata[4]$_DFF_P_/D	-	net:eco_read_4_idle
#
# ID
# Release 1.0's read data already gives bit 0 of the ID as 1, so bit 0 goes
# back to it and release 1.1's gate that cleared it is cut off.
move	u_config.xfer_rdata[0]$_DFF_P_/D	-	pin:eco_read_0/A
cut	eco_read_0/Y	-	-
