# Hold slack at every endpoint

source [file join [file dirname [info script]] hold_design.tcl]

# Time the layout on the parasitics named in HOLD_PARASITICS
set parasitics $::env(HOLD_PARASITICS)
proc load_parasitics {parasitics} {
  switch $parasitics {
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    spef { read_spef $::env(HOLD_SPEF) }
    default { error "HOLD_PARASITICS must be placement, global_route or spef, not '$parasitics'" }
  }
}

# Load the parasitics before the SDC as well, because the port budgets take
# their reference pin from the arrivals at the time the SDC is read
load_parasitics $parasitics
read_constraints $::env(HOLD_SDC)
load_parasitics $parasitics
puts "hold_loss: $parasitics parasitics"

# Write the worst hold path to each endpoint, corner by corner
set output [open $::env(HOLD_SLACKS) w]
puts $output "layout\t$::env(HOLD_LAYOUT)"
puts $output "constraints\t$::env(HOLD_SDC)"
puts $output "parasitics\t$parasitics"
foreach corner $hold_corners {
  set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    set startpoint [get_property $end startpoint]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts $output [join [list slack $corner [get_full_name [get_property $end endpoint]] \
      [format %.3f [get_property $end slack]] [get_full_name $startpoint] \
      [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}]] \t]
  }
  puts $output "paths\t$corner\t[llength $ends]"
  puts "hold_loss: $corner, [llength $ends] endpoints"
}
puts $output end
close $output
puts "hold_loss: slacks written to $::env(HOLD_SLACKS)"
