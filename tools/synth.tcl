# Synthesis of the core

set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner in the given order, SRAMs last
puts "synth: reading [llength $::env(SYNTH_LIBS)] libraries"
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Read the technology and cell views for wire estimates
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Bar the cells that the layout flow bars, and every flop without a scan twin
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers by name and polarity for the register-level checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)

# Read the design
puts "synth: reading the RTL of $top with '$::env(SYNTH_PARAMETERS)'"
set rtl_options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top -empty_blackboxes {*}$rtl_options $::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Hold SLVT under a quarter of the cells through its leakage price
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE) aim $::env(SYNTH_AIM)]

# Build, keeping the inner stages for equivalence
puts "synth: building"
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write the netlist and the reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_wns -max > $out/wns.txt
report_tns -max >> $out/wns.txt
report_self_check > $out/self_check.txt
puts "synth: netlist in $out/$top.v"
