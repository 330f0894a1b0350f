# After the power grid
foreach net { VDD VSS } {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# Place and fix the pipeline slices
source $::env(FLOW_DIR)/slice_place.tcl

# Place the spare clusters around them and join their supply pins
source $::env(REV2_FLOW_DIR)/spare_place.tcl
global_connect
