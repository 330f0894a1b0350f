# Bauru-AQE release 3.2 layout settings, over those of release 3.1

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../lp/config.mk)

# ---- After detailed routing ----
# The first routed layout put weight-map SRAM g_wm[1]'s clock 7.1 ps before
# the earliest register at SS. Release 4.0's step after routing gives the
# feed buffer of an SRAM that lands within SRAM_ARRIVAL_MARGIN ps of either
# end of the registers' span, or outside it, a slower or faster threshold of
# the same footprint, up to two steps, and leaves every wire in place.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/rev4/post_detail_route.tcl
export SRAM_ARRIVAL_MARGIN = 2
