name,figure,value
npd_corr,bench_repetition_cycles,4876
npd_corr,cell_area_um2,357555
npd_corr,core_area_um2,1.35005e+06
npd_corr,die_area_um2,1.36997e+06
npd_corr,excepted_endpoints,3876
npd_corr,exceptions,4
npd_corr,hold_slack_ns,0.024084
npd_corr,max_delays_ns,16
npd_corr,period_ns,8.138
npd_corr,power_mw,20.6597
npd_corr,setup_slack_ns,0.521558
npd_corr,synth_cells,22610
npd_corr,timed_endpoints,12111
npd_corr,wire_length_um,880519
