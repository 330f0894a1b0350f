# Bauru-AQE release 4.0 layout settings (smaller L), over those of release 3.1

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../lp/config.mk)
export REV4_FLOW_DIR := $(FLOW_DIR)/rev4

# ---- Placement (doc/floorplan.rst, Release 4.0) ----
# Cells swell where the placer's route estimate passes 0.7 of capacity, not
# 0.8. The standard cells fill about 48% of the free rows against 37.5% in
# release 3.1, and at 0.8 the flow's own global route kept six or seven
# edges over capacity in the north band on two placements; at 0.7 it kept
# none on three.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.7

# ---- Slices (doc/floorplan.rst, Release 4.0) ----
# The band from the core's west edge to the notch is shorter than in
# release 3.1, and stage 3 of the statistics array ran 1.6 um past the
# notch from 0.95 of it
export STAT_COLUMNS = 0 0.10 1 0.33 2 0.78 3 0.93

# ---- Layer parasitics (doc/floorplan.rst, Release 4.0) ----
# M2 to M7 fitted to sign-off's extraction of the routed release 3.1 layout
# (flow/rev4/set_rc.tcl). On the platform's values the estimate read the
# worst setup end 16.6 ps below the extraction.
export LAYER_PARASITICS_FILE = $(REV4_FLOW_DIR)/set_rc.tcl

# ---- Global route ----
# The estimate's correction leaves the weight map's shared write data with
# up to 27.2 ps more early wire delay at FF than the routed wires, where the
# global route lays their trunks on M3 and routing on M7. The hold repair
# gives those SRAM pins 8 + 28 ps; the other SRAMs' 8 + 10 ps now covers
# their 9.4 ps.
export WEIGHT_MAP_HOLD_UNCERTAINTY = 36

# ---- After detailed routing ----
# An SRAM whose clock lands within SRAM_ARRIVAL_MARGIN ps of either end of
# the registers' span at SS, on the routed wires, has its gate's feed
# buffer stepped one threshold slower or faster. The first adopted layout
# put lb2 2.0 ps before the earliest register at sign-off.
export POST_DETAIL_ROUTE_TCL = $(REV4_FLOW_DIR)/post_detail_route.tcl
export SRAM_ARRIVAL_MARGIN = 2
