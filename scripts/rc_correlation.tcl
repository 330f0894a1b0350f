# Router's wire estimate against the extraction

set out_dir $::env(RC_OUT)
set run $::env(RC_RUN)
file mkdir $out_dir

# Read one corner's Liberty and the routed layout
foreach lib $::env(RC_LIBS) { read_liberty $lib }
read_db $::env(RC_ODB)

# Load the wires, from a SPEF or from the global routes
proc load_wires {} {
  global run out_dir
  if {[info exists ::env(RC_SPEF)]} {
    read_spef $::env(RC_SPEF)
    return "$run reads $::env(RC_SPEF)"
  }
  estimate_parasitics -global_routing -spef_file $out_dir/$run.spef
  return "$run estimates from the global routes with $::env(RC_LAYER_FILE)"
}
if {![info exists ::env(RC_SPEF)]} {
  if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7 }
  source $::env(RC_LAYER_FILE)
  report_layer_rc
}
load_wires

# Read the constraints, then the wires again. Port budgets that follow the
# tree are worked out from the wires at hand when the constraints are read.
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]
puts "rc_correlation: [load_wires]"
puts [format "rc_correlation: %s worst setup %.2f ps, worst hold %.2f ps" $run [worst_slack -max] [worst_slack -min]]

# Write the slack of every end
set slacks [open $out_dir/$run.ends.tsv w]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    puts $slacks [join [list $side [get_full_name [$end pin]] [format %.2f [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]]] \t]
  }
  puts "rc_correlation: $run [llength $ends] ends of $side"
}
close $slacks

# Report the worst paths stage by stage, and the listed ends if any
set side [expr {[info exists ::env(RC_SIDE)] ? $::env(RC_SIDE) : "max"}]
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {cap slew fanout input_pins} -digits 2 > $out_dir/$run.paths.rpt
if {[info exists ::env(RC_ENDS)]} {
  set listed [open $::env(RC_ENDS)]
  set names [split [string trim [read $listed]] \n]
  close $listed
  file delete $out_dir/$run.listed.rpt
  foreach name $names {
    report_checks -path_delay $side -to [get_pins $name] -format full_clock_expanded \
      -fields {cap slew fanout input_pins} -digits 2 >> $out_dir/$run.listed.rpt
  }
  puts "rc_correlation: $run reported [llength $names] listed ends"
}

# Write the wire delay to each SRAM input, late and early
set wires [open $out_dir/$run.sram_pins.tsv w]
foreach macro [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin name] eq "clk"} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set delays {}
    foreach kind {max min} {
      set worst ""
      foreach edge {rise fall} {
        set at_pin [get_property $pin arrival_${kind}_$edge]
        set at_driver [get_property $driver arrival_${kind}_$edge]
        if {![string is double -strict $at_pin] || ![string is double -strict $at_driver] || abs($at_pin) > 1e6} continue
        set delay [expr {$at_pin - $at_driver}]
        if {$worst eq "" || $delay > $worst} { set worst $delay }
      }
      lappend delays [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
    }
    puts $wires [join [list [get_full_name $pin] [get_property $macro ref_name] [get_full_name $driver] {*}$delays] \t]
  }
}
close $wires
puts "rc_correlation: $run wire delays to the SRAM inputs written"

if {![info exists ::env(RC_NETS)]} { exit }

# Sort the nets into classes by their loads
set net_file [open $out_dir/nets.tsv w]
set names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set terms [$net getITerms]
  if {[llength $terms] + [llength [$net getBTerms]] < 2} continue
  set class signal
  set macros {}
  set driver ""
  set sinks {}
  foreach term $terms {
    set sta_pin [sta::db_to_sta_pin $term]
    set pin [get_full_name $sta_pin]
    set master [[$term getInst] getMaster]
    if {[$term isOutputSignal]} {
      set driver $pin
      if {[sta::is_clock $sta_pin]} { set class clock }
      continue
    }
    set key [$master getName]/[[$term getMTerm] getName]
    if {![info exists pin_cap($key)]} {
      set port [get_property $sta_pin liberty_port]
      set pin_cap($key) [expr {$port eq "" ? 0 : [get_property $port capacitance]}]
    }
    lappend sinks $pin=$pin_cap($key)
    if {![string match fakeram* [$master getName]] || [[$term getMTerm] getName] eq "clk"} continue
    lappend macros [[$term getInst] getName]
    if {[$master getName] eq "fakeram7_2048x39"} {
      set class weight_map
    } elseif {$class ne "weight_map"} {
      set class sram
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { set driver [$term getName] } else { lappend sinks [$term getName]=0 }
  }
  if {[$net getSigType] eq "CLOCK"} { set class clock }
  puts $net_file [join [list [$net getName] $class [llength [lsort -unique $macros]] $driver [join $sinks " "]] \t]
  lappend names [$net getName]
}
close $net_file
puts "rc_correlation: [llength $names] nets sorted into classes"

# Write each net's length by layer, of the global route and of the routed wires
report_wire_length -net $names -global_route -detailed_route -verbose -file $out_dir/lengths.txt
puts "rc_correlation: lengths by layer written"

# Write one estimate a layer with that layer at 1 kohm and 1 fF a micron and
# every other one at 0, and one with each via at 1 kohm. Each gives the
# length that the estimate prices on that layer, for the fit of new values.
set layers {M1 M2 M3 M4 M5 M6 M7}
set vias {V1 V2 V3 V4 V5 V6 V7}
foreach probe [concat $layers vias] {
  foreach layer $layers {
    set value [expr {$layer eq $probe ? 1.0 : 0.0}]
    set_layer_rc -layer $layer -resistance $value -capacitance $value
  }
  foreach via $vias {
    set_layer_rc -via $via -resistance [expr {$probe eq "vias" ? 1.0 : 0.0}]
  }
  estimate_parasitics -global_routing -spef_file $out_dir/probe_$probe.spef
  puts "rc_correlation: probe of $probe written"
}
