# Timing repair after the clock tree, release 3.1

# Time against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Swap the buffers of the clk tree, behind its gates too, for their
# CLOCK_TREE_VT twins. The tree builder keeps to the flow's bar on SLVT
# cells, so it builds and balances the tree in LVT, and the swap shortens
# every level alike. The ring clock's tree stays LVT.
set block [ord::get_db_block]
set tree_vt $::env(CLOCK_TREE_VT)
set nets [list [[$block findBTerm clk] getNet]]
set swapped 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF\w+)_ASAP7_75t_L$} $master -> base]} {
      lappend nets [[$inst findITerm Y] getNet]
      if {$tree_vt ne "L"} {
        replace_cell [$inst getName] ${base}_ASAP7_75t_$tree_vt
        incr swapped
      }
    }
  }
}
puts "post_cts: $swapped clk tree buffers swapped to $tree_vt"
estimate_parasitics -placement

# The SRAM gates' feed buffers below are sized from the same buffers
set ::env(CTS_BUF_LIST) [string map [list _ASAP7_75t_L _ASAP7_75t_$tree_vt] $::env(CTS_BUF_LIST)]

# Hang the SRAM clock gates on the register tree
source $::env(LP_FLOW_DIR)/cts_sram_clocks.tcl

# Even out the tree that the SRAM buffers have loaded
if {[info exists ::env(CTS_BALANCE_TCL)] && $::env(CTS_BALANCE_TCL) ne ""} {
  source $::env(CTS_BALANCE_TCL)
}

# Order the chains by clock leaf, now that the leaves exist, and mend the
# wires that the new order made
source $::env(REV2_FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# The flow bars SLVT cells (DONT_USE_CELLS), so the repair first mends setup
# by sizing, buffering, rebuilding logic and LVT and RVT swaps. Only the paths
# that still miss then get SLVT, by threshold swaps alone, up to a margin that
# changes no cell's footprint and so no route.
set slvt_cells {}
foreach lib_cell [get_lib_cells *_ASAP7_75t_SL] {
  if {![string match "*xp*" [get_name $lib_cell]] && ![string match "*x1p*" [get_name $lib_cell]]} {
    lappend slvt_cells $lib_cell
  }
}
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $::env(SLVT_SETUP_MARGIN) -repair_tns 100 -sequence vt_swap -skip_buffer_removal
set_dont_use $slvt_cells

# Hold the SLVT cells to SLVT_SHARE of the cells by returning those with the
# most slack to LVT, then mend what that broke without SLVT
source $::env(FLOW_DIR)/slvt_budget.tcl
slvt_budget $::env(SLVT_SHARE)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
report_worst_slack -max -digits 1

# Repair hold against the propagated clocks, keeping setup, with the delay
# cells free for this step alone. One delay cell does the work of up to
# four buffers on the short paths from ports and between scan flip-flops.
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $delay_cells
detailed_placement
