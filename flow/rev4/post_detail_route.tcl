# SRAM clock arrivals after routing, release 4.0

# The SRAM gates' feeds are chosen before routing, by the mean arrival at
# the nearest leaf's registers. Routed, an SRAM can land a few ps outside
# the registers' span at SS. Its feed buffer then takes a slower or faster
# threshold of the same footprint, which leaves every wire in place.
set_cmd_units -time ps
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_propagated_clock [all_clocks]
set margin $::env(SRAM_ARRIVAL_MARGIN)

# Late arrival of the rising clock edge at a pin at SS, in ps
proc sram_trim_late {pin} {
  with_output_to_variable text [list report_arrival -scene slow $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\(clk \^\) r (\S+):(\S+) f} [string trim $line] -> early late] && [string is double -strict $late]} {
      return $late
    }
  }
  error "post_detail_route: no late arrival at [get_full_name $pin]"
}

# Span of the registers of clk
proc sram_trim_span {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [sram_trim_late $pin]
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# The feed buffer of an SRAM: the driver of its gate's clock input
proc sram_trim_feed {sram} {
  set gate [[[[$sram findITerm clk] getNet] getFirstOutput] getInst]
  set feed [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
  return $feed
}

# Step a feed buffer's threshold, slower or faster, within one footprint
set slower {SL L L R}
set faster {R L L SL}
set block [ord::get_db_block]
lassign [sram_trim_span] earliest latest
puts [format "post_detail_route: registers of clk at %.1f to %.1f ps at SS, margin %.1f ps" $earliest $latest $margin]
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [get_pins [$sram getName]/clk]
  set feed [sram_trim_feed $sram]
  for {set step 0} {$step < 2} {incr step} {
    set arrival [sram_trim_late $pin]
    set master [[$feed getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
      error "post_detail_route: feed [$feed getName] of [$sram getName] is a $master"
    }
    if {$arrival < $earliest + $margin && [dict exists $slower $vt]} {
      set vt [dict get $slower $vt]
    } elseif {$arrival > $latest - $margin && [dict exists $faster $vt]} {
      set vt [dict get $faster $vt]
    } else {
      break
    }
    puts [format "post_detail_route: %s at %.1f ps, feed %s from %s to %s_ASAP7_75t_%s" \
      [$sram getName] $arrival [$feed getName] $master $base $vt]
    replace_cell [$feed getName] ${base}_ASAP7_75t_$vt
  }
  puts [format "post_detail_route: %s at %.1f ps" [$sram getName] [sram_trim_late $pin]]
}
