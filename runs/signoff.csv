name,figure,value
kiowa_rgbir,bench_latency_clocks,4168
kiowa_rgbir,bench_pixels_per_clock,1
kiowa_rgbir,bench_stream_end_ns,1.42619e+06
kiowa_rgbir,bench_stream_start_ns,33238
kiowa_rgbir,cell_area_um2,599314
kiowa_rgbir,core_area_um2,7.10439e+06
kiowa_rgbir,die_area_um2,7.32326e+06
kiowa_rgbir,excepted_endpoints,15302
kiowa_rgbir,exceptions,10
kiowa_rgbir,hold_slack_ns,0.097246
kiowa_rgbir,max_delays_ns,12.5
kiowa_rgbir,period_ns,12.5
kiowa_rgbir,power_mw,158.105
kiowa_rgbir,setup_slack_ns,0.609871
kiowa_rgbir,synth_cells,37873
kiowa_rgbir,timed_endpoints,51398
kiowa_rgbir,wire_length_um,2.77538e+06
kiowa_rgbir_compact,bench_latency_clocks,4168
kiowa_rgbir_compact,bench_pixels_per_clock,1
kiowa_rgbir_compact,bench_stream_end_ns,1.42619e+06
kiowa_rgbir_compact,bench_stream_start_ns,33238
kiowa_rgbir_compact,cell_area_um2,612983
kiowa_rgbir_compact,core_area_um2,5.47794e+06
kiowa_rgbir_compact,die_area_um2,5.67014e+06
kiowa_rgbir_compact,excepted_endpoints,16090
kiowa_rgbir_compact,exceptions,10
kiowa_rgbir_compact,hold_slack_ns,0.089033
kiowa_rgbir_compact,max_delays_ns,12.5
kiowa_rgbir_compact,period_ns,12.5
kiowa_rgbir_compact,power_mw,160.803
kiowa_rgbir_compact,setup_slack_ns,0.674643
kiowa_rgbir_compact,synth_cells,37077
kiowa_rgbir_compact,timed_endpoints,52178
kiowa_rgbir_compact,wire_length_um,2.94508e+06
kiowa_rgbir_eco1,bench_latency_clocks,4168
kiowa_rgbir_eco1,bench_pixels_per_clock,1
kiowa_rgbir_eco1,bench_stream_end_ns,1.42619e+06
kiowa_rgbir_eco1,bench_stream_start_ns,33238
kiowa_rgbir_eco1,cell_area_um2,600238
kiowa_rgbir_eco1,core_area_um2,7.10439e+06
kiowa_rgbir_eco1,die_area_um2,7.32326e+06
kiowa_rgbir_eco1,excepted_endpoints,15350
kiowa_rgbir_eco1,exceptions,10
kiowa_rgbir_eco1,hold_slack_ns,0.097118
kiowa_rgbir_eco1,max_delays_ns,12.5
kiowa_rgbir_eco1,period_ns,12.5
kiowa_rgbir_eco1,power_mw,158.152
kiowa_rgbir_eco1,setup_slack_ns,0.073529
kiowa_rgbir_eco1,synth_cells,37077
kiowa_rgbir_eco1,timed_endpoints,51446
kiowa_rgbir_eco1,wire_length_um,2.78543e+06
kiowa_rgbir_eco2,bench_latency_clocks,4168
kiowa_rgbir_eco2,bench_pixels_per_clock,1
kiowa_rgbir_eco2,bench_stream_end_ns,1.42619e+06
kiowa_rgbir_eco2,bench_stream_start_ns,33238
kiowa_rgbir_eco2,cell_area_um2,612983
kiowa_rgbir_eco2,core_area_um2,5.47794e+06
kiowa_rgbir_eco2,die_area_um2,5.67014e+06
kiowa_rgbir_eco2,excepted_endpoints,16150
kiowa_rgbir_eco2,exceptions,10
kiowa_rgbir_eco2,hold_slack_ns,0.089044
kiowa_rgbir_eco2,max_delays_ns,12.5
kiowa_rgbir_eco2,period_ns,12.5
kiowa_rgbir_eco2,power_mw,160.825
kiowa_rgbir_eco2,setup_slack_ns,0.386698
kiowa_rgbir_eco2,synth_cells,36956
kiowa_rgbir_eco2,timed_endpoints,52258
kiowa_rgbir_eco2,wire_length_um,2.96113e+06
kiowa_rgbir_fast,bench_latency_clocks,4169
kiowa_rgbir_fast,bench_pixels_per_clock,1
kiowa_rgbir_fast,bench_stream_end_ns,1.14772e+06
kiowa_rgbir_fast,bench_stream_start_ns,33230
kiowa_rgbir_fast,cell_area_um2,657843
kiowa_rgbir_fast,core_area_um2,6.03641e+06
kiowa_rgbir_fast,die_area_um2,6.23814e+06
kiowa_rgbir_fast,excepted_endpoints,16964
kiowa_rgbir_fast,exceptions,10
kiowa_rgbir_fast,hold_slack_ns,0.090034
kiowa_rgbir_fast,max_delays_ns,10
kiowa_rgbir_fast,period_ns,10
kiowa_rgbir_fast,power_mw,209.288
kiowa_rgbir_fast,setup_slack_ns,0.981669
kiowa_rgbir_fast,synth_cells,42261
kiowa_rgbir_fast,timed_endpoints,56248
kiowa_rgbir_fast,wire_length_um,3.10009e+06
kiowa_rgbir_rev3,bench_latency_clocks,4168
kiowa_rgbir_rev3,bench_pixels_per_clock,1
kiowa_rgbir_rev3,bench_stream_end_ns,1.42619e+06
kiowa_rgbir_rev3,bench_stream_start_ns,33238
kiowa_rgbir_rev3,cell_area_um2,639845
kiowa_rgbir_rev3,core_area_um2,5.47964e+06
kiowa_rgbir_rev3,die_area_um2,5.67188e+06
kiowa_rgbir_rev3,excepted_endpoints,17682
kiowa_rgbir_rev3,exceptions,10
kiowa_rgbir_rev3,hold_slack_ns,0.105698
kiowa_rgbir_rev3,max_delays_ns,12.5
kiowa_rgbir_rev3,period_ns,12.5
kiowa_rgbir_rev3,power_mw,164.413
kiowa_rgbir_rev3,setup_slack_ns,0.613909
kiowa_rgbir_rev3,synth_cells,37034
kiowa_rgbir_rev3,timed_endpoints,53486
kiowa_rgbir_rev3,wire_length_um,3.09512e+06
