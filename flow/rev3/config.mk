# Bauru-AQE release 3.0 layout settings (1.5 GHz speed grade), over those of
# release 2.0. The period comes from the constraints, constraints/aqe_rev3_func.sdc.

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../rev2/config.mk)
export REV3_FLOW_DIR := $(FLOW_DIR)/rev3

# ---- Power grid (doc/floorplan.rst, Release 3.0) ----
# Release 2.0's grid with finer M5, M6 and M7 straps over the column
# accumulators CA0 and CA1, whose own supply pins read the worst static drop
# of releases 2.0 and 2.1 (19.2 mV on VSS at CA1, against 12.6 mV in the
# cells beside it)
export PDN_TCL = $(REV3_FLOW_DIR)/pdn.tcl

# ---- Slices ----
# The statistics array's sub-columns stand five flip-flop widths apart, not
# four (flow/rev3/slice_place.tcl)
export STAT_SUBCOLUMN_PITCH = 5

# ---- Inner corner of the L ----
# Release 2.0's blockage (8 4 8 50) left five vertical gcell edges over
# capacity just above the corner, on the window unit's wires and the
# repair's buffers around its slices. Global placement keeps 10 um west of
# the corner, 6 um below and 24 um above it at a tenth of the density.
export CORNER_KEEPOUT = 10 6 24 10

# ---- Line-buffer pin edges ----
# Global placement fills a 3 um strip in front of each line-buffer SRAM's
# pins to at most half (flow/rev3/pin_keepout.tcl)
export POST_PDN_TCL = $(REV3_FLOW_DIR)/post_pdn.tcl
export LINE_BUFFER_KEEPOUT = 3 50

# ---- Clock tree (doc/floorplan.rst, Release 3.0) ----
# The tree is built as in release 2.0 and its clk buffers are then swapped
# for SLVT, as are the SRAM clock buffers. With LVT buffers the tree of the
# first layouts had 10 levels and 323 to 334 ps of latency at SS, against
# 9 levels and 299 to 312 ps in release 2.0. A far SRAM's clock pin gets a
# driver of its own beside it (flow/rev3/cts_sram_clocks.tcl).
export POST_CTS_TCL = $(REV3_FLOW_DIR)/post_cts.tcl
export SRAM_PIN_DRIVER = BUFx6f_ASAP7_75t_SL

# ---- Global route ----
# Routed by congestion alone. Routed by slack, with 5 points less capacity
# the route still overflowed by one track at the inner corner on every
# placement tried, where the paths that the router keeps short hug the
# notch.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 0
export POST_GLOBAL_ROUTE_TCL = $(REV3_FLOW_DIR)/post_global_route.tcl
# Hold uncertainty at the SRAMs' clock pins in the hold repair after global
# route, in ps: the constraints' 8 ps and what their data pins lose to
# routing, 10 ps, and 30 ps on the weight map's shared write data
export SRAM_HOLD_UNCERTAINTY = 18
export WEIGHT_MAP_HOLD_UNCERTAINTY = 38
