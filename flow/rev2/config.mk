# Bauru-AQE release 2.0 layout settings, over those of release 1.0

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../config.mk)
export REV2_FLOW_DIR := $(FLOW_DIR)/rev2

# ---- Spare cells (doc/floorplan.rst, Spare cells) ----
# Clusters on a 17 um grid over the open rows, one per 17 um of each SRAM
# pin channel narrower than 20 um, and more wherever a row lies farther than
# 13 um from every cluster. The report fails a cell beyond 15 um.
export POST_PDN_TCL = $(REV2_FLOW_DIR)/post_pdn.tcl
export SPARE_PITCH = 17
export SPARE_CHANNEL_MAX = 20
export SPARE_REACH = 13
export SPARE_PATTERN = ^spare_[0-9]+_

# ---- Placement ----
# Cells swell where the placer's route estimate passes 0.8 of capacity, not
# 1.0. At 1.0 its top 1% stood at 0.9 and nothing swelled, and the global
# route kept one gcell edge over capacity in the statistics array's adder
# block at the top of the west leg, and four with 5 points less capacity.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8

# ---- Scan (doc/scan.rst, Release 2.0) ----
export POST_GLOBAL_PLACE_TCL = $(REV2_FLOW_DIR)/post_global_place.tcl

# ---- Inner corner of the L ----
# The wires between the west and the south leg meet at the core's inner
# corner, and the window unit's slice column stands against the west leg's
# edge there. With every layer 5 points narrower, one gcell edge on M3 just
# above the corner stayed over capacity (26 wires on 25 tracks). Global
# placement keeps the corner's 8 x 12 um at half density (312 movable cells
# there became 93).
export CORNER_KEEPOUT = 8 4 8 50

# ---- Global route ----
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# ---- Timing repair after the tree and after global route ----
# The delay cells HB1xp67 to HB4xp67 are freed for hold repair alone.
export POST_CTS_TCL = $(REV2_FLOW_DIR)/post_cts.tcl
# SRAM clock pins farther than this (um) from the nearest leaf buffer are fed
# from the leaf's parent (flow/rev2/cts_sram_clocks.tcl)
export SRAM_FEED_REACH = 30
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_REPAIR_ARGS ?=
export HOLD_SLACK_MARGIN = 12
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(REV2_FLOW_DIR)/post_global_route.tcl
export GRT_HOLD_SLACK_MARGIN = 12
# Setup slack that the repair at global route aims at, in ps. Sign-off read
# 7 to 22 ps above the estimate at global route, and its goal is +19.3 ps.
export GRT_SETUP_MARGIN = 20
# Percent of each slew limit kept in hand after the hold repair at global route
export GRT_SLEW_MARGIN = 10
