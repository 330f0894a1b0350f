# After the clock tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold against the propagated clocks
repair_timing_helper
detailed_placement
