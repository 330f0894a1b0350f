# Setup ends by class of start and end

# Load the slow corner through the hold scripts' loader
set ::env(HOLD_CORNERS) slow
set ::env(HOLD_LAYOUT) $::env(CLASSES_DB)
# CLASSES_FLOW_DIR names a release's flow folder whose set_rc.tcl the
# estimate takes, flow/ by default
set ::env(HOLD_FLOW_DIR) [file normalize [file join [file dirname [info script]] .. flow]]
if {[info exists ::env(CLASSES_FLOW_DIR)]} {
  set ::env(HOLD_FLOW_DIR) [file normalize $::env(CLASSES_FLOW_DIR)]
}
source [file join [file dirname [info script]] hold_design.tcl]

# Estimate wires from the placement or the global route
set parasitics $::env(CLASSES_PARASITICS)
proc load_parasitics {parasitics} {
  switch $parasitics {
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    default { error "CLASSES_PARASITICS must be placement or global_route, not '$parasitics'" }
  }
}

# Load the parasitics before the SDC as well, because the port budgets take
# their reference pin from the arrivals at the time the SDC is read
load_parasitics $parasitics
read_constraints $::env(CLASSES_SDC)
load_parasitics $parasitics
puts "timing_classes: $parasitics parasitics"

# Time a layout without a clock tree on ideal clocks
if {[info exists ::env(CLASSES_CLOCKS)] && $::env(CLASSES_CLOCKS) eq "ideal"} {
  unset_propagated_clock [all_clocks]
  puts "timing_classes: ideal clocks"
}

# Sort the sequential cells
foreach cell [all_registers -cells -edge_triggered] {
  set sequential([get_full_name $cell]) register
}
foreach cell [all_registers -cells -level_sensitive] {
  set sequential([get_full_name $cell]) latch
}

# Name the class of a start or end pin
proc pin_class {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [$pin instance]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    return sram
  }
  if {[info exists ::sequential([get_full_name $cell])]} {
    return $::sequential([get_full_name $cell])
  }
  if {[get_property $cell is_clock_gate]} {
    return clock_gate
  }
  return other
}

# Collect the setup ends under the limit
set limit_ps [expr {[info exists ::env(CLASSES_LIMIT_PS)] ? $::env(CLASSES_LIMIT_PS) : 50}]
set ps [sta::time_sta_ui 1e-12]
set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max [expr {$limit_ps * $ps}]]

# Keep the worst path to each end, since an end can head paths in more than one group
set worst {}
foreach path $paths {
  set slack [expr {[get_property $path slack] / $ps}]
  if {$slack >= $limit_ps} continue
  set endpoint [get_full_name [get_property $path endpoint]]
  if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} continue
  dict set worst $endpoint [list $slack $path]
}
puts "timing_classes: [llength $paths] paths, [dict size $worst] ends under $limit_ps ps"

# Write one row an end, worst first
set rows {}
dict for {endpoint entry} $worst {
  lassign $entry slack path
  set startpoint [get_property $path startpoint]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  lappend rows [list $endpoint [get_full_name $startpoint] [format %.3f $slack] \
    [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
    [pin_class $startpoint] [pin_class [get_property $path endpoint]]]
}
set output [open $::env(CLASSES_OUT) w]
puts $output [join {endpoint startpoint slack_ps launch capture start_class end_class} \t]
foreach row [lsort -real -index 2 $rows] {
  puts $output [join $row \t]
}
puts $output "paths\t[llength $rows]"
close $output
puts "timing_classes: [llength $rows] ends written to $::env(CLASSES_OUT)"
