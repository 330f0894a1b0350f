# Final layout with extracted parasitics, for the clock report
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Read the technology, cells and SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set srams {fakeram7_2048x39 fakeram_256x128 fakeram7_64x28}
foreach sram $srams {
  read_lef $platform/lef/$sram.lef
}

# Read the Liberty of each corner, the typical one first
define_corners typical slow fast
foreach {corner tag} {typical TT slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set lib [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]] 0]
      read_liberty -corner $corner $lib
    }
  }
  foreach sram $srams {
    read_liberty -corner $corner $lib_dir/$sram.lib
  }
}

# Read the layout, its constraints after the tree, and its parasitics
read_def $::env(CLOCK_REPORT_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
foreach {corner tag} {typical TT slow SS fast FF} {
  read_spef -corner $corner $::env(CLOCK_REPORT_SPEF_DIR)/$tag.spef
}
set_propagated_clock [all_clocks]
