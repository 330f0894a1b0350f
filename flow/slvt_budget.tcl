# SLVT budget after setup repair

# Return the SLVT cells with the most setup slack to LVT until at most the
# given share of the standard cells is SLVT. Cells are counted as the SLVT
# check counts them: every kit cell but macros and physical-only cells.
proc slvt_budget {share} {
  set slvt {}
  set total 0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
      continue
    }
    incr total
    if {$vt ne "SL"} {
      continue
    }
    set slack ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack eq "" || $pin_slack eq "INF"} {
        continue
      }
      if {$slack eq "" || $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$slack eq ""} {
      set slack 1e9
    }
    lappend slvt [list $slack [get_full_name $cell] ${base}_ASAP7_75t_L]
  }
  set allowed [expr {int(floor($share * $total))}]
  set excess [expr {[llength $slvt] - $allowed}]
  puts "slvt_budget: [llength $slvt] SLVT of $total cells, [format %.1f [expr {100.0 * [llength $slvt] / $total}]]%, budget $allowed"
  if {$excess <= 0} {
    return 0
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $slvt] {
    if {$swapped >= $excess} {
      break
    }
    lassign $entry slack name lvt
    if {[replace_cell $name $lvt]} {
      incr swapped
    }
  }
  puts "slvt_budget: returned $swapped cells to LVT"
  return $swapped
}
