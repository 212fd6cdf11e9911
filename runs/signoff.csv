name,figure,value
llc_bank,bench_cycles_per_line,2
llc_bank,cell_area_um2,5276.37
llc_bank,core_area_um2,30264.4
llc_bank,die_area_um2,31457
llc_bank,excepted_endpoints,0
llc_bank,exceptions,2
llc_bank,hold_slack_ns,0.003202
llc_bank,period_ns,0.909
llc_bank,power_mw,85.7228
llc_bank,setup_slack_ns,0.019142
llc_bank,synth_cells,22373
llc_bank,timed_endpoints,30594
llc_bank,wire_length_um,336816
llc_slice,bench_cycles_per_line,2
llc_slice,cell_area_um2,18303.4
llc_slice,core_area_um2,285339
llc_slice,die_area_um2,288064
llc_slice,excepted_endpoints,8
llc_slice,exceptions,10
llc_slice,hold_slack_ns,-0.151258
llc_slice,max_delays_ns,6.364
llc_slice,period_ns,0.909
llc_slice,power_mw,792.269
llc_slice,setup_slack_ns,-0.774797
llc_slice,synth_cells,45537
llc_slice,timed_endpoints,78620
llc_slice,wire_length_um,4.21866e+06
