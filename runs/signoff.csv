name,figure,value
dpd_path,bench_bus_latency_cycles,2
dpd_path,bench_bus_throughput_pct,100
dpd_path,bench_coef_load_cycles,1024
dpd_path,bench_path_throughput_pct,100
dpd_path,bench_sample_latency_cycles,26
dpd_path,bench_window_end_ns,23613.4
dpd_path,bench_window_start_ns,8417.52
dpd_path,cell_area_um2,357702
dpd_path,core_area_um2,767168
dpd_path,die_area_um2,963838
dpd_path,excepted_endpoints,0
dpd_path,exceptions,4
dpd_path,hold_slack_ns,0.093691
dpd_path,period_ns,7.519
dpd_path,power_mw,23.1886
dpd_path,setup_slack_ns,0.643574
dpd_path,synth_cells,18929
dpd_path,timed_endpoints,11492
dpd_path,wire_length_um,960335
dpd_path_1_2,bench_bus_latency_cycles,2
dpd_path_1_2,bench_bus_throughput_pct,100
dpd_path_1_2,bench_coef_load_cycles,1024
dpd_path_1_2,bench_path_throughput_pct,100
dpd_path_1_2,bench_sample_latency_cycles,26
dpd_path_1_2,bench_window_end_ns,23613.4
dpd_path_1_2,bench_window_start_ns,8417.52
dpd_path_1_2,cell_area_um2,365431
dpd_path_1_2,core_area_um2,767168
dpd_path_1_2,die_area_um2,963838
dpd_path_1_2,excepted_endpoints,0
dpd_path_1_2,exceptions,4
dpd_path_1_2,hold_slack_ns,0.106078
dpd_path_1_2,period_ns,7.519
dpd_path_1_2,power_mw,23.8871
dpd_path_1_2,setup_slack_ns,0.598082
dpd_path_1_2,synth_cells,18864
dpd_path_1_2,timed_endpoints,11588
dpd_path_1_2,wire_length_um,971502
dpd_path_1_3,bench_bus_latency_cycles,2
dpd_path_1_3,bench_bus_throughput_pct,100
dpd_path_1_3,bench_coef_load_cycles,1024
dpd_path_1_3,bench_path_throughput_pct,100
dpd_path_1_3,bench_sample_latency_cycles,26
dpd_path_1_3,bench_window_end_ns,23613.4
dpd_path_1_3,bench_window_start_ns,8417.52
dpd_path_1_3,cell_area_um2,365431
dpd_path_1_3,core_area_um2,767168
dpd_path_1_3,die_area_um2,963838
dpd_path_1_3,excepted_endpoints,0
dpd_path_1_3,exceptions,4
dpd_path_1_3,hold_slack_ns,0.106112
dpd_path_1_3,period_ns,7.519
dpd_path_1_3,power_mw,23.8915
dpd_path_1_3,setup_slack_ns,0.463706
dpd_path_1_3,synth_cells,18962
dpd_path_1_3,timed_endpoints,11592
dpd_path_1_3,wire_length_um,973459
dpd_path_2_0,bench_bus_latency_cycles,2
dpd_path_2_0,bench_bus_throughput_pct,100
dpd_path_2_0,bench_coef_load_cycles,1024
dpd_path_2_0,bench_path_throughput_pct,100
dpd_path_2_0,bench_sample_latency_cycles,26
dpd_path_2_0,bench_window_end_ns,20444.7
dpd_path_2_0,bench_window_start_ns,7287.94
dpd_path_2_0,cell_area_um2,369432
dpd_path_2_0,core_area_um2,767168
dpd_path_2_0,die_area_um2,963838
dpd_path_2_0,excepted_endpoints,0
dpd_path_2_0,exceptions,4
dpd_path_2_0,hold_slack_ns,0.093164
dpd_path_2_0,period_ns,6.51
dpd_path_2_0,power_mw,27.517
dpd_path_2_0,setup_slack_ns,0.370449
dpd_path_2_0,synth_cells,19361
dpd_path_2_0,timed_endpoints,11594
dpd_path_2_0,wire_length_um,970761
dpd_path_2_1,bench_bus_latency_cycles,2
dpd_path_2_1,bench_bus_throughput_pct,100
dpd_path_2_1,bench_coef_load_cycles,1024
dpd_path_2_1,bench_path_throughput_pct,100
dpd_path_2_1,bench_sample_latency_cycles,26
dpd_path_2_1,bench_window_end_ns,20444.7
dpd_path_2_1,bench_window_start_ns,7287.94
dpd_path_2_1,cell_area_um2,356686
dpd_path_2_1,core_area_um2,767168
dpd_path_2_1,die_area_um2,963838
dpd_path_2_1,excepted_endpoints,0
dpd_path_2_1,exceptions,4
dpd_path_2_1,hold_slack_ns,0.085013
dpd_path_2_1,period_ns,6.51
dpd_path_2_1,power_mw,24.0042
dpd_path_2_1,setup_slack_ns,0.317351
dpd_path_2_1,synth_cells,19480
dpd_path_2_1,timed_endpoints,10876
dpd_path_2_1,wire_length_um,1.01694e+06
dpd_path_3_0,bench_bus_latency_cycles,2
dpd_path_3_0,bench_bus_throughput_pct,100
dpd_path_3_0,bench_coef_load_cycles,1162
dpd_path_3_0,bench_path_throughput_pct,100
dpd_path_3_0,bench_sample_latency_cycles,26
dpd_path_3_0,bench_window_end_ns,24297.6
dpd_path_3_0,bench_window_start_ns,9462.66
dpd_path_3_0,cell_area_um2,455240
dpd_path_3_0,core_area_um2,1.05692e+06
dpd_path_3_0,die_area_um2,1.28011e+06
dpd_path_3_0,excepted_endpoints,0
dpd_path_3_0,exceptions,4
dpd_path_3_0,hold_slack_ns,0.086927
dpd_path_3_0,period_ns,7.519
dpd_path_3_0,power_mw,21.595
dpd_path_3_0,setup_slack_ns,0.370352
dpd_path_3_0,synth_cells,25660
dpd_path_3_0,timed_endpoints,13284
dpd_path_3_0,wire_length_um,1.38637e+06
dpd_path_3_1,bench_bus_latency_cycles,2
dpd_path_3_1,bench_bus_throughput_pct,100
dpd_path_3_1,bench_coef_load_cycles,1162
dpd_path_3_1,bench_path_throughput_pct,100
dpd_path_3_1,bench_sample_latency_cycles,26
dpd_path_3_1,bench_window_end_ns,24297.6
dpd_path_3_1,bench_window_start_ns,9462.66
dpd_path_3_1,cell_area_um2,455240
dpd_path_3_1,core_area_um2,1.05692e+06
dpd_path_3_1,die_area_um2,1.28011e+06
dpd_path_3_1,excepted_endpoints,0
dpd_path_3_1,exceptions,4
dpd_path_3_1,hold_slack_ns,0.087462
dpd_path_3_1,period_ns,7.519
dpd_path_3_1,power_mw,22.2509
dpd_path_3_1,setup_slack_ns,0.445173
dpd_path_3_1,synth_cells,25732
dpd_path_3_1,timed_endpoints,13286
dpd_path_3_1,wire_length_um,1.38775e+06
dpd_path_eco,bench_bus_latency_cycles,2
dpd_path_eco,bench_bus_throughput_pct,100
dpd_path_eco,bench_coef_load_cycles,1024
dpd_path_eco,bench_path_throughput_pct,100
dpd_path_eco,bench_sample_latency_cycles,26
dpd_path_eco,bench_window_end_ns,23613.4
dpd_path_eco,bench_window_start_ns,8417.52
dpd_path_eco,cell_area_um2,357974
dpd_path_eco,core_area_um2,767168
dpd_path_eco,die_area_um2,963838
dpd_path_eco,excepted_endpoints,0
dpd_path_eco,exceptions,4
dpd_path_eco,hold_slack_ns,0.093701
dpd_path_eco,period_ns,7.519
dpd_path_eco,power_mw,23.1989
dpd_path_eco,setup_slack_ns,0.643517
dpd_path_eco,synth_cells,18864
dpd_path_eco,timed_endpoints,11492
dpd_path_eco,wire_length_um,961179
dpd_top,bench_bus_latency_cycles,2
dpd_top,bench_bus_throughput_pct,100
dpd_top,bench_coef_load_cycles,1024
dpd_top,bench_path_throughput_pct,100
dpd_top,bench_sample_latency_cycles,26
dpd_top,bench_window_end_ns,23613.4
dpd_top,bench_window_start_ns,8417.52
dpd_top,cell_area_um2,269700
dpd_top,core_area_um2,988986
dpd_top,die_area_um2,5.20029e+06
dpd_top,excepted_endpoints,722
dpd_top,exceptions,6
dpd_top,hold_slack_ns,0.046006
dpd_top,max_delays_ns,47.519
dpd_top,period_ns,7.519
dpd_top,power_mw,111.608
dpd_top,setup_slack_ns,2.0429
dpd_top,synth_cells,4536
dpd_top,timed_endpoints,16423
dpd_top,wire_length_um,1.64908e+06
dpd_top_1_2,bench_bus_latency_cycles,2
dpd_top_1_2,bench_bus_throughput_pct,100
dpd_top_1_2,bench_coef_load_cycles,1024
dpd_top_1_2,bench_path_throughput_pct,100
dpd_top_1_2,bench_sample_latency_cycles,26
dpd_top_1_2,bench_window_end_ns,23613.4
dpd_top_1_2,bench_window_start_ns,8417.52
dpd_top_1_2,cell_area_um2,271734
dpd_top_1_2,core_area_um2,988986
dpd_top_1_2,die_area_um2,5.20029e+06
dpd_top_1_2,excepted_endpoints,722
dpd_top_1_2,exceptions,6
dpd_top_1_2,hold_slack_ns,0.038321
dpd_top_1_2,max_delays_ns,47.519
dpd_top_1_2,period_ns,7.519
dpd_top_1_2,power_mw,114.422
dpd_top_1_2,setup_slack_ns,1.82007
dpd_top_1_2,synth_cells,4536
dpd_top_1_2,timed_endpoints,16479
dpd_top_1_2,wire_length_um,1.65075e+06
dpd_top_1_3,bench_bus_latency_cycles,2
dpd_top_1_3,bench_bus_throughput_pct,100
dpd_top_1_3,bench_coef_load_cycles,1024
dpd_top_1_3,bench_path_throughput_pct,100
dpd_top_1_3,bench_sample_latency_cycles,26
dpd_top_1_3,bench_window_end_ns,23613.4
dpd_top_1_3,bench_window_start_ns,8417.52
dpd_top_1_3,cell_area_um2,271734
dpd_top_1_3,core_area_um2,988986
dpd_top_1_3,die_area_um2,5.20029e+06
dpd_top_1_3,excepted_endpoints,724
dpd_top_1_3,exceptions,6
dpd_top_1_3,hold_slack_ns,0.038428
dpd_top_1_3,max_delays_ns,47.519
dpd_top_1_3,period_ns,7.519
dpd_top_1_3,power_mw,114.446
dpd_top_1_3,setup_slack_ns,1.69986
dpd_top_1_3,synth_cells,4531
dpd_top_1_3,timed_endpoints,16483
dpd_top_1_3,wire_length_um,1.65245e+06
dpd_top_2_0,bench_bus_latency_cycles,2
dpd_top_2_0,bench_bus_throughput_pct,100
dpd_top_2_0,bench_coef_load_cycles,1024
dpd_top_2_0,bench_path_throughput_pct,100
dpd_top_2_0,bench_sample_latency_cycles,26
dpd_top_2_0,bench_window_end_ns,20444.7
dpd_top_2_0,bench_window_start_ns,7287.94
dpd_top_2_0,cell_area_um2,276861
dpd_top_2_0,core_area_um2,988986
dpd_top_2_0,die_area_um2,5.20029e+06
dpd_top_2_0,excepted_endpoints,728
dpd_top_2_0,exceptions,6
dpd_top_2_0,hold_slack_ns,0.061865
dpd_top_2_0,max_delays_ns,46.51
dpd_top_2_0,period_ns,6.51
dpd_top_2_0,power_mw,132.751
dpd_top_2_0,setup_slack_ns,0.879349
dpd_top_2_0,synth_cells,4531
dpd_top_2_0,timed_endpoints,16491
dpd_top_2_0,wire_length_um,1.66169e+06
dpd_top_2_1,bench_bus_latency_cycles,2
dpd_top_2_1,bench_bus_throughput_pct,100
dpd_top_2_1,bench_coef_load_cycles,1024
dpd_top_2_1,bench_path_throughput_pct,100
dpd_top_2_1,bench_sample_latency_cycles,26
dpd_top_2_1,bench_window_end_ns,20444.7
dpd_top_2_1,bench_window_start_ns,7287.94
dpd_top_2_1,cell_area_um2,302644
dpd_top_2_1,core_area_um2,988986
dpd_top_2_1,die_area_um2,5.20029e+06
dpd_top_2_1,excepted_endpoints,782
dpd_top_2_1,exceptions,6
dpd_top_2_1,hold_slack_ns,0.039334
dpd_top_2_1,max_delays_ns,46.51
dpd_top_2_1,period_ns,6.51
dpd_top_2_1,power_mw,112.705
dpd_top_2_1,setup_slack_ns,1.07922
dpd_top_2_1,synth_cells,6599
dpd_top_2_1,timed_endpoints,16643
dpd_top_2_1,wire_length_um,1.82104e+06
dpd_top_3_0,bench_bus_latency_cycles,2
dpd_top_3_0,bench_bus_throughput_pct,100
dpd_top_3_0,bench_coef_load_cycles,1162
dpd_top_3_0,bench_path_throughput_pct,100
dpd_top_3_0,bench_sample_latency_cycles,26
dpd_top_3_0,bench_window_end_ns,24297.6
dpd_top_3_0,bench_window_start_ns,9462.66
dpd_top_3_0,cell_area_um2,409510
dpd_top_3_0,core_area_um2,1.09733e+06
dpd_top_3_0,die_area_um2,6.62267e+06
dpd_top_3_0,excepted_endpoints,784
dpd_top_3_0,exceptions,6
dpd_top_3_0,hold_slack_ns,0.039912
dpd_top_3_0,max_delays_ns,47.519
dpd_top_3_0,period_ns,7.519
dpd_top_3_0,power_mw,103.6
dpd_top_3_0,setup_slack_ns,1.5456
dpd_top_3_0,synth_cells,11153
dpd_top_3_0,timed_endpoints,20641
dpd_top_3_0,wire_length_um,2.41981e+06
dpd_top_3_1,bench_bus_latency_cycles,2
dpd_top_3_1,bench_bus_throughput_pct,100
dpd_top_3_1,bench_coef_load_cycles,1162
dpd_top_3_1,bench_path_throughput_pct,100
dpd_top_3_1,bench_sample_latency_cycles,26
dpd_top_3_1,bench_window_end_ns,24297.6
dpd_top_3_1,bench_window_start_ns,9462.66
dpd_top_3_1,cell_area_um2,409510
dpd_top_3_1,core_area_um2,1.09733e+06
dpd_top_3_1,die_area_um2,6.62267e+06
dpd_top_3_1,excepted_endpoints,786
dpd_top_3_1,exceptions,6
dpd_top_3_1,hold_slack_ns,0.039897
dpd_top_3_1,max_delays_ns,47.519
dpd_top_3_1,period_ns,7.519
dpd_top_3_1,power_mw,106.778
dpd_top_3_1,setup_slack_ns,1.46359
dpd_top_3_1,synth_cells,11165
dpd_top_3_1,timed_endpoints,20644
dpd_top_3_1,wire_length_um,2.42152e+06
dpd_top_eco,bench_bus_latency_cycles,2
dpd_top_eco,bench_bus_throughput_pct,100
dpd_top_eco,bench_coef_load_cycles,1024
dpd_top_eco,bench_path_throughput_pct,100
dpd_top_eco,bench_sample_latency_cycles,26
dpd_top_eco,bench_window_end_ns,23613.4
dpd_top_eco,bench_window_start_ns,8417.52
dpd_top_eco,cell_area_um2,269700
dpd_top_eco,core_area_um2,988986
dpd_top_eco,die_area_um2,5.20029e+06
dpd_top_eco,excepted_endpoints,722
dpd_top_eco,exceptions,6
dpd_top_eco,hold_slack_ns,0.046006
dpd_top_eco,max_delays_ns,47.519
dpd_top_eco,period_ns,7.519
dpd_top_eco,power_mw,111.648
dpd_top_eco,setup_slack_ns,2.0429
dpd_top_eco,synth_cells,4536
dpd_top_eco,timed_endpoints,16423
dpd_top_eco,wire_length_um,1.64908e+06
