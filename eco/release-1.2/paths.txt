# label kind names
write_bit4 to spare_10_08_sdff/D
irq to {u_config.irq$_DFF_P_/D}
busy_to_irq through_to {spare_10_08_inv/A {u_config.irq$_DFF_P_/D}}
read_bit4 to {u_config.xfer_rdata\[4\]$_DFF_P_/D}
busy_to_read_bit4 through_to {eco_read_4/A3 {u_config.xfer_rdata\[4\]$_DFF_P_/D}}
read_bit0 to {u_config.xfer_rdata\[0\]$_DFF_P_/D}
from_bit4 from spare_10_08_sdff/CLK
leaf_capture leaf_to clknet_leaf_78_clk_core
leaf_launch leaf_from clknet_leaf_78_clk_core
