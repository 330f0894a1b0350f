# Slack summary of the routed release 2.1 layout for the CI check
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Extract the wires: the database comes from the spliced DEF, which holds
# the routing but no global route to estimate from
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final_slack.spef
read_spef $::env(RESULTS_DIR)/6_final_slack.spef

# Write one line a figure and corner, in ps
set summary $::env(SLACK_SUMMARY)
set out [open $summary w]
puts $out "stage 6_final"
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
