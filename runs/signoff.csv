name,figure,value
rsb,bench_access_rate_m0_milli,222
rsb,bench_access_rate_m10_milli,666
rsb,bench_access_rate_m11_milli,666
rsb,bench_access_rate_m12_milli,0
rsb,bench_access_rate_m13_milli,62
rsb,bench_access_rate_m1_milli,222
rsb,bench_access_rate_m2_milli,222
rsb,bench_access_rate_m3_milli,222
rsb,bench_access_rate_m4_milli,222
rsb,bench_access_rate_m5_milli,222
rsb,bench_access_rate_m6_milli,222
rsb,bench_access_rate_m7_milli,222
rsb,bench_access_rate_m8_milli,222
rsb,bench_access_rate_m9_milli,666
rsb,bench_align_cycles,32
rsb,bench_first_sample_cycles,2
rsb,bench_iteration_cycles,9216
rsb,cell_area_um2,8894.47
rsb,core_area_um2,94787.1
rsb,die_area_um2,97520.7
rsb,excepted_endpoints,494
rsb,exceptions,28
rsb,hold_slack_ns,0.004028
rsb,max_delays_ns,1
rsb,period_ns,1
rsb,power_mw,91.7176
rsb,setup_slack_ns,0.011499
rsb,synth_cells,57846
rsb,timed_endpoints,90683
rsb,wire_length_um,645542
