name,figure,value
marimba_rlm,bench_lag_cycles,128
marimba_rlm,bench_lanes,12
marimba_rlm,bench_search_end_ns,54567
marimba_rlm,bench_search_start_ns,46624
marimba_rlm,bench_symbols_end_ns,150136
marimba_rlm,bench_symbols_start_ns,145755
marimba_rlm,cell_area_um2,11838.4
marimba_rlm,core_area_um2,33287.2
marimba_rlm,core_aspect,1.49855
marimba_rlm,die_area_um2,34914.6
marimba_rlm,excepted_endpoints,4564
marimba_rlm,exceptions,22
marimba_rlm,hold_slack_ns,0.006025
marimba_rlm,lag_cycles_times_lanes,1536
marimba_rlm,max_delays_ns,13.3889
marimba_rlm,period_ns,0.8889
marimba_rlm,power_mw,52.0158
marimba_rlm,setup_slack_ns,0.009675
marimba_rlm,synth_cells,82396
marimba_rlm,timed_endpoints,41849
marimba_rlm,wire_length_um,415000
marimba_rlm_rejects_eco,bench_lag_cycles,128
marimba_rlm_rejects_eco,bench_lanes,12
marimba_rlm_rejects_eco,bench_search_end_ns,54567
marimba_rlm_rejects_eco,bench_search_start_ns,46624
marimba_rlm_rejects_eco,bench_symbols_end_ns,150136
marimba_rlm_rejects_eco,bench_symbols_start_ns,145755
marimba_rlm_rejects_eco,cell_area_um2,11812.1
marimba_rlm_rejects_eco,core_area_um2,33287.2
marimba_rlm_rejects_eco,core_aspect,1.49855
marimba_rlm_rejects_eco,die_area_um2,34914.6
marimba_rlm_rejects_eco,excepted_endpoints,4596
marimba_rlm_rejects_eco,exceptions,22
marimba_rlm_rejects_eco,hold_slack_ns,0.008724
marimba_rlm_rejects_eco,lag_cycles_times_lanes,1536
marimba_rlm_rejects_eco,max_delays_ns,13.3889
marimba_rlm_rejects_eco,period_ns,0.8889
marimba_rlm_rejects_eco,power_mw,51.6551
marimba_rlm_rejects_eco,setup_slack_ns,0.016733
marimba_rlm_rejects_eco,synth_cells,82094
marimba_rlm_rejects_eco,timed_endpoints,41849
marimba_rlm_rejects_eco,wire_length_um,411222
