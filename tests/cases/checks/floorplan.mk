# The SRAM field alone fills 18% of this core.
export OUTLINE_UTILIZATION = 0.18
export OUTLINE_RATIO = 1.6
export SCAN_EXCLUDE = u_core_reset[./]*
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
