name,figure,value
mvp,bench_cycles_per_pu,29.93
mvp,bench_lanes,8
mvp,bench_mixed_cycles_per_pu,41.58
mvp,cell_area_um2,16607.3
mvp,core_area_um2,46770.7
mvp,cycles_per_pu_at_8_lanes,29.93
mvp,die_area_um2,47728.9
mvp,excepted_endpoints,18
mvp,exceptions,8
mvp,hold_slack_ns,0.009231
mvp,max_delays_ns,2.4704
mvp,multicycles,3
mvp,period_ns,1.176
mvp,power_mw,89.4837
mvp,setup_slack_ns,0.015096
mvp,synth_cells,84812
mvp,timed_endpoints,83242
mvp,wire_length_um,1.26463e+06
