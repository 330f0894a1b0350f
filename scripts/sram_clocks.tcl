# SRAM clock gates

# Read the final layout with its extracted parasitics
if {![info exists ::env(CLOCK_REPORT_SETUP)]} {
  puts "sram_clocks: CLOCK_REPORT_SETUP is not set"
  puts "sram_clocks: FAIL"
  exit 1
}
puts "sram_clocks: loading $::env(CLOCK_REPORT_SETUP)"
source $::env(CLOCK_REPORT_SETUP)
set_cmd_units -time ps

set slew_limit 60.0
set failures {}
set lines {}

# Late arrival of the clock's rising edge at a pin, at one scene
proc late_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\(clk \^\) r (\S+):(\S+) f} [string trim $line] -> early late] && [string is double -strict $late]} {
      return $late
    }
  }
  return ""
}

# Worse transition at a pin, at one scene
proc pin_slew {pin scene} {
  with_output_to_variable text [list report_slews -scenes $scene $pin]
  if {![regexp {\^ (\S+):(\S+) v (\S+):(\S+)} $text -> rise_min rise_max fall_min fall_max]} {
    return ""
  }
  return [expr {max($rise_max, $fall_max)}]
}

# Span of the late arrivals at the registers of clk, at the slow scene
set block [ord::get_db_block]
set register_late {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set late [late_arrival $pin slow]
  if {$late ne ""} {
    lappend register_late $late
  }
}
if {[llength $register_late] == 0} {
  puts "sram_clocks: no register of clk has an arrival at scene slow"
  puts "sram_clocks: FAIL"
  exit 1
}
set earliest [tcl::mathfunc::min {*}$register_late]
set latest [tcl::mathfunc::max {*}$register_late]
lappend lines [format "Registers of clk: %d, late arrival at SS %.1f to %.1f ps" [llength $register_late] $earliest $latest]
lappend lines ""
lappend lines [format "%-40s %-40s %9s %9s %9s" SRAM "driver of its clock pin" "SS (ps)" "gate in" "TT slew"]

# Each SRAM's clock pin must be driven by a clock gate of its own, and
# arrive within the registers' span
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  incr count
  set name [$inst getName]
  set net [[$inst findITerm clk] getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "" || ![string match "ICG*" [[$driver getMaster] getName]]} {
    lappend failures "$name/clk is not driven by a clock gate"
    lappend lines [format "%-40s %-40s" $name [expr {$driver eq "" ? "none" : [[$driver getMaster] getName]}]]
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks != 1} {
    lappend failures "the gate of $name drives $sinks pins, not its SRAM alone"
  }
  set arrival [late_arrival $name/clk slow]
  set gate_in [late_arrival [$driver getName]/CLK slow]
  set slew [pin_slew $name/clk typical]
  if {$arrival eq "" || $gate_in eq "" || $slew eq ""} {
    lappend failures "$name/clk or its gate has no arrival or slew"
    continue
  }
  if {$arrival < $earliest || $arrival > $latest} {
    lappend failures [format "%s arrives at %.1f ps at SS, outside the registers' %.1f to %.1f ps" $name $arrival $earliest $latest]
  }
  if {$slew > $slew_limit} {
    lappend failures [format "%s/clk has %.1f ps of slew at TT, over %.1f ps" $name $slew $slew_limit]
  }
  lappend lines [format "%-40s %-40s %9.1f %9.1f %9.1f" $name [$driver getName] $arrival $gate_in $slew]
}
if {$count == 0} {
  lappend failures "the layout has no SRAM"
}

# Write the report and the verdict
lappend lines ""
foreach failure $failures {
  lappend lines "FAIL: $failure"
}
lappend lines [expr {[llength $failures] ? "Result: FAIL" : "Result: PASS"}]
set channel [open $::env(SRAM_CLOCKS_FILE) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {[llength $failures]} {
  puts "sram_clocks: FAIL"
  exit 1
}
puts "sram_clocks: PASS, $count SRAMs each behind a gate of its own"
