# After global placement
set script $::env(FLOW_DIR)/scan_stitch.tcl
if { [file exists $script] } {
  source $script

  # Join the supply pins of the cells that the stitch adds
  global_connect
} else {
  puts "post_global_place: $script not found, the scan chains stay open"
}
