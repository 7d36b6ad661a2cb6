name,figure,value
npd_corr,bench_repetition_cycles,4876
npd_corr,cell_area_um2,361976
npd_corr,core_area_um2,1.33937e+06
npd_corr,die_area_um2,1.35923e+06
npd_corr,excepted_endpoints,3880
npd_corr,exceptions,4
npd_corr,hold_slack_ns,0.068478
npd_corr,max_delays_ns,16
npd_corr,period_ns,8.138
npd_corr,power_mw,20.8669
npd_corr,setup_slack_ns,0.118229
npd_corr,synth_cells,22606
npd_corr,timed_endpoints,12113
npd_corr,wire_length_um,891798
npd_top,bench_repetition_cycles,4876
npd_top,cell_area_um2,318150
npd_top,core_area_um2,7.60998e+06
npd_top,die_area_um2,7.85621e+06
npd_top,excepted_endpoints,3554
npd_top,exceptions,21
npd_top,hold_slack_ns,0.090266
npd_top,max_delays_ns,48.138
npd_top,period_ns,32.552
npd_top,power_mw,117.182
npd_top,setup_slack_ns,0.141942
npd_top,synth_cells,10851
npd_top,timed_endpoints,14859
npd_top,wire_length_um,1.5453e+06
npd_top-eco1,bench_repetition_cycles,4876
npd_top-eco1,cell_area_um2,316495
npd_top-eco1,core_area_um2,7.60998e+06
npd_top-eco1,die_area_um2,7.85621e+06
npd_top-eco1,excepted_endpoints,3562
npd_top-eco1,exceptions,21
npd_top-eco1,hold_slack_ns,0.097228
npd_top-eco1,max_delays_ns,48.138
npd_top-eco1,period_ns,32.552
npd_top-eco1,power_mw,116.939
npd_top-eco1,setup_slack_ns,0.344352
npd_top-eco1,synth_cells,10719
npd_top-eco1,timed_endpoints,14827
npd_top-eco1,wire_length_um,1.52913e+06
