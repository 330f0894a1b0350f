run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,notes
synth-c4-1,2026-12-25,9e8d94b,synthesis,-134,-27650,,,,5621.2,39364,"C=4, 39214 logic cells, 6539 flops, SLVT 20.1%, SRAMs 19069.7 um2 apart; estimate -48 ps; slack by ideal clocks before repair"
synth-c2-1,2026-12-25,9e8d94b,synthesis,-148,-31060,,,,4807.2,33720,"C=2 trial, 33462 logic cells, 5938 flops, SLVT 23.2%; estimate -42 ps"
synth-c1-1,2026-12-25,9e8d94b,synthesis,-195,-29873,,,,4400.5,30858,"C=1 trial, 30671 logic cells, 5654 flops, SLVT 25.0%; estimate -40 ps"
place-v0,2026-12-25,54a57d5,placement,-279.3,-83294,,,,,39766,LVT RVT SLVT at aim 1.0; before repair; see placement-1.rst
place-v3,2026-12-25,54a57d5,placement,-129.0,-819,-10.4,,,,42069,"LVT SLVT at aim 0.85, leak price 0.4; scan_out worst, datapath -33"
route-1,2026-12-25,54a57d5,detailed route,10.9,0,28.0,150,0,6799.1,47160,global-route wires; SLVT 35.1%; see route-1.rst
signoff-1,2026-12-25,54a57d5,sign-off,25.4,0,-83.9,,0,6799.1,47160,"24 passed; failed structure, ir (3.31%), slack (shift hold), mutants (24/30), record"
route-dn,2026-12-25,54a57d5,detailed route,-61.3,-11810,20.2,,0,,,SLVT barred in the flow; about 16% SLVT
route-2,2026-12-25,902065f,detailed route,10.5,0,29.3,153,0,,,"sizing before Vt swaps, power recovery; SLVT 39.4%"
signoff-2,2026-12-25,3f3b4cb,sign-off,31.4,0,-14.3,,0,,,"structure, ir, drc, lvs, routing pass; mutants 28/30; shift hold left on the reset synchronizers"
route-3,2026-12-25,e16381a,detailed route,-74.5,-134,24.6,,0,,40207,readout pipelined; SLVT 24.4%; rst_n and scan_in[0] crossings short
route-4,2026-12-25,0c015b1,detailed route,17.1,0,18.5,,0,,40207,port crossings bounded; SLVT 30.0%
route-b,2026-12-25,0c015b1,detailed route,-34.9,-1958,22.6,,0,,40207,SLVT barred in the whole flow
route-c,2026-12-25,a6299d4,detailed route,8.5,0,24.4,,0,,40207,"SLVT barred, Vt swaps on misses only, budget to 24.5%"
signoff-4,2026-12-25,9f1b865,sign-off,25.4,0,9.0,151,0,7086.8,49396,"26 passed; ir 3.0019% VDD, scan_in[0] unbuffered; SLVT 18.3%"
signoff-5,2026-12-25,333fe5e,sign-off,33.3,0,8.7,151,0,7060.8,48962,SIGNOFF PASS; IR 2.68%; SLVT 19.4%; 107.2 mW
place-5,2026-12-25,333fe5e,placement,-162.0,-6625,23.5,,,,,"before any repair, ideal clocks; scan_out[14] and pixel_in ready path worst; repaired after the tree"
clock-1a,2026-12-25,b1a6a8c,clock tree,5.4,0,10.0,,,,,"4_cts, stock tree 79.2 ps skew SS; LVT tree, gates at ICGx4 at their registers, SRAMs hung and tree evened: 57.3 ps"
clock-1,2026-12-25,b1a6a8c,sign-off,17.4,0,8.5,182,,,,"parasitics, slack, clocks only; clk skew SS 70.8 ps (was 89.1), TT 54.0; insertion SS 230-301 ps; 4122 hold buffers; SLVT 6.21%"
route-5a,2026-12-25,55bed77,global route,-151.4,-2551,,10,0,,,"trial: 4 um weight-map channels and chain ends at their ports; placed WNS/TNS before repair; overflow in the corridor cleared"
route-5b,2026-12-25,55bed77,global route,-134.8,-5237,,7,,,,"trial: line-buffer SRAM grid with M6 at 8.1 um; line-buffer overflow cleared, 6 edges left at the stage-1 block"
route-5c,2026-12-26,77fdc03,global route,-78.7,-4282,,7,,,,"trial: gated netlist, stage-1 sub-columns 3 widths, staggered, padding, planned clock tree"
place-6,2026-12-26,c12e5cd,placement,-55.5,-203.0,,,,,,"before any repair, ideal clocks; 15 failing ends; pixel ready path worst (last_stripe_index placed 120 um away)"
route-5,2026-12-26,c12e5cd,detailed route,19.0,0,10.1,0,0,,,"flow estimate; no global-route overflow; threshold swaps to 25 ps"
signoff-6,2026-12-26,35f33ca,sign-off,29.3,0,8.7,0,0,7327.8,51050,"SIGNOFF PASS from a clean checkout, recorded; IR 2.75%; SLVT 7.0%; 107.7 mW; clk skew SS 64.6 ps"
release-1.0,2026-12-26,a47a089,sign-off,29.3,0,8.7,0,0,7327.8,51050,"release 1.0: make signoff from a clean checkout and signoff run --release, both SIGNOFF PASS"
eco1-1,2026-12-26,bc68d04,sign-off,29.3,0,8.7,0,0,7339.3,51175,"release 1.1 ECO on the routed 1.0 layout: 15 registers changed, 228 cells added, 103 removed, 0 moved; incremental global route of 315 nets; all checks passed but record; IR 2.75%; SLVT 7.08%"
release-1.1,2026-12-26,fc6fff8,sign-off,29.3,0,8.7,0,0,7339.3,51175,"release 1.1: make signoff from a clean checkout, SIGNOFF PASS for aqe and aqe_eco1, recorded"
hold-1,2026-12-26,aac97d6,analysis,,,8.7,,,,51175,"4842 hold buffers of release 1.0 by class: scan input 1824, pixel ports 1414, SRAM inputs 1254, register to register 350; 3250 after the tree, 1592 at global route; routed hold loss at FF at most 4.1 ps where repair left under 15 ps; see hold-1.rst"
rev2-b1,2026-12-26,76cd943,sign-off timing,16.6,0,2.0,0,,,,"release 2.0 trial b1: cells swell above 0.8, route by congestion alone; 2094 hold cells; route margin 1 M3 edge over at the inner corner; slew over at 6 delay-cell pins; see rev2-1.rst"
rev2-t19,2026-12-26,1a645e2,sign-off,27.6,0,4.4,0,0,7080.7,48662,"release 2.0 trial t19, full signoff run: all checks passed but record; inner corner at half density, route by slack; 1760 hold cells; route margin 0; power 106.06 mW; clk skew SS 84.1 ps fails the clock report"
rev2-t27,2026-12-26,e28cc35,sign-off,38.3,0,7.1,0,0,7199.5,49639,"release 2.0 layout (trial t27), full signoff run: all checks passed but record; SRAM clocks fed beside their leaf or its parent; 1708 hold cells; route margin 0; power 106.47 mW; clk skew SS 73.3 ps; lb3 clock pin 74.4 ps at TT open"
release-2.0,2026-12-26,34a01c9,sign-off,38.3,0,7.1,0,0,7199.5,49639,"release 2.0: make signoff from a clean checkout, SIGNOFF PASS for aqe, aqe_eco1 and aqe_rev2, recorded; signoff run --release of aqe_rev2 SIGNOFF PASS; lb3 clock pin slew 74.4 ps open in tb/pending"
eco2-t1,2026-12-26,58cc68a,sign-off timing,13.1,0,7.0,0,0,7199.5,49639,"release 2.1 trial t1: 18 spares, five levels to count[15:1], AOI22 and inverter into the adder; setup goal +28.3 ps missed"
eco2-t5,2026-12-26,980b21e,sign-off,37.2,0,7.08,0,0,7199.5,49639,"release 2.1 layout (trial t5), full signoff run: all checks passed but record; 19 spares in 6 clusters, 42 nets rerouted (all listed), power 106.47 mW, IR 2.72/2.74%"
release-2.1,2026-12-26,916fd4b,sign-off,37.2,0,7.08,0,0,7199.5,49639,"release 2.1: make signoff from a clean checkout, SIGNOFF PASS for aqe, aqe_eco1, aqe_rev2 and aqe_eco2, recorded; signoff run --release of aqe_eco2 SIGNOFF PASS (31), lock pass; 42 nets rerouted; lb3 clock pin slew 74.4 ps open in tb/pending"
rev3-synth-1,2026-12-26,e31feac,synthesis,,,,,,,41041,"release 2.1 RTL synthesized for 666 ps with release 2.0's settings; estimate misses 666 ps by 44 ps"
rev3-t1,2026-12-26,842ff87,global route,12.5,0,-8.7,0,,,,"release 3.0 first trial: release 2.0 flow at 666 ps with the CA straps; placed (ideal clocks) 417 failing ends, worst -247.0 ps in u_pixel_in, none after the tree; hold undone by the slew repair at global route"
rev3-D,2026-12-26,842ff87,sign-off timing,9.7,0,4.2,0,0,,,"release 3.0 trial D: corner blockage 10 6 16 10, SRAM pin drivers, second hold repair; drop 3.00% (VDD at CA1); latency 310 ps; route margin 1 edge over"
rev3-K,2026-12-26,842ff87,sign-off timing,36.9,0,6.5,1,0,,,"release 3.0 trial K: D with the clk tree swapped to SLVT and M7 straps over CA0 and CA1; drop 2.57%, latency 254 ps, power 110.50 mW; one edge over after the repair at global route"
rev3-P,2026-12-26,842ff87,sign-off,27.4,0,2.0,0,0,7315.0,50520,"release 3.0 trial P: stat-array sub-columns 5 widths apart, corner 10 6 24 10, global route by congestion; route margin 0; full signoff all passed but record; hold at FF on the weight map's write data"
rev3-R,2026-12-26,47a39bf,sign-off,28.1,0,8.15,0,0,7324.0,50650,"release 3.0 layout (trial R): hold uncertainty 18 ps at SRAM clock pins and 38 ps at the weight map's in the repair at global route; full signoff 30 passed, record not yet written; power 109.24 mW, IR 2.56%, skew 54.6 ps, 1623 hold cells, rev3-checks pass"
release-3.0,2026-12-26,9047372,sign-off,28.1,0,8.15,0,0,7324.0,50650,"release 3.0: make signoff from a fresh clone of 10039d9 gave SIGNOFF PASS for aqe, aqe_eco1, aqe_rev2 and aqe_eco2 and FAIL for aqe_rev3 on equiv (synthesis redone at 709 ps by the equivalence target); fixed in 9047372; in that clone aqe_rev3 --record SIGNOFF PASS (30), rev3-checks pass, --release SIGNOFF PASS (31), lock pass"
release-3.0-whole,2026-12-27,9047372,sign-off,28.1,0,8.15,0,0,7324.0,50650,"release 3.0: make signoff SIGNOFF_ARGS=--record from a fresh clone of 9047372 with an empty build folder: SIGNOFF PASS for aqe, aqe_eco1, aqe_rev2, aqe_eco2 and aqe_rev3, every check passing, layouts equal to their digests, 162 min"
synth-lp-1,2026-12-27,96ae3c8,synthesis,-53,-546,,,,,41274,"release 3.1 sources with the SRAM gates, 666 ps; 7012 flip-flops"
lp-1,2026-12-27,96ae3c8,sign-off,10.5,0,8.3,0,0,7356.1,,"release 3.1 trial 1: SRAM gates on release 3.0's flow; power 78.46 mW; 2243 hold cells; SLVT 15.76% without spares; 29 passed, rebuilt and record failed"
lp-2,2026-12-27,96ae3c8,sign-off timing,6.3,0,6.9,0,0,,,"release 3.1 trial 2: trial 1 with the clk tree left LVT; power 77.63 mW; 2407 hold cells"
lp-3,2026-12-27,0c00e11,sign-off timing,14.5,0,5.9,0,0,,,"release 3.1 trial 3: trial 1 with SLVT kept to 9% after the tree; power 77.87 mW; SLVT 5.61%"
synth-lp-4,2026-12-27,86762d5,synthesis,-68,,,,,,40563,"release 3.1 sources with the prepared set gated; 7014 flip-flops"
lp-4,2026-12-27,b3a8b52,sign-off,14.9,0,8.7,0,0,7591.5,53003,"release 3.1 trial 4, adopted: prepared set gated, SLVT kept to 8.5%; power 77.82 mW; IR 1.24%; skew 68.8 ps; 1422 hold cells; SLVT 3.79%; 30 passed, record not yet written; route margin 1 M2 edge over"
lp-11,2026-12-27,64c2e9d,sign-off timing,26.9,0,7.7,0,0,,,"release 3.1 trial 11: corner blockage 10 8 24 10; power 78.61 mW; route margin clear; 11-level tree, skew 77.0 ps over 75; 1630 hold cells; routed estimate -14.5 ps at g_wm[3]"
release-3.1,2026-12-27,b4ac2f9,sign-off,14.9,0,8.7,0,0,7591.5,53003,"release 3.1: make signoff SIGNOFF_ARGS=--record from a fresh clone of b4ac2f9 with an empty build folder: SIGNOFF PASS for aqe, aqe_eco1, aqe_rev2, aqe_eco2, aqe_rev3 and aqe_lp, every check passing, layouts of 1.0 to 3.0 equal to their digests, 3.1 equal to trial 4, 122 min one sign-off at a time; aqe_lp --release SIGNOFF PASS (31, record 18 of 18), lock pass"
rev4-A,2026-12-27,e517c97,global route,-35.8,,,181,,,,"release 4.0 trial A: equal legs 108.54 um, 3.1's settings; flow's route 34 edges over after repair (corridor 20), 181 with 5 points less; platform layer values; see rev4-1.rst"
rev4-B,2026-12-27,e517c97,global route,2.4,,,41,,,,"release 4.0 trial B: west leg 113.4 um, south 104.76 um, 3.1's settings; flow's route 1 edge at the inner corner, 41 with 5 points less (corridor 29); platform layer values; outline adopted"
rev4-G,2026-12-27,e517c97,sign-off timing,8.2,0,10.1,9,0,7510.2,52534,"release 4.0 trial G: B, swelling at 0.7, fitted layers, leaf clusters of 30 within 50 um; 11-level tree; power 78.35 mW; IR 1.37%"
rev4-J,2026-12-27,e517c97,sign-off timing,10.0,0,10.4,16,0,7219.8,50009,"release 4.0 trial J: B, swelling at 0.7, fitted layers, hold uncertainty 36 ps at the weight map; 9-level tree; power 77.14 mW; IR 1.31%; lb2 2.0 ps before the registers' span"
rev4-1,2026-12-27,b455eb4,sign-off,10.0,0,10.4,16,0,7219.8,50009,"release 4.0 adopted: trial J with the SRAM arrival step after routing (lb2, g_ca[1] feeds on RVT); 30 passed, record not yet written; rev4-checks 18 of 18; power 77.14 mW; IR VDD 1.21% VSS 1.31%; skew 69.9 ps; 1532 hold cells; SLVT 6.40%; route margin 16 edges over"
release-4.0,2026-12-27,c635c28,sign-off,10.0,0,10.4,16,0,7219.8,50009,"release 4.0: make signoff SIGNOFF_ARGS=--record from a fresh clone of c635c28 with an empty build folder: SIGNOFF PASS for aqe, aqe_eco1, aqe_rev2, aqe_eco2, aqe_rev3, aqe_lp and aqe_rev4, every check passing, layouts of 1.0 to 3.1 equal to their digests, 171 min one sign-off at a time; aqe_rev4 --release SIGNOFF PASS (31, record 18 of 18) and lock pass in the working checkout at c635c28"
lp2-1,2026-12-28,c159fe3,sign-off timing,22.4,0,9.4,0,0,7323.0,49764,"release 3.2 first layout: release 3.1's flow on the release 3.2 netlist; power 76.83 mW; IR 1.24%; flow estimate +6.0 ps; route margin 0 edges; lp2-checks failed the SRAM clocks (g_wm[1] 7.1 ps before the registers' span)"
lp2-2,2026-12-28,74d1e45,sign-off,22.4,0,9.5,0,0,7323.0,49764,"release 3.2 adopted: release 4.0's SRAM step after routing (g_wm[1], g_wm[0], lb1 feeds on RVT); SIGNOFF PASS (30); lp2-checks 16 of 16; skew 65.3 ps; 970 hold cells; SLVT 4.82%; release run SIGNOFF PASS (31, record 18 of 18), lock pass"
rev41-1,2026-12-28,c159fe3,sign-off,10.7,0,9.7,4,0,7599.5,53094,"release 4.1 first layout: release 4.0's settings on the release 3.2 netlist; flow global route 4 edges at the inner corner; estimate -13.6 ps at g_wm[1] addr; SIGNOFF PASS (30); rev41-checks failed the clock report, skew 84.6 ps"
rev41-T3,2026-12-28,c159fe3,sign-off timing,-7.2,-50.7,,0,,,,"release 4.1 trial: corner blockage at 5%; global route 0 edges; estimate -12.8 ps routed; sign-off setup at SS -7.2 ps on 22 ends; not kept"
rev41-2,2026-12-28,4a8d0f8,sign-off,6.7,0,7.6,4,0,7599.5,53094,"release 4.1 adopted: clock step after routing, 30 LVT buffers to SLVT; skew 70.5 ps; estimate -18.2 ps; SIGNOFF PASS (30); rev41-checks 18 of 18; power 78.55 mW; IR 1.41%; SLVT 3.23%; route margin 15 edges; release run SIGNOFF PASS (31, record 18 of 18), lock pass"
ci-4a8d0f8,2026-12-28,4a8d0f8,CI,,,,,,,,"dry run in a clean clone with an empty HOME: 88 of 88 steps in 1821 s, lanes 1263 s and 1822 s"
