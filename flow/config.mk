# Bauru-AQE layout settings
export DESIGN_NAME = aqe
export DESIGN_NICKNAME = aqe
export PLATFORM = asap7

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/aqe.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/aqe_func.sdc
export FLOW_SDC_FILE := $(SDC_FILE)

# Cells and SRAMs
export ASAP7_USE_VT = LVT RVT SLVT
SRAM_MASTERS = fakeram7_2048x39 fakeram_256x128 fakeram7_64x28
SRAM_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# Corners, the SRAMs' single view in both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# Floorplan: L-shaped outline written by floorplan.py
-include $(WORK_HOME)/floorplan.mk
export AQE_FLOORPLAN = $(WORK_HOME)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# Routing layers: signals up to M7, M8 and M9 for the supply mesh only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55

# One site of padding each side in global placement only. Without it the
# logic around the statistics array's stage-1 block filled 60% of its bins
# while the east of the leg held 20%, and global routing overflowed there.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# ---- Clock tree (doc/floorplan.rst, Clock tree) ----
# LVT buffers from a BUFx24 root at the clk pin. The hooks move each clock
# gate to the centre of its registers at the drive of CTS_GATE_CELL and take
# the SRAM clock pins off the clock before the tree, then hang them on the
# register tree after it. CTS_TOOL_ARGS and CTS_BALANCE_TCL hold the tree
# builder's own options and commands (tools/flow_tools.mk).
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_WIRE_LAYER = M5
export CTS_GATE_CELL = ICGx4_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx24_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf $(CTS_ROOT_BUF) \
  -buf_list "$(CTS_BUF_LIST)" $(CTS_TOOL_ARGS)
# ---- end of clock tree ----

# Timing repair after the tree, in the hook
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Setup margin that the threshold swaps after the tree aim at, within the
# SLVT budget. Sizing and buffering aim at zero, because more of them
# brought the global route's overflow back.
export SLVT_SETUP_MARGIN = 25

# Final reports
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final.tcl
