# After global placement
source $::env(REV2_FLOW_DIR)/scan_stitch.tcl

# Join the supply pins of the cells that the stitch adds
global_connect
