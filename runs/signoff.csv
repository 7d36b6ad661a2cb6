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
npd_top,bench_repetition_cycles,4876
npd_top,cell_area_um2,313499
npd_top,core_area_um2,7.70428e+06
npd_top,die_area_um2,7.95202e+06
npd_top,excepted_endpoints,3560
npd_top,exceptions,21
npd_top,hold_slack_ns,0.106339
npd_top,max_delays_ns,48.138
npd_top,period_ns,32.552
npd_top,power_mw,115.531
npd_top,setup_slack_ns,0.236006
npd_top,synth_cells,10694
npd_top,timed_endpoints,14826
npd_top,wire_length_um,1.40196e+06
