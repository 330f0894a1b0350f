# After the floorplan
source $::env(FLOW_DIR)/pins.tcl

# Swap flip-flops for their scan twins
set script $::env(FLOW_DIR)/scan_swap.tcl
if { [file exists $script] } {
  source $script
} else {
  puts "post_floorplan: $script not found, flip-flops keep their masters"
}
