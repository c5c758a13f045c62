name,figure,value
gerda_imd,bench_mb_cycles,1226
gerda_imd,cell_area_um2,7.4039e+06
gerda_imd,core_area_um2,1.28198e+07
gerda_imd,die_area_um2,1.29197e+07
gerda_imd,excepted_endpoints,7396
gerda_imd,exceptions,8
gerda_imd,hold_slack_ns,0.101956
gerda_imd,max_delays_ns,7.25
gerda_imd,period_ns,7.25
gerda_imd,power_mw,292.697
gerda_imd,setup_slack_ns,0.175335
gerda_imd,synth_cells,448086
gerda_imd,timed_endpoints,199044
gerda_imd,wire_length_um,3.62613e+07
