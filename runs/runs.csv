run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,notes
synth-c4-1,2026-12-25,9e8d94b,synthesis,-134,-27650,,,,5621.2,39364,"C=4, 39214 logic cells, 6539 flops, SLVT 20.1%, SRAMs 19069.7 um2 apart; estimate -48 ps; slack by ideal clocks before repair"
synth-c2-1,2026-12-25,9e8d94b,synthesis,-148,-31060,,,,4807.2,33720,"C=2 trial, 33462 logic cells, 5938 flops, SLVT 23.2%; estimate -42 ps"
synth-c1-1,2026-12-25,9e8d94b,synthesis,-195,-29873,,,,4400.5,30858,"C=1 trial, 30671 logic cells, 5654 flops, SLVT 25.0%; estimate -40 ps"
