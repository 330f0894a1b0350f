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

# The SRAMs' data pins lost up to 10 ps of hold at FF from this estimate to
# the routed layout, on wires to pins at the macro's edge, and the weight
# map's write data, one net to all four macros, lost up to 30 ps. The hold
# repairs below give them SRAM_HOLD_UNCERTAINTY and WEIGHT_MAP_HOLD_UNCERTAINTY
# at the SRAMs' clock pins, in place of the constraints' 8 ps, and the
# constraints' figure is put back after.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set weight_map_clock_pins [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name == fakeram7_2048x39"] -filter "name == clk"]
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_clock_pins
set_clock_uncertainty -hold $::env(WEIGHT_MAP_HOLD_UNCERTAINTY) $weight_map_clock_pins
puts "post_global_route: hold uncertainty $::env(SRAM_HOLD_UNCERTAINTY) at [llength $sram_clock_pins] SRAM clock pins,\
  $::env(WEIGHT_MAP_HOLD_UNCERTAINTY) at the [llength $weight_map_clock_pins] of the weight map"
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
unset_clock_uncertainty -hold $sram_clock_pins
detailed_placement
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
