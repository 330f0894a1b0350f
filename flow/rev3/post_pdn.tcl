# After the power grid, release 3.0
foreach net { VDD VSS } {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# Place and fix the pipeline slices
source $::env(REV3_FLOW_DIR)/slice_place.tcl

# Place the spare clusters around them and join their supply pins
source $::env(REV2_FLOW_DIR)/spare_place.tcl
global_connect

# Thin the cells at the inner corner of the L, where the wires between the
# legs meet, with a partial placement blockage of the core's corner. It is made after
# the slices and spares are placed, which stay where they are.
if {[info exists ::env(CORNER_KEEPOUT)] && $::env(CORNER_KEEPOUT) ne ""} {
  source $::env(REV2_FLOW_DIR)/corner_keepout.tcl
}

# Thin the cells in front of the line-buffer SRAMs' pin edges as well
source $::env(REV3_FLOW_DIR)/pin_keepout.tcl
