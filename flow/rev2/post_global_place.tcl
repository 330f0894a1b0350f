# After global placement
source $::env(REV2_FLOW_DIR)/scan_stitch.tcl

# Join the supply pins of the cells that the stitch adds
global_connect

# The corner's partial blockage serves global placement alone. DEF has no
# blockage that is both soft and partial, so it goes before the layout is
# written out for detailed placement and the later steps.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "post_global_place: removed $removed soft partial placement blockage(s)"
