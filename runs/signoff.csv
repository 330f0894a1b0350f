name,figure,value
aqe,bench_pixels_per_cycle,16
aqe,bench_turnaround_cycles,24
aqe,cell_area_um2,7327.82
aqe,core_area_um2,53916.8
aqe,die_area_um2,55941.7
aqe,excepted_endpoints,544
aqe,exceptions,14
aqe,hold_slack_ns,0.008736
aqe,max_delays_ns,7.773
aqe,period_ns,0.709
aqe,power_mw,107.741
aqe,setup_slack_ns,0.02929
aqe,synth_cells,40851
aqe,timed_endpoints,29432
aqe,wire_length_um,386254
aqe_eco1,bench_pixels_per_cycle,16
aqe_eco1,bench_turnaround_cycles,24
aqe_eco1,cell_area_um2,7339.28
aqe_eco1,core_area_um2,53916.8
aqe_eco1,die_area_um2,55941.7
aqe_eco1,excepted_endpoints,544
aqe_eco1,exceptions,14
aqe_eco1,hold_slack_ns,0.008736
aqe_eco1,max_delays_ns,7.773
aqe_eco1,period_ns,0.709
aqe_eco1,power_mw,107.743
aqe_eco1,setup_slack_ns,0.029268
aqe_eco1,synth_cells,40414
aqe_eco1,timed_endpoints,29432
aqe_eco1,wire_length_um,387160
aqe_eco2,bench_pixels_per_cycle,16
aqe_eco2,bench_turnaround_cycles,24
aqe_eco2,cell_area_um2,7199.52
aqe_eco2,core_area_um2,53916.8
aqe_eco2,die_area_um2,55941.7
aqe_eco2,excepted_endpoints,544
aqe_eco2,exceptions,14
aqe_eco2,hold_slack_ns,0.00708
aqe_eco2,max_delays_ns,7.773
aqe_eco2,period_ns,0.709
aqe_eco2,power_mw,106.474
aqe_eco2,setup_slack_ns,0.037222
aqe_eco2,synth_cells,39805
aqe_eco2,timed_endpoints,29432
aqe_eco2,wire_length_um,387398
aqe_lp,bench_pixels_per_cycle,16
aqe_lp,bench_turnaround_cycles,24
aqe_lp,cell_area_um2,7591.5
aqe_lp,core_area_um2,53916.8
aqe_lp,die_area_um2,55941.7
aqe_lp,excepted_endpoints,544
aqe_lp,exceptions,14
aqe_lp,hold_slack_ns,0.0087
aqe_lp,max_delays_ns,7.665
aqe_lp,period_ns,0.666
aqe_lp,pixels_per_ns,24.024
aqe_lp,power_mw,77.8174
aqe_lp,setup_slack_ns,0.014888
aqe_lp,synth_cells,40563
aqe_lp,timed_endpoints,29504
aqe_lp,wire_length_um,387006
aqe_lp2,bench_pixels_per_cycle,16
aqe_lp2,bench_turnaround_cycles,24
aqe_lp2,cell_area_um2,7323.04
aqe_lp2,core_area_um2,53916.8
aqe_lp2,die_area_um2,55941.7
aqe_lp2,excepted_endpoints,544
aqe_lp2,exceptions,14
aqe_lp2,hold_slack_ns,0.009507
aqe_lp2,max_delays_ns,7.665
aqe_lp2,period_ns,0.666
aqe_lp2,pixels_per_ns,24.024
aqe_lp2,power_mw,76.8316
aqe_lp2,setup_slack_ns,0.022404
aqe_lp2,synth_cells,40343
aqe_lp2,timed_endpoints,29520
aqe_lp2,wire_length_um,385428
aqe_rev2,bench_pixels_per_cycle,16
aqe_rev2,bench_turnaround_cycles,24
aqe_rev2,cell_area_um2,7199.52
aqe_rev2,core_area_um2,53916.8
aqe_rev2,die_area_um2,55941.7
aqe_rev2,excepted_endpoints,544
aqe_rev2,exceptions,14
aqe_rev2,hold_slack_ns,0.007053
aqe_rev2,max_delays_ns,7.773
aqe_rev2,period_ns,0.709
aqe_rev2,power_mw,106.472
aqe_rev2,setup_slack_ns,0.038338
aqe_rev2,synth_cells,40414
aqe_rev2,timed_endpoints,29432
aqe_rev2,wire_length_um,387106
aqe_rev3,bench_pixels_per_cycle,16
aqe_rev3,bench_turnaround_cycles,24
aqe_rev3,cell_area_um2,7324.03
aqe_rev3,core_area_um2,53916.8
aqe_rev3,die_area_um2,55941.7
aqe_rev3,excepted_endpoints,544
aqe_rev3,exceptions,14
aqe_rev3,hold_slack_ns,0.008146
aqe_rev3,max_delays_ns,7.665
aqe_rev3,period_ns,0.666
aqe_rev3,pixels_per_ns,24.024
aqe_rev3,power_mw,109.245
aqe_rev3,setup_slack_ns,0.028082
aqe_rev3,synth_cells,41041
aqe_rev3,timed_endpoints,29432
aqe_rev3,wire_length_um,388218
aqe_rev4,bench_pixels_per_cycle,16
aqe_rev4,bench_turnaround_cycles,24
aqe_rev4,cell_area_um2,7219.83
aqe_rev4,core_area_um2,49719.3
aqe_rev4,die_area_um2,51664.8
aqe_rev4,excepted_endpoints,544
aqe_rev4,exceptions,14
aqe_rev4,hold_slack_ns,0.01039
aqe_rev4,max_delays_ns,7.665
aqe_rev4,period_ns,0.666
aqe_rev4,pixels_per_ns,24.024
aqe_rev4,power_mw,77.1411
aqe_rev4,setup_slack_ns,0.01
aqe_rev4,synth_cells,40563
aqe_rev4,timed_endpoints,29504
aqe_rev4,wire_length_um,391440
aqe_rev41,bench_pixels_per_cycle,16
aqe_rev41,bench_turnaround_cycles,24
aqe_rev41,cell_area_um2,7599.55
aqe_rev41,core_area_um2,49719.3
aqe_rev41,die_area_um2,51664.8
aqe_rev41,excepted_endpoints,544
aqe_rev41,exceptions,14
aqe_rev41,hold_slack_ns,0.007595
aqe_rev41,max_delays_ns,7.665
aqe_rev41,period_ns,0.666
aqe_rev41,pixels_per_ns,24.024
aqe_rev41,power_mw,78.5492
aqe_rev41,setup_slack_ns,0.006741
aqe_rev41,synth_cells,40343
aqe_rev41,timed_endpoints,29520
aqe_rev41,wire_length_um,403680
