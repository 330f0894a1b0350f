# Release 2.1 patch of the release 2.0 netlist, gate by gate
#
# gate NAME KIND INPUT... [@CELL]
#                           inputs in pin order: a net of the release 2.0
#                           netlist, the NAME of a gate, or - for the
#                           cluster's tie net; the output net is eco2_NAME;
#                           @CELL places the gate nearest that cell alone
# move INSTANCE/PIN SOURCE  an input pin of a release 2.0 cell moves to SOURCE
#
# scripts/eco_spares.py maps each gate onto a spare cell of the nearest
# cluster that still holds its kind and writes eco/eco2/spares.txt.

# Error count: count[15:1] all ones, from the incrementer's group terms
# (_10289_, _10300_ and _10312_ are low when count[3:1], [7:4] and [11:8]
# are all ones) and the QN outputs of count[12] to count[15]. The term
# reaches the carry into bit 15, so it takes three levels, and an INVx2
# drives its complement to the three clusters that use it, where one
# NOR2 or NAND2 took 70 to 80 ps at SS.
gate count_7_1 NOR2 _10289_ _10300_
gate count_12_8 NOR2 _10312_ _00290_
gate count_14_13 NOR2 _00291_ _00292_
gate count_15 INV _00293_
gate count_12_1_n NAND2 count_7_1 count_12_8
gate count_15_13_n NAND2 count_14_13 count_15
gate near_full NOR2 count_12_1_n count_15_13_n
gate near_full_n INV near_full

# Error count: the increment enters the bit-0 full adder _47041_ as two
# active-low terms (A and CI) and a third active-high term (net4332) that is
# never set with them. At 65,535 all three are blocked. At 65,534 the CI
# term is blocked when the A term is also set, so that 2 becomes 1. The
# OAI22s give A | full and CI | (near_full & (count[0] | ~A)) at once. The
# terms are formed 27 um west of the adder, so an INVx2 there drives each
# one across, and the OAI22s stand at the adder.
gate term_a_in INV _10210_
gate term_a OAI22 near_full_n _00278_ term_a_in term_a_in @_47041_
move _47041_/A term_a
gate zero_without_a NOR2 _10070_ term_a_in @_47041_
gate term_ci_in INV _10208_
gate term_ci OAI22 near_full_n zero_without_a term_ci_in term_ci_in @_47041_
move _47041_/CI term_ci
gate term_flag_n OAI22 near_full_n _00278_ net4332 net4332 @_47105_
gate term_flag INV term_flag_n @_47105_
move _47105_/A term_flag
move _47106_/A2 term_flag
move _47108_/A2 term_flag

# Error count: restart on a register set. The shadow set's clock-gate
# enable is fetch or core reset, and _09177_ is its complement, so it
# replaces the active-low core reset at every reset pin of the count.
gate restart_n BUF _09177_
move _47106_/B restart_n
move _47111_/B restart_n
move _47114_/B restart_n
move _47117_/B restart_n
move _47146_/C restart_n
move _47149_/C restart_n
move _47150_/A1 restart_n
move _47150_/B1 restart_n
move _47120_/B restart_n
move _47123_/C restart_n
move _47125_/A1 restart_n
move _47125_/B1 restart_n
move _47128_/B restart_n
move _47132_/C restart_n
move _47135_/B restart_n
move _47136_/A1 restart_n
move _47136_/B1 restart_n
move _47140_/B restart_n
move _47143_/A1 restart_n
move _47143_/B1 restart_n

# ID: the read data's bit 0 loses the address-0 term (C1 of _46227_, which
# _09389_ holds low at address 0) and bit 1 gains it (B of _46254_ is held
# low at address 0). Bits are active low there.
gate id_high INV -
move _46227_/C1 id_high
gate id_bit1_n NAND2 _09415_ _09389_
gate id_bit1 INV id_bit1_n
move _46254_/B id_bit1
