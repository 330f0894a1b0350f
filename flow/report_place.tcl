# Placed timing and layout export
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Setup at the slow corner, ideal clocks
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set corner slow
puts "report_place: setup at corner $corner into $report"
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 >> $report
report_checks -corner $corner -path_delay max -group_path_count 3 -fields {fanout cap slew} \
  -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# DEF for the picture and the floorplan check
write_def $::env(RESULTS_DIR)/3_place.def
