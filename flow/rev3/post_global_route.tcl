# Timing repair after global route, release 3.0

# Mend slew and load on the global routes
estimate_parasitics -global_routing
log_cmd global_route -start_incremental
repair_design
detailed_placement
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup, then hold with the delay cells free for hold alone
estimate_parasitics -global_routing
log_cmd global_route -start_incremental
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -verbose
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(GRT_HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
set_dont_use $delay_cells

# Hold repair judges slew on the global routes' estimate. Delay cells that
# it put on long nets to two SRAMs came out up to 24 ps over the 320 ps limit
# at SS on the extracted wires, so slew is mended again with a margin.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN)

# The slew repair resizes hold buffers as well, and on the first release
# 3.0 layout that undid the hold of ten SRAM write-data pins (+12 ps to
# -5 ps at FF). Repair hold once more, and slew after it.
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(GRT_HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
set_dont_use $delay_cells
repair_design -slew_margin $::env(GRT_SLEW_MARGIN)
detailed_placement
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
