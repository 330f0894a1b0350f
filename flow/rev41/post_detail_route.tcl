# Clock arrivals after routing, release 4.1

# Release 4.0's step first: each SRAM's clock feed within the registers' span
source $::env(REV4_FLOW_DIR)/post_detail_route.tcl

# The tree is balanced on the placement's wires. Routed, the branches near
# the inner corner land late, where the tree builder left LVT buffers. A
# register of clk whose late arrival at SS passes the earliest early arrival
# by more than CLOCK_SKEW_TARGET ps has the nearest buffer above it that can
# go faster stepped one threshold faster within its footprint, so every wire
# stays. Each pass steps a buffer at most once.
set skew_target $::env(CLOCK_SKEW_TARGET)
set faster_vt {R L L SL}

# Early and late arrival of the rising clock edge at a pin at SS, in ps
proc skew_trim_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\(clk \^\) r (\S+):(\S+) f} [string trim $line] -> early late]
        && [string is double -strict $early] && [string is double -strict $late]} {
      return [list $early $late]
    }
  }
  error "post_detail_route: no arrival at [get_full_name $pin]"
}

# The nearest buffer above an instance's clock input that has a faster
# threshold, or an empty string at the tree's root
proc skew_trim_buffer {inst faster_vt} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^BUF\w+_ASAP7_75t_(SL|L|R)$} $master -> vt] && [dict exists $faster_vt $vt]} {
      return $cell
    }
    set input ""
    foreach candidate [$cell getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      return ""
    }
    set iterm $input
  }
}

set block [ord::get_db_block]
for {set pass 1} {$pass <= 3} {incr pass} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    lappend arrivals [list $pin {*}[skew_trim_arrival $pin]]
  }
  set earliest [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 1}]]
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 2}]]
  puts [format "post_detail_route: pass %d, clk arrivals %.1f to %.1f ps at SS, skew %.1f ps against %.1f" \
    $pass $earliest $latest [expr {$latest - $earliest}] $skew_target]
  set stepped {}
  foreach entry $arrivals {
    lassign $entry pin early late
    if {$late <= $earliest + $skew_target} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set buffer [skew_trim_buffer $inst $faster_vt]
    if {$buffer eq "" || [$buffer getName] in $stepped} {
      continue
    }
    set master [[$buffer getMaster] getName]
    regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} $master -> base vt
    set faster ${base}_ASAP7_75t_[dict get $faster_vt $vt]
    puts [format "post_detail_route: %s at %.1f ps, buffer %s from %s to %s" [get_full_name $pin] $late [$buffer getName] $master $faster]
    replace_cell [$buffer getName] $faster
    lappend stepped [$buffer getName]
  }
  if {[llength $stepped] == 0} {
    break
  }
}
