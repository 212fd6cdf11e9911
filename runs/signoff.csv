name,figure,value
llc_bank,bench_cycles_per_line,2
llc_bank,cell_area_um2,5007.79
llc_bank,core_area_um2,30264.4
llc_bank,die_area_um2,31457
llc_bank,excepted_endpoints,0
llc_bank,exceptions,2
llc_bank,hold_slack_ns,0.005148
llc_bank,period_ns,0.909
llc_bank,power_mw,84.8159
llc_bank,setup_slack_ns,0.008599
llc_bank,synth_cells,22480
llc_bank,timed_endpoints,30590
llc_bank,wire_length_um,326940
llc_slice,bench_cycles_per_line,2
llc_slice,cell_area_um2,18123.2
llc_slice,core_area_um2,285339
llc_slice,die_area_um2,288064
llc_slice,excepted_endpoints,8
llc_slice,exceptions,10
llc_slice,hold_slack_ns,-0.174869
llc_slice,max_delays_ns,6.364
llc_slice,period_ns,0.909
llc_slice,power_mw,780.725
llc_slice,setup_slack_ns,-0.816765
llc_slice,synth_cells,45320
llc_slice,timed_endpoints,78572
llc_slice,wire_length_um,4.12652e+06
