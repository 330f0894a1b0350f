# Design loading for the hold scripts

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set sram_masters {fakeram7_2048x39 fakeram_256x128 fakeram7_64x28}

# Read the Liberty of each corner named in HOLD_CORNERS (slow, fast)
set hold_corners $::env(HOLD_CORNERS)
define_corners {*}$hold_corners
foreach corner $hold_corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]] 0]
    }
  }
  foreach sram $sram_masters {
    read_liberty -corner $corner $lib_dir/$sram.lib
  }
}

# Read the layout, a database of the layout tool or a DEF
set layout $::env(HOLD_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach sram $sram_masters {
    read_lef $platform/lef/$sram.lef
  }
  read_def $layout
}
puts "hold: read $layout for corners $hold_corners"

# Load the layer resistance and capacitance that the flow estimates with
set ::env(PLATFORM_DIR) $platform
source $::env(HOLD_FLOW_DIR)/set_rc.tcl

# The SDC's port budgets count from the built tree's mean arrival
proc read_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  puts "hold: constraints $sdc"
}
