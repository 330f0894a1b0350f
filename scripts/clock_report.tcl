# Clock tree report

# Read the views when no design is loaded yet
if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(CLOCK_REPORT_SETUP)]} {
    puts "clock_report: no design is loaded and CLOCK_REPORT_SETUP is not set"
    puts "clock_report: FAIL"
    exit 1
  }
  puts "clock_report: loading $::env(CLOCK_REPORT_SETUP)"
  source $::env(CLOCK_REPORT_SETUP)
}

# Report every time in picoseconds whatever the Liberty unit
set_cmd_units -time ps

set slew_limit 60.0
set skew_limit 75.0

# Clock pins whose slew over the limit stands in the pending list, as rows
# 'clock-report:slew:PIN' of the file that CLOCK_REPORT_PENDING names
set pending_pins {}
if {[info exists ::env(CLOCK_REPORT_PENDING)] && $::env(CLOCK_REPORT_PENDING) ne ""} {
  set channel [open $::env(CLOCK_REPORT_PENDING)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^clock-report:slew:(\S+)} [string trim $line] -> pin]} {
      lappend pending_pins $pin
    }
  }
  close $channel
}
set worst_count 10
set report_path build/checks/clock_report.txt
if {[info exists ::env(CLOCK_REPORT_FILE)]} {
  set report_path $::env(CLOCK_REPORT_FILE)
}
set failures {}
set lines {}

# Read one pin's early and late arrival of a clock's rising edge
proc pin_arrival {pin clock_name scene} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name rise_early rise_late fall_early fall_late]} {
      if {$name ne $clock_name} {
        continue
      }
      if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
        return [list $rise_early $rise_late]
      }
      if {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
        return [list $fall_early $fall_late]
      }
    }
  }
  return {}
}

# Read one pin's worse transition at one scene
proc pin_slew {pin scene} {
  with_output_to_variable text [list report_slews -scenes $scene $pin]
  if {![regexp {\^ (\S+):(\S+) v (\S+):(\S+)} $text -> rise_min rise_max fall_min fall_max]} {
    return {}
  }
  if {![string is double -strict $rise_max] || ![string is double -strict $fall_max]} {
    return {}
  }
  return [expr {max($rise_max, $fall_max)}]
}

# Find the macro masters, whose clock pins are the SRAM clock pins
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK"} {
      lappend macro_masters [$master getName]
    }
  }
}

# Pick the typical scene by name
set scenes [get_scenes]
set typical_scene ""
if {[info exists ::env(CLOCK_REPORT_TYPICAL)]} {
  set typical_scene $::env(CLOCK_REPORT_TYPICAL)
} else {
  foreach scene $scenes {
    if {[regexp -nocase {typ|tt|nom} $scene]} {
      set typical_scene $scene
      break
    }
  }
}
if {$typical_scene eq "" || [lsearch -exact $scenes $typical_scene] < 0} {
  lappend failures "no typical scene among the loaded scenes ($scenes)"
}

# Pick the slow scene by name, for the skew bound
set slow_scene ""
if {[info exists ::env(CLOCK_REPORT_SLOW)]} {
  set slow_scene $::env(CLOCK_REPORT_SLOW)
} else {
  foreach scene $scenes {
    if {[regexp -nocase {slow|ss|wc|worst} $scene]} {
      set slow_scene $scene
      break
    }
  }
}
if {$slow_scene eq "" || [lsearch -exact $scenes $slow_scene] < 0} {
  lappend failures "no slow scene among the loaded scenes ($scenes)"
}
puts "clock_report: scenes $scenes, typical scene '$typical_scene', slow scene '$slow_scene'"

lappend lines "Clock tree report for [[ord::get_db_block] getName]"
lappend lines ""
lappend lines "Scenes: $scenes. Slew is judged at scene '$typical_scene' against $slew_limit ps,"
lappend lines "skew over all clock pins of each clock at scene '$slow_scene' against $skew_limit ps."
lappend lines "Insertion delay is the clock arrival at the pin, source latency included."
lappend lines "Skew is the latest late arrival less the earliest early arrival."
lappend lines ""
lappend lines [format "%-10s %-10s %-10s %7s %10s %10s %9s" clock scene group pins "min (ps)" "max (ps)" "skew (ps)"]

set clocks [all_clocks]
if {[llength $clocks] == 0} {
  lappend failures "no clock is defined"
}

