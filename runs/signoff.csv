name,figure,value
lane,bench_bist_end_ns,25331
lane,bench_bist_start_ns,20181
lane,bench_clusters_per_kcycle,500
lane,cell_area_um2,7898.85
lane,core_area_um2,23619.6
lane,die_area_um2,23724.6
lane,excepted_endpoints,0
lane,exceptions,6
lane,hold_slack_ns,0.000338
lane,period_ns,0.909
lane,power_mw,56.3134
lane,setup_slack_ns,-0.002091
lane,synth_cells,53866
lane,timed_endpoints,79550
lane,wire_length_um,360974
