FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = ostrich_rwe
export DESIGN_NICKNAME = ostrich_rwe
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/ostrich_rwe.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# The flow repairs in one mode with scan_en free, so that shift paths through
# the clock gates are timed too.
export TIMING_MODE = repair

# LIBRARIES
# LVT comes first, so flops, clock buffers, ties and fill are LVT. SLVT is
# loaded for the slack-driven swap only.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS += $(SRAM_LEF)
export ADDITIONAL_LIBS += $(SRAM_LIB)
export GDS_ALLOW_EMPTY = fake.*

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# DFFHQx4 has no scan twin. SLVT is kept out until the routed design's
# slack-driven swap. The platform sets this list after us, so it is
# overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_SL

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export OUTLINE_UTILIZATION = 0.60
export OUTLINE_RATIO = 1.6
export CORE_MARGIN = 2.16
# The outline was fixed at RTL freeze (specification, Floorplan): the core is
# 222.912 x 139.320 um. A later RTL change keeps it, and the floorplan then
# reports the start utilization that the netlist gives in it.
export OUTLINE_CORE = 222.912 139.320

# Synchronizer stages stay plain flops, out of the scan chains.
export SCAN_EXCLUDE = u_core_reset[./]* u_cfg_reset[./]* u_cfg_port[./]u_ack_sync[./]* u_config[./]u_req_sync[./]*

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
