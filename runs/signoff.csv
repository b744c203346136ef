name,figure,value
anc_engine,bench_frame_cycles,4149
anc_engine,bench_latency_cycles,1043
anc_engine,bench_window_end_ns,3.24224e+06
anc_engine,bench_window_start_ns,1.99227e+06
anc_engine,cell_area_um2,2.06082e+06
anc_engine,core_area_um2,5.72075e+06
anc_engine,die_area_um2,6.40733e+06
anc_engine,excepted_endpoints,6
anc_engine,exceptions,6
anc_engine,hold_slack_ns,0.075334
anc_engine,max_delays_ns,4.5211
anc_engine,period_ns,9.0422
anc_engine,power_mw,23.2575
anc_engine,setup_slack_ns,0.545101
anc_engine,synth_cells,91225
anc_engine,timed_endpoints,76477
anc_engine,wire_length_um,7.69893e+06
anc_engine_122m,bench_frame_cycles,4149
anc_engine_122m,bench_latency_cycles,1043
anc_engine_122m,bench_window_end_ns,2.91809e+06
anc_engine_122m,bench_window_start_ns,1.79309e+06
anc_engine_122m,cell_area_um2,2.0824e+06
anc_engine_122m,core_area_um2,5.72075e+06
anc_engine_122m,die_area_um2,6.40733e+06
anc_engine_122m,excepted_endpoints,6
anc_engine_122m,exceptions,5
anc_engine_122m,hold_slack_ns,0.0754
anc_engine_122m,max_delays_ns,4.069
anc_engine_122m,period_ns,8.138
anc_engine_122m,power_mw,26.2678
anc_engine_122m,setup_slack_ns,0.081602
anc_engine_122m,synth_cells,92144
anc_engine_122m,timed_endpoints,94597
anc_engine_122m,wire_length_um,7.76904e+06
anc_engine_eco1,bench_frame_cycles,4149
anc_engine_eco1,bench_latency_cycles,1043
anc_engine_eco1,bench_window_end_ns,3.24224e+06
anc_engine_eco1,bench_window_start_ns,1.99227e+06
anc_engine_eco1,cell_area_um2,2.06082e+06
anc_engine_eco1,core_area_um2,5.72075e+06
anc_engine_eco1,die_area_um2,6.40733e+06
anc_engine_eco1,excepted_endpoints,6
anc_engine_eco1,exceptions,5
anc_engine_eco1,hold_slack_ns,0.075334
anc_engine_eco1,max_delays_ns,4.5211
anc_engine_eco1,period_ns,9.0422
anc_engine_eco1,power_mw,23.2576
anc_engine_eco1,setup_slack_ns,0.544605
anc_engine_eco1,synth_cells,91593
anc_engine_eco1,timed_endpoints,94591
anc_engine_eco1,wire_length_um,7.69922e+06
anc_engine_eco2,bench_frame_cycles,4149
anc_engine_eco2,bench_latency_cycles,1043
anc_engine_eco2,bench_window_end_ns,3.24224e+06
anc_engine_eco2,bench_window_start_ns,1.99227e+06
anc_engine_eco2,cell_area_um2,2.06082e+06
anc_engine_eco2,core_area_um2,5.72075e+06
anc_engine_eco2,die_area_um2,6.40733e+06
anc_engine_eco2,excepted_endpoints,6
anc_engine_eco2,exceptions,5
anc_engine_eco2,hold_slack_ns,0.075334
anc_engine_eco2,max_delays_ns,4.5211
anc_engine_eco2,period_ns,9.0422
anc_engine_eco2,power_mw,23.2576
anc_engine_eco2,setup_slack_ns,0.544605
anc_engine_eco2,synth_cells,91289
anc_engine_eco2,timed_endpoints,94591
anc_engine_eco2,wire_length_um,7.69926e+06
anc_engine_lp,bench_frame_cycles,4149
anc_engine_lp,bench_latency_cycles,1043
anc_engine_lp,bench_window_end_ns,3.24224e+06
anc_engine_lp,bench_window_start_ns,1.99227e+06
anc_engine_lp,cell_area_um2,2.07151e+06
anc_engine_lp,core_area_um2,5.72075e+06
anc_engine_lp,die_area_um2,6.40733e+06
anc_engine_lp,excepted_endpoints,6
anc_engine_lp,exceptions,5
anc_engine_lp,hold_slack_ns,0.044619
anc_engine_lp,max_delays_ns,4.5211
anc_engine_lp,period_ns,9.0422
anc_engine_lp,power_mw,17.6613
anc_engine_lp,setup_slack_ns,0.435546
anc_engine_lp,synth_cells,91227
anc_engine_lp,timed_endpoints,94399
anc_engine_lp,wire_length_um,7.86937e+06
