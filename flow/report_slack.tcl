# Slack summary of a stage for the CI check
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SLACK_STAGE)
load_design $stage.odb $stage.sdc

# Estimate wires from the placement, or from the global route once routed.
# The clock tree stage has a tree but no global route yet.
if {[string match "3_*" $stage]} {
  estimate_parasitics -placement
} elseif {[string match "4_*" $stage]} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

# Write one line a figure and corner, in ps
set summary $::env(SLACK_SUMMARY)
set out [open $summary w]
puts $out "stage $stage"
foreach name $::env(CORNERS) {
  puts $out [format "setup_wns_ps %s %.1f" $name [worst_slack -max -corner $name]]
  puts $out [format "setup_tns_ps %s %.1f" $name [total_negative_slack -max -corner $name]]
  puts $out [format "hold_wns_ps %s %.1f" $name [worst_slack -min -corner $name]]
}
close $out
puts "report_slack: [exec cat $summary]"

# Worst paths for the reader
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
