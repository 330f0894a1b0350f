# Parasitic extraction
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology, cells, SRAMs and the routed layout
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give each cut layer the platform's resistance a cut. The technology LEF
# has none, and the extraction rules hold only the wires, so without this
# every via would extract as a short.
set rc_file [open $platform/setRC.tcl]
set cut_count 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cut_count
  }
}
close $rc_file
puts "extract: resistance set on $cut_count cut layers"
if {$cut_count == 0} {
  puts "extract: FAIL, no via resistance in $platform/setRC.tcl"
  exit 1
}

# Extract with the platform's rules, which hold one process corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
