# After the clock tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup by sizing, buffering and rebuilding logic first, and only
# then with changes of threshold voltage, so that SLVT (at most a quarter of
# the cells) goes only to the paths that the first pass cannot mend
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_vt_swap
repair_timing -setup -setup_margin 0 -repair_tns 100

# Give back the slack left over, mostly as SLVT cells returned to LVT and RVT
repair_timing -recover_power 100 -setup_margin 5

# Repair hold against the propagated clocks, keeping setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
