name,figure,value
bfr,bench_lanes,2
bfr,bench_report_cycles,1024
bfr,cell_area_um2,13245.4
bfr,core_area_um2,49296.7
bfr,die_area_um2,50322
bfr,excepted_endpoints,3814
bfr,exceptions,10
bfr,hold_slack_ns,0.011875
bfr,lane_cycles_per_tone,32
bfr,max_delays_ns,0.69
bfr,period_ns,0.69
bfr,power_mw,155.385
bfr,setup_slack_ns,0.016178
bfr,synth_cells,78325
bfr,timed_endpoints,61469
bfr,wire_length_um,583532
bfr_1600,bench_lanes,2
bfr_1600,bench_report_cycles,1024
bfr_1600,cell_area_um2,14179.9
bfr_1600,core_area_um2,49296.7
bfr_1600,die_area_um2,50322
bfr_1600,excepted_endpoints,3820
bfr_1600,exceptions,10
bfr_1600,hold_slack_ns,0.011363
bfr_1600,lane_cycles_per_tone,32
bfr_1600,max_delays_ns,0.625
bfr_1600,period_ns,0.625
bfr_1600,power_mw,173.152
bfr_1600,setup_slack_ns,0.01641
bfr_1600,synth_cells,80398
bfr_1600,timed_endpoints,63637
bfr_1600,wire_length_um,608956
bfr_eco,bench_lanes,2
bfr_eco,bench_report_cycles,1024
bfr_eco,cell_area_um2,13265.8
bfr_eco,core_area_um2,49296.7
bfr_eco,die_area_um2,50322
bfr_eco,excepted_endpoints,3818
bfr_eco,exceptions,10
bfr_eco,hold_slack_ns,0.011875
bfr_eco,lane_cycles_per_tone,32
bfr_eco,max_delays_ns,0.69
bfr_eco,period_ns,0.69
bfr_eco,power_mw,155.394
bfr_eco,setup_slack_ns,0.016259
bfr_eco,synth_cells,77552
bfr_eco,timed_endpoints,61477
bfr_eco,wire_length_um,585353
bfr_lp,bench_lanes,2
bfr_lp,bench_report_cycles,1024
bfr_lp,cell_area_um2,12903.3
bfr_lp,core_area_um2,49296.7
bfr_lp,die_area_um2,50322
bfr_lp,excepted_endpoints,3330
bfr_lp,exceptions,10
bfr_lp,hold_slack_ns,0.010985
bfr_lp,lane_cycles_per_tone,32
bfr_lp,max_delays_ns,0.69
bfr_lp,period_ns,0.69
bfr_lp,power_mw,85.1167
bfr_lp,setup_slack_ns,0.018938
bfr_lp,synth_cells,73884
bfr_lp,timed_endpoints,58450
bfr_lp,wire_length_um,565746
