# Hold buffers and the paths that they serve

source [file join [file dirname [info script]] hold_design.tcl]
set block [ord::get_db_block]
set mode $::env(HOLD_MODE)
set output [open $::env(HOLD_BUFFERS) w]
puts $output "layout\t$::env(HOLD_LAYOUT)"
puts $output "mode\t$mode\t[expr {$mode eq "list" ? "-" : $::env(HOLD_SDC)}]"

proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_pins {inst io} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$io eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend pins $iterm }
  }
  return $pins
}

# Follow a net back through hold buffers to the driver that they pad
proc root_driver {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "none" }
    if {![is_hold [$driver getInst]]} { return [pin_name $driver] }
    set net [[lindex [signal_pins [$driver getInst] input] 0] getNet]
  }
}

# Collect the loads below a hold buffer, through any hold buffers after it
proc subtree_loads {inst} {
  set loads {}
  set net [[lindex [signal_pins $inst output] 0] getNet]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads "port:[$bterm getName]" }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_hold [$iterm getInst]]} {
      lappend loads {*}[subtree_loads [$iterm getInst]]
    } else {
      lappend loads [pin_name $iterm]
    }
  }
  return $loads
}

# List every hold buffer with its driver and loads
set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} { lappend buffers $inst }
}
set count [llength $buffers]
puts $output "count\t$count"
puts "hold_breakdown: $count hold buffers in $::env(HOLD_LAYOUT)"
set names {}
set buffer_loads {}
foreach inst $buffers {
  set name [$inst getName]
  lappend names $name
  set root [root_driver [[lindex [signal_pins $inst input] 0] getNet]]
  set loads [lsort -unique [subtree_loads $inst]]
  dict set buffer_loads $name $loads
  puts $output [join [list buffer $name [[$inst getMaster] getName] $root {*}$loads] \t]
}

# Stop at the list when only the names are wanted (the earlier database)
if {$mode eq "list"} {
  puts $output end
  close $output
  puts "hold_breakdown: list written to $::env(HOLD_BUFFERS)"
  exit 0
}

# Take every hold buffer out of the copy in memory
remove_buffers $buffers
set left 0
foreach inst [$block getInsts] {
  if {[is_hold $inst]} { incr left }
}
if {$left > 0} {
  error "hold_breakdown: $left hold buffers are still in the design after remove_buffers"
}
puts "hold_breakdown: removed $count hold buffers"

# Time the unrepaired design on placement parasitics
estimate_parasitics -placement
read_constraints $::env(HOLD_SDC)
estimate_parasitics -placement

proc master_of {pin} {
  if {[get_property $pin is_port]} { return port }
  return [get_property [get_property $pin instance] ref_name]
}

# Write the worst path to each endpoint reached through the loads of each buffer
set done {}
set timed 0
foreach name $names {
  set loads [dict get $buffer_loads $name]
  if {[dict exists $done $loads]} {
    puts $output [join [list same $name [dict get $done $loads]] \t]
    continue
  }
  dict set done $loads $name
  set objects {}
  foreach load $loads {
    set object [expr {[string match port:* $load] ? [get_ports -quiet [string range $load 5 end]] : [get_pins -quiet $load]}]
    if {$object eq ""} {
      error "hold_breakdown: load $load of $name is not in the unrepaired design"
    }
    lappend objects $object
  }
  foreach corner $hold_corners {
    foreach end [find_timing_paths -path_delay min -through $objects -scenes $corner -group_path_count 100000 -endpoint_path_count 1] {
      set startpoint [get_property $end startpoint]
      set endpoint [get_property $end endpoint]
      set launch [get_property $end startpoint_clock]
      set capture [get_property $end endpoint_clock]
      puts $output [join [list path $name $corner [get_full_name $endpoint] [master_of $endpoint] \
        [format %.3f [get_property $end slack]] [get_full_name $startpoint] [master_of $startpoint] \
        [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}]] \t]
    }
  }
  incr timed
  if {$timed % 500 == 0} { puts "hold_breakdown: timed the loads of $timed buffers" }
}
puts $output end
close $output
puts "hold_breakdown: paths written to $::env(HOLD_BUFFERS)"
