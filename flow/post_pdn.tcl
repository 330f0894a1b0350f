# After the power grid
foreach net { VDD VSS } {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# Place and fix the pipeline slices
set script $::env(FLOW_DIR)/slice_place.tcl
if { [file exists $script] } {
  source $script
} else {
  puts "post_pdn: $script not found, the slices are left to global placement"
}
