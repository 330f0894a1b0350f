# Tree balance after the SRAM clocks

# Even out the tree that the SRAM buffers loaded, by skew alone
repair_clock_tree -no_timing -max_skew 15
estimate_parasitics -placement
