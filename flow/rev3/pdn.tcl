# Power grid of release 3.0: the grid of flow/pdn.tcl with finer straps over
# the column accumulators
source $::env(AQE_FLOORPLAN)

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, cell straps, M7 straps and the M8 and M9 mesh. The cell straps are
# twice as dense as the platform's, to keep the drop in the rails down.
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
lassign $::floorplan_mesh width spacing pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset

# Vias, with the cut pitch of V6 and V8 widened to the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grids, M5 straps across the M4 supply pins
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    lappend sram_masters [$master getName]
  }
}
set sram_masters [lsort -unique $sram_masters]
set line_buffer_masters [lsearch -all -inline $sram_masters fakeram_256x128]
set accumulator_masters [lsearch -all -inline $sram_masters fakeram7_64x28]
set other_masters [lsearch -all -inline -not -regexp $sram_masters {^(fakeram_256x128|fakeram7_64x28)$}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $other_masters -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The column accumulators CA0 and CA1 on the south edge read the worst
# static drop of release 2.0, at their own supply pins. Release 3.0 gives
# them M5 straps at half the other SRAMs' pitch, M6 straps of their own at
# half the core's, and M7 straps at a quarter of the core's, joined to the
# M8 mesh. With the M5 and M6 straps alone, CA1 still read 21.0 mV on VDD
# (3.00%), because the core's M7 straps cross each of them only twice.
define_pdn_grid -name accumulator -voltage_domains CORE -macro -cells $accumulator_masters -halo {2 2 2 2}
add_pdn_stripe -grid accumulator -layer M5 -width 0.12 -spacing 0.072 -pitch 0.675 -offset 0.4
add_pdn_stripe -grid accumulator -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.513
add_pdn_stripe -grid accumulator -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.5
add_pdn_connect -grid accumulator -layers {M4 M5}
add_pdn_connect -grid accumulator -layers {M5 M6}
add_pdn_connect -grid accumulator -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid accumulator -layers {M7 M8}

# The line-buffer SRAMs take M6 straps at six times the core's pitch, since
# the wires from the pins of the eastern three cross the others on M6
define_pdn_grid -name line_buffer -voltage_domains CORE -macro -cells $line_buffer_masters -halo {2 2 2 2}
add_pdn_stripe -grid line_buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_stripe -grid line_buffer -layer M6 -width 0.288 -spacing 0.096 -pitch 16.2 -offset 0.513
add_pdn_connect -grid line_buffer -layers {M4 M5}
add_pdn_connect -grid line_buffer -layers {M5 M6}
add_pdn_connect -grid line_buffer -layers {M6 M7} -cut_pitch {0.078 0.078}
