# Clock case setup
set case_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Read the views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x28.lef

define_corners typical slow
foreach {corner tag} {typical TT slow SS} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x28.lib
}

read_verilog $case_dir/clock_case.v
link_design clock_case

# Spread the flops over the die, far from the clock pin
initialize_floorplan -die_area {0 0 200 200} -core_area {4 4 196 196} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    $inst setLocation 100000 20000
  } else {
    $inst setLocation [expr {10000 + ($index % 6) * 36000}] [expr {150000 + ($index / 6) * 10800}]
    incr index
  }
  $inst setPlacementStatus PLACED
}
place_pin -pin_name clk -layer M4 -location {0 2} -pin_size {0.024 0.024}
place_pin -pin_name d -layer M4 -location {0 40} -pin_size {0.024 0.024}
place_pin -pin_name q -layer M4 -location {0 60} -pin_size {0.024 0.024}

# Time the case with estimated wires
create_clock -name clk -period 0.709 [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
source $platform/setRC.tcl
estimate_parasitics -placement