set slew_rows {}
foreach clock $clocks {
  set clock_name [get_name $clock]

  # Split the clock's sink pins into registers and SRAMs
  set register_pins {}
  set sram_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[lsearch -exact $macro_masters $master] >= 0} {
      lappend sram_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  puts "clock_report: clock $clock_name has [llength $register_pins] register and [llength $sram_pins] SRAM clock pins"
  if {[llength $register_pins] + [llength $sram_pins] == 0} {
    lappend failures "clock $clock_name reaches no register or SRAM"
    continue
  }

  foreach scene $scenes {
    puts "clock_report: clock $clock_name, scene $scene"
    set all_early {}
    set all_late {}
    foreach group {registers SRAMs} pins [list $register_pins $sram_pins] {
      set early_values {}
      set late_values {}
      set missing {}
      foreach pin $pins {
        set arrival [pin_arrival $pin $clock_name $scene]
        if {$arrival eq ""} {
          lappend missing [get_full_name $pin]
          continue
        }
        lappend early_values [lindex $arrival 0]
        lappend late_values [lindex $arrival 1]
      }
      if {[llength $missing] > 0} {
        lappend failures "[llength $missing] $group pins of $clock_name have no arrival in scene $scene, first [lindex $missing 0]"
      }
      if {[llength $early_values] == 0} {
        lappend lines [format "%-10s %-10s %-10s %7d %10s %10s %9s" $clock_name $scene $group 0 - - -]
        continue
      }
      set minimum [tcl::mathfunc::min {*}$early_values]
      set maximum [tcl::mathfunc::max {*}$late_values]
      lappend lines [format "%-10s %-10s %-10s %7d %10.1f %10.1f %9.1f" $clock_name $scene $group [llength $pins] $minimum $maximum [expr {$maximum - $minimum}]]
      lappend all_early {*}$early_values
      lappend all_late {*}$late_values
    }
    if {[llength $all_early] > 0} {
      set minimum [tcl::mathfunc::min {*}$all_early]
      set maximum [tcl::mathfunc::max {*}$all_late]
      set skew [expr {$maximum - $minimum}]
      lappend lines [format "%-10s %-10s %-10s %7d %10.1f %10.1f %9.1f" $clock_name $scene all [llength $all_early] $minimum $maximum $skew]
      if {$scene eq $slow_scene && $skew > $skew_limit} {
        lappend failures [format "clock %s has %.1f ps of skew at scene %s, over %.1f ps" $clock_name $skew $scene $skew_limit]
      }
    }
  }

  # Measure the clock-pin slew at the typical scene
  if {$typical_scene eq ""} {
    continue
  }
  set missing {}
  foreach pin [concat $register_pins $sram_pins] {
    set slew [pin_slew $pin $typical_scene]
    if {$slew eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend slew_rows [list $slew $clock_name [get_full_name $pin]]
  }
  if {[llength $missing] > 0} {
    lappend failures "[llength $missing] clock pins of $clock_name have no slew in scene $typical_scene, first [lindex $missing 0]"
  }
}

# List the worst clock pins by slew
set slew_rows [lsort -real -decreasing -index 0 $slew_rows]
set unlisted {}
set listed {}
foreach row $slew_rows {
  if {[lindex $row 0] > $slew_limit} {
    if {[lindex $row 2] in $pending_pins} {
      lappend listed $row
    } else {
      lappend unlisted $row
    }
  }
}
set over [expr {[llength $unlisted] + [llength $listed]}]
lappend lines ""
lappend lines "Clock-pin slew at scene '$typical_scene': [llength $slew_rows] pins, $over over $slew_limit ps."
lappend lines ""
lappend lines [format "%10s  %-10s %s" "slew (ps)" clock pin]
foreach row [lrange $slew_rows 0 [expr {$worst_count - 1}]] {
  lappend lines [format "%10.1f  %-10s %s" {*}$row]
}
if {[llength $unlisted] > 0} {
  lappend failures "[llength $unlisted] clock pins over $slew_limit ps at scene $typical_scene, worst [format %.1f [lindex $unlisted 0 0]] ps at [lindex $unlisted 0 2]"
}
set pending_lines {}
foreach row $listed {
  lappend pending_lines [format "clock-report:slew:%s has %.1f ps at scene %s, over %.1f ps, and is listed as pending" [lindex $row 2] [lindex $row 0] $typical_scene $slew_limit]
}
foreach pin $pending_pins {
  if {$pin ni [lmap row $listed {lindex $row 2}]} {
    lappend failures "clock-report:slew:$pin is listed as pending, but that pin is not over $slew_limit ps"
  }
}
if {[llength $slew_rows] == 0 && $typical_scene ne ""} {
  lappend failures "no clock pin slew was measured"
}

# Write the report and the verdict
lappend lines ""
foreach failure $failures {
  lappend lines "Failure: $failure"
}
foreach line $pending_lines {
  lappend lines "Pending: $line"
}
if {[llength $failures] > 0} {
  set verdict FAIL
} elseif {[llength $pending_lines] > 0} {
  set verdict OPEN
} else {
  set verdict PASS
}
lappend lines "Result: $verdict"
file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel [join $lines "\n"]
close $channel

puts [join $lines "\n"]
puts "clock_report: report written to $report_path"
puts "clock_report: $verdict"
if {$verdict eq "FAIL"} {
  exit 1
}
