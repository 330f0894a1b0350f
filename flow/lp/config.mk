# Bauru-AQE release 3.1 layout settings (low-power stepping), over those of
# release 3.0

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../rev3/config.mk)
export LP_FLOW_DIR := $(FLOW_DIR)/lp

# ---- Clock tree (doc/floorplan.rst, Release 3.1) ----
# Each SRAM's clock gate is taken off the tree before it is built, placed
# beside the SRAM's clock pin and hung back on the register tree afterwards,
# fed from far enough up that the SRAM keeps release 3.0's arrival
export PRE_CTS_TCL = $(LP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(LP_FLOW_DIR)/post_cts.tcl
export SRAM_GATE_CELL = ICGx4_ASAP7_75t_L

# Threshold of the clk tree's buffers after the tree is built: SL as in
# release 3.0, or L to keep the builder's LVT buffers
export CLOCK_TREE_VT = SL

# Share of SLVT cells that the repair after the tree may keep. Release 3.0
# kept 24.5% there and ended at 9.39% without spares; with the same share,
# the first release 3.1 layout ended at 15.76%.
export SLVT_SHARE = 0.085
