# Bauru-AQE release 4.1 layout settings, over those of release 4.0

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../rev4/config.mk)

# ---- After detailed routing ----
# Release 4.0's SRAM step, then the clock tree's late branches. The first
# routed layout read 84.6 ps of skew over all clk sinks at SS against 75,
# with the latest sinks behind LVT buffers near the inner corner. The
# target is 3 ps under 75 ps, for the step's extraction against sign-off's.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/rev41/post_detail_route.tcl
export CLOCK_SKEW_TARGET = 72
