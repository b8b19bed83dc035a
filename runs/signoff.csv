name,figure,value
mvp,bench_cycles_per_pu,29.93
mvp,bench_cycles_per_pu_av1,63.73
mvp,bench_cycles_per_pu_avc_spatial,56.82
mvp,bench_cycles_per_pu_avc_temporal,59.11
mvp,bench_cycles_per_pu_hevc_amvp,54.48
mvp,bench_cycles_per_pu_hevc_merge,28.59
mvp,bench_lanes,8
mvp,bench_mixed_cycles_per_pu,41.58
mvp,cell_area_um2,16327.3
mvp,core_area_um2,46770.7
mvp,cycles_per_pu_at_8_lanes,29.93
mvp,die_area_um2,47728.9
mvp,excepted_endpoints,18
mvp,exceptions,8
mvp,hold_slack_ns,0.008942
mvp,max_delays_ns,2.4704
mvp,multicycles,3
mvp,period_ns,1.176
mvp,power_mw,88.6807
mvp,setup_slack_ns,0.028508
mvp,synth_cells,84812
mvp,timed_endpoints,83242
mvp,wire_length_um,1.34748e+06
mvp_b0,bench_cycles_per_pu,36.82
mvp_b0,bench_cycles_per_pu_av1,66.11
mvp_b0,bench_cycles_per_pu_avc_spatial,56.96
mvp_b0,bench_cycles_per_pu_avc_temporal,59.27
mvp_b0,bench_cycles_per_pu_hevc_amvp,43.02
mvp_b0,bench_cycles_per_pu_hevc_merge,26.33
mvp_b0,bench_lanes,8
mvp_b0,bench_merge_cycles_per_pu,27.16
mvp_b0,cell_area_um2,16520
mvp_b0,core_area_um2,46770.7
mvp_b0,cycles_per_pu_at_8_lanes,36.82
mvp_b0,die_area_um2,47728.9
mvp_b0,excepted_endpoints,18
mvp_b0,exceptions,8
mvp_b0,hold_slack_ns,0.009174
mvp_b0,max_delays_ns,2.4704
mvp_b0,multicycles,3
mvp_b0,period_ns,1.176
mvp_b0,power_mw,89.3303
mvp_b0,setup_slack_ns,0.047362
mvp_b0,synth_cells,84222
mvp_b0,timed_endpoints,83242
mvp_b0,wire_length_um,1.33798e+06
mvp_eco,bench_cycles_per_pu,29.93
mvp_eco,bench_cycles_per_pu_av1,63.73
mvp_eco,bench_cycles_per_pu_avc_spatial,56.82
mvp_eco,bench_cycles_per_pu_avc_temporal,59.11
mvp_eco,bench_cycles_per_pu_hevc_amvp,54.48
mvp_eco,bench_cycles_per_pu_hevc_merge,28.59
mvp_eco,bench_lanes,8
mvp_eco,bench_mixed_cycles_per_pu,41.58
mvp_eco,cell_area_um2,16349.4
mvp_eco,core_area_um2,46770.7
mvp_eco,cycles_per_pu_at_8_lanes,29.93
mvp_eco,die_area_um2,47728.9
mvp_eco,excepted_endpoints,18
mvp_eco,exceptions,8
mvp_eco,hold_slack_ns,0.008942
mvp_eco,max_delays_ns,2.4704
mvp_eco,multicycles,3
mvp_eco,period_ns,1.176
mvp_eco,power_mw,88.6859
mvp_eco,setup_slack_ns,0.028509
mvp_eco,synth_cells,84184
mvp_eco,timed_endpoints,83242
mvp_eco,wire_length_um,1.34897e+06
mvp_fast,bench_cycles_per_pu,37.04
mvp_fast,bench_cycles_per_pu_av1,67.48
mvp_fast,bench_cycles_per_pu_avc_spatial,57.4
mvp_fast,bench_cycles_per_pu_avc_temporal,59.96
mvp_fast,bench_cycles_per_pu_hevc_amvp,44.82
mvp_fast,bench_cycles_per_pu_hevc_merge,27.69
mvp_fast,bench_lanes,8
mvp_fast,bench_merge_cycles_per_pu,28.11
mvp_fast,cell_area_um2,16236.8
mvp_fast,core_area_um2,46770.7
mvp_fast,cycles_per_pu_at_8_lanes,37.04
mvp_fast,die_area_um2,47728.9
mvp_fast,excepted_endpoints,18
mvp_fast,exceptions,8
mvp_fast,hold_slack_ns,0.007713
mvp_fast,max_delays_ns,2.4
mvp_fast,multicycles,3
mvp_fast,period_ns,1
mvp_fast,power_mw,104.849
mvp_fast,setup_slack_ns,0.020627
mvp_fast,synth_cells,81059
mvp_fast,timed_endpoints,83452
mvp_fast,wire_length_um,1.36115e+06
mvp_lp,bench_cycles_per_pu,36.82
mvp_lp,bench_cycles_per_pu_av1,66.11
mvp_lp,bench_cycles_per_pu_avc_spatial,56.96
mvp_lp,bench_cycles_per_pu_avc_temporal,59.27
mvp_lp,bench_cycles_per_pu_hevc_amvp,43.02
mvp_lp,bench_cycles_per_pu_hevc_merge,26.33
mvp_lp,bench_lanes,8
mvp_lp,bench_merge_cycles_per_pu,27.16
mvp_lp,cell_area_um2,16527.9
mvp_lp,core_area_um2,46770.7
mvp_lp,cycles_per_pu_at_8_lanes,36.82
mvp_lp,die_area_um2,47728.9
mvp_lp,excepted_endpoints,18
mvp_lp,exceptions,8
mvp_lp,hold_slack_ns,0.008895
mvp_lp,max_delays_ns,2.4704
mvp_lp,multicycles,3
mvp_lp,period_ns,1.176
mvp_lp,power_mw,48.8991
mvp_lp,setup_slack_ns,0.038697
mvp_lp,synth_cells,82584
mvp_lp,timed_endpoints,83304
mvp_lp,wire_length_um,1.39541e+06
mvp_metal,bench_cycles_per_pu,29.93
mvp_metal,bench_cycles_per_pu_av1,63.73
mvp_metal,bench_cycles_per_pu_avc_spatial,56.82
mvp_metal,bench_cycles_per_pu_avc_temporal,59.11
mvp_metal,bench_cycles_per_pu_hevc_amvp,54.48
mvp_metal,bench_cycles_per_pu_hevc_merge,28.59
mvp_metal,bench_lanes,8
mvp_metal,bench_mixed_cycles_per_pu,41.58
mvp_metal,cell_area_um2,16504.6
mvp_metal,core_area_um2,46770.7
mvp_metal,cycles_per_pu_at_8_lanes,29.93
mvp_metal,die_area_um2,47728.9
mvp_metal,excepted_endpoints,18
mvp_metal,exceptions,8
mvp_metal,hold_slack_ns,0.008942
mvp_metal,max_delays_ns,2.4704
mvp_metal,multicycles,3
mvp_metal,period_ns,1.176
mvp_metal,power_mw,88.6974
mvp_metal,setup_slack_ns,0.028508
mvp_metal,synth_cells,84069
mvp_metal,timed_endpoints,83242
mvp_metal,wire_length_um,1.35365e+06
mvp_spare,bench_cycles_per_pu,29.93
mvp_spare,bench_cycles_per_pu_av1,63.73
mvp_spare,bench_cycles_per_pu_avc_spatial,56.82
mvp_spare,bench_cycles_per_pu_avc_temporal,59.11
mvp_spare,bench_cycles_per_pu_hevc_amvp,54.48
mvp_spare,bench_cycles_per_pu_hevc_merge,28.59
mvp_spare,bench_lanes,8
mvp_spare,bench_mixed_cycles_per_pu,41.58
mvp_spare,cell_area_um2,16504.6
mvp_spare,core_area_um2,46770.7
mvp_spare,cycles_per_pu_at_8_lanes,29.93
mvp_spare,die_area_um2,47728.9
mvp_spare,excepted_endpoints,18
mvp_spare,exceptions,8
mvp_spare,hold_slack_ns,0.008942
mvp_spare,max_delays_ns,2.4704
mvp_spare,multicycles,3
mvp_spare,period_ns,1.176
mvp_spare,power_mw,88.6916
mvp_spare,setup_slack_ns,0.028508
mvp_spare,synth_cells,84184
mvp_spare,timed_endpoints,83242
mvp_spare,wire_length_um,1.35065e+06
