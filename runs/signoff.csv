name,figure,value
dismon,bench_busy_end_ns,58070.5
dismon,bench_busy_start_ns,259.246
dismon,bench_idle_end_ns,61490.1
dismon,bench_idle_start_ns,59608.1
dismon,bench_latency_max_cycles,13
dismon,bench_latency_min_cycles,13
dismon,bench_mpixel_per_s,265.625
dismon,cell_area_um2,7617.29
dismon,core_area_um2,30019.1
dismon,die_area_um2,30792.8
dismon,excepted_endpoints,0
dismon,exceptions,2
dismon,hold_slack_ns,0.008434
dismon,period_ns,0.941
dismon,power_mw,70.4696
dismon,setup_slack_ns,0.059894
dismon,synth_cells,36150
dismon,timed_endpoints,53288
dismon,wire_length_um,394185
dismon_1200,bench_busy_end_ns,51405.7
dismon_1200,bench_busy_start_ns,229.492
dismon_1200,bench_idle_end_ns,54432.8
dismon_1200,bench_idle_start_ns,52766.8
dismon_1200,bench_latency_max_cycles,13
dismon_1200,bench_latency_min_cycles,13
dismon_1200,bench_mpixel_per_s,265.625
dismon_1200,cell_area_um2,7901.65
dismon_1200,core_area_um2,30019.1
dismon_1200,die_area_um2,30792.8
dismon_1200,excepted_endpoints,0
dismon_1200,exceptions,2
dismon_1200,hold_slack_ns,0.007629
dismon_1200,mpixel_per_s_at_1200_mhz,300
dismon_1200,period_ns,0.833
dismon_1200,power_mw,79.6352
dismon_1200,setup_slack_ns,0.024462
dismon_1200,synth_cells,36310
dismon_1200,timed_endpoints,53296
dismon_1200,wire_length_um,397067
dismon_1200_eco,bench_busy_end_ns,51405.7
dismon_1200_eco,bench_busy_start_ns,229.492
dismon_1200_eco,bench_idle_end_ns,54432
dismon_1200_eco,bench_idle_start_ns,52766
dismon_1200_eco,bench_latency_max_cycles,13
dismon_1200_eco,bench_latency_min_cycles,13
dismon_1200_eco,bench_mpixel_per_s,265.625
dismon_1200_eco,cell_area_um2,7832.93
dismon_1200_eco,core_area_um2,30019.1
dismon_1200_eco,die_area_um2,30792.8
dismon_1200_eco,excepted_endpoints,0
dismon_1200_eco,exceptions,2
dismon_1200_eco,hold_slack_ns,0.008217
dismon_1200_eco,mpixel_per_s_at_1200_mhz,300
dismon_1200_eco,period_ns,0.833
dismon_1200_eco,power_mw,79.1412
dismon_1200_eco,setup_slack_ns,0.001077
dismon_1200_eco,synth_cells,36317
dismon_1200_eco,timed_endpoints,53296
dismon_1200_eco,wire_length_um,402930
dismon_1200_lp,bench_busy_end_ns,51405.7
dismon_1200_lp,bench_busy_start_ns,229.492
dismon_1200_lp,bench_idle_end_ns,54432.8
dismon_1200_lp,bench_idle_start_ns,52766.8
dismon_1200_lp,bench_latency_max_cycles,13
dismon_1200_lp,bench_latency_min_cycles,13
dismon_1200_lp,bench_mpixel_per_s,265.625
dismon_1200_lp,cell_area_um2,7832.93
dismon_1200_lp,core_area_um2,30019.1
dismon_1200_lp,die_area_um2,30792.8
dismon_1200_lp,excepted_endpoints,0
dismon_1200_lp,exceptions,2
dismon_1200_lp,hold_slack_ns,0.008217
dismon_1200_lp,mpixel_per_s_at_1200_mhz,300
dismon_1200_lp,period_ns,0.833
dismon_1200_lp,power_mw,79.1383
dismon_1200_lp,setup_slack_ns,0.001061
dismon_1200_lp,synth_cells,36310
dismon_1200_lp,timed_endpoints,53296
dismon_1200_lp,wire_length_um,402828
dismon_recovery,bench_busy_end_ns,58070.5
dismon_recovery,bench_busy_start_ns,259.246
dismon_recovery,bench_idle_end_ns,61490.1
dismon_recovery,bench_idle_start_ns,59608.1
dismon_recovery,bench_latency_max_cycles,13
dismon_recovery,bench_latency_min_cycles,13
dismon_recovery,bench_mpixel_per_s,265.625
dismon_recovery,cell_area_um2,7619.93
dismon_recovery,core_area_um2,30019.1
dismon_recovery,die_area_um2,30792.8
dismon_recovery,excepted_endpoints,0
dismon_recovery,exceptions,2
dismon_recovery,hold_slack_ns,0.008434
dismon_recovery,period_ns,0.941
dismon_recovery,power_mw,70.4754
dismon_recovery,setup_slack_ns,0.05707
dismon_recovery,synth_cells,36187
dismon_recovery,timed_endpoints,53296
dismon_recovery,wire_length_um,394552
dismon_uhd,bench_busy_end_ns,115886
dismon_uhd,bench_busy_start_ns,259.246
dismon_uhd,bench_idle_end_ns,119320
dismon_uhd,bench_idle_start_ns,117438
dismon_uhd,bench_latency_max_cycles,13
dismon_uhd,bench_latency_min_cycles,13
dismon_uhd,bench_mpixel_per_s,265.625
dismon_uhd,cell_area_um2,7807.81
dismon_uhd,core_area_um2,45817.8
dismon_uhd,die_area_um2,46772.4
dismon_uhd,excepted_endpoints,0
dismon_uhd,exceptions,2
dismon_uhd,hold_slack_ns,0.007431
dismon_uhd,period_ns,0.941
dismon_uhd,power_mw,87.1385
dismon_uhd,setup_slack_ns,0.008361
dismon_uhd,synth_cells,36949
dismon_uhd,timed_endpoints,55550
dismon_uhd,wire_length_um,474396
