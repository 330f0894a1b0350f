# Levels of the clk tree against the plan

read_db $::env(LEVELS_DB)
set block [ord::get_db_block]
set plan $::env(LEVELS_PLAN)
set out [open $::env(LEVELS_OUT) w]

# Walk the tree from the port, one level a buffer, inverter or clock gate
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "clock_levels: FAIL, no net on the clk port"
  exit 1
}
set front [list [list [$port getNet] 0]]
set sinks [dict create]
set cells [dict create]
set kinds [dict create]
set deepest 0
set deepest_sink ""
while {[llength $front]} {
  set front [lassign $front entry]
  lassign $entry net depth
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    # A clock gate holds a latch, so it counts as a level, not as a sink
    if {([$master isSequential] && ![regexp {^ICG} $name]) || [$master getType] eq "BLOCK"} {
      dict incr sinks $depth
      if {$depth > $deepest} {
        set deepest $depth
        set deepest_sink "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      continue
    }
    if {![regexp {^(BUF|INV|ICG|CKINV|HB)} $name]} {
      puts "clock_levels: FAIL, [$inst getName] ($name) on the clock tree is no buffer, inverter or gate"
      exit 1
    }
    dict incr cells $depth
    dict incr kinds "$depth [regsub {_ASAP7_75t_\w+$} $name {}]"
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend front [list [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
}

# Sinks by the number of cells between the port and their clock pin
puts $out "# clk sinks by levels of buffers, inverters and gates from the port"
foreach depth [lsort -integer [dict keys $sinks]] {
  puts $out [format "%2d %6d" $depth [dict get $sinks $depth]]
}
puts $out "# tree cells by level, the port's first cell at level 0"
foreach key [lsort -dictionary [dict keys $kinds]] {
  puts $out [format "%2d %-10s %5d" {*}$key [dict get $kinds $key]]
}
close $out
set total [tcl::mathop::+ {*}[dict values $sinks]]
set cell_count [tcl::mathop::+ {*}[dict values $cells]]
puts "clock_levels: $total clk sinks behind $cell_count tree cells, the deepest $deepest levels down ($deepest_sink)"
puts "clock_levels: sinks by levels [lsort -stride 2 -integer -index 0 $sinks]"
if {$deepest != $plan} {
  puts "clock_levels: FAIL, the tree is $deepest levels deep, the plan $plan"
  exit 1
}
puts "clock_levels: PASS, $deepest levels as planned"
