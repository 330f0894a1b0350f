# Layer parasitics, release 4.0

# Release 3.1's values: the platform's, with M8 and M9 resistance
source [file join [file dirname [info script]] .. set_rc.tcl]

# M2 to M7 are fitted so that the global-route estimate of each net's wire
# capacitance and resistance matches sign-off's extraction of the routed
# release 3.1 layout, over all its 55,812 nets. The platform's values read
# 15 to 20% more capacitance than that extraction on every class of net.
# Resistance on M2, M3 and M5 comes out below the extraction rules' sheet
# values (29.7, 31.3 and 19.0 ohm/um), because the router lays part of the
# global route's M3 and M5 length on M6 and M7.
set_layer_rc -layer M2 -resistance 2.294E-02 -capacitance 1.484E-01
set_layer_rc -layer M3 -resistance 2.562E-02 -capacitance 1.490E-01
set_layer_rc -layer M4 -resistance 1.810E-02 -capacitance 1.486E-01
set_layer_rc -layer M5 -resistance 1.586E-02 -capacitance 1.561E-01
set_layer_rc -layer M6 -resistance 1.181E-02 -capacitance 1.437E-01
set_layer_rc -layer M7 -resistance 1.377E-02 -capacitance 1.573E-01
