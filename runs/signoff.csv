name,figure,value
ale_top,bench_latency_cycles,12
ale_top,bench_peak_end_ns,8582.94
ale_top,bench_peak_start_ns,6182.94
ale_top,bench_samples_per_cycle,4
ale_top,cell_area_um2,4170.74
ale_top,core_area_um2,23561.7
ale_top,die_area_um2,23914.8
ale_top,excepted_endpoints,664
ale_top,exceptions,10
ale_top,hold_slack_ns,0.003477
ale_top,max_delays_ns,1.17647
ale_top,period_ns,1.17647
ale_top,power_mw,28.1928
ale_top,setup_slack_ns,0.047188
ale_top,synth_cells,26483
ale_top,timed_endpoints,16474
ale_top,wire_length_um,246764
ale_top_950,bench_latency_cycles,12
ale_top_950,bench_peak_end_ns,10032.1
ale_top_950,bench_peak_start_ns,7884.73
ale_top_950,bench_samples_per_cycle,4
ale_top_950,cell_area_um2,4304.69
ale_top_950,core_area_um2,23561.7
ale_top_950,die_area_um2,23914.8
ale_top_950,excepted_endpoints,666
ale_top_950,exceptions,10
ale_top_950,hold_slack_ns,0.004523
ale_top_950,max_delays_ns,1.05263
ale_top_950,period_ns,1.05263
ale_top_950,power_mw,32.5461
ale_top_950,setup_slack_ns,0.100513
ale_top_950,synth_cells,27341
ale_top_950,timed_endpoints,16586
ale_top_950,wire_length_um,265769
ale_top_950_lp,bench_latency_cycles,12
ale_top_950_lp,bench_peak_end_ns,10032.1
ale_top_950_lp,bench_peak_start_ns,7884.73
ale_top_950_lp,bench_samples_per_cycle,4
ale_top_950_lp,cell_area_um2,4382.22
ale_top_950_lp,core_area_um2,23561.7
ale_top_950_lp,die_area_um2,23914.8
ale_top_950_lp,excepted_endpoints,666
ale_top_950_lp,exceptions,10
ale_top_950_lp,hold_slack_ns,0.0067
ale_top_950_lp,max_delays_ns,1.05263
ale_top_950_lp,period_ns,1.05263
ale_top_950_lp,power_mw,30.1582
ale_top_950_lp,setup_slack_ns,0.035723
ale_top_950_lp,synth_cells,29013
ale_top_950_lp,timed_endpoints,16622
ale_top_950_lp,wire_length_um,265395
ale_top_950_lp10,bench_latency_cycles,12
ale_top_950_lp10,bench_peak_end_ns,14475.2
ale_top_950_lp10,bench_peak_start_ns,12327.9
ale_top_950_lp10,bench_samples_per_cycle,4
ale_top_950_lp10,cell_area_um2,4624.29
ale_top_950_lp10,core_area_um2,23561.7
ale_top_950_lp10,die_area_um2,23914.8
ale_top_950_lp10,excepted_endpoints,673
ale_top_950_lp10,exceptions,12
ale_top_950_lp10,hold_slack_ns,0.010187
ale_top_950_lp10,max_delays_ns,1.57895
ale_top_950_lp10,period_ns,1.05263
ale_top_950_lp10,power_mw,30.877
ale_top_950_lp10,setup_slack_ns,0.046919
ale_top_950_lp10,synth_cells,30951
ale_top_950_lp10,timed_endpoints,17038
ale_top_950_lp10,wire_length_um,293934
ale_top_950_lp_metal,bench_latency_cycles,12
ale_top_950_lp_metal,bench_peak_end_ns,10032.1
ale_top_950_lp_metal,bench_peak_start_ns,7884.73
ale_top_950_lp_metal,bench_samples_per_cycle,4
ale_top_950_lp_metal,cell_area_um2,4382.22
ale_top_950_lp_metal,core_area_um2,23561.7
ale_top_950_lp_metal,die_area_um2,23914.8
ale_top_950_lp_metal,excepted_endpoints,670
ale_top_950_lp_metal,exceptions,10
ale_top_950_lp_metal,hold_slack_ns,0.006701
ale_top_950_lp_metal,max_delays_ns,1.05263
ale_top_950_lp_metal,period_ns,1.05263
ale_top_950_lp_metal,power_mw,30.1583
ale_top_950_lp_metal,setup_slack_ns,0.035723
ale_top_950_lp_metal,synth_cells,27456
ale_top_950_lp_metal,timed_endpoints,16622
ale_top_950_lp_metal,wire_length_um,265485
ale_top_950_metal,bench_latency_cycles,12
ale_top_950_metal,bench_peak_end_ns,10032.1
ale_top_950_metal,bench_peak_start_ns,7884.73
ale_top_950_metal,bench_samples_per_cycle,4
ale_top_950_metal,cell_area_um2,4376.93
ale_top_950_metal,core_area_um2,23561.7
ale_top_950_metal,die_area_um2,23914.8
ale_top_950_metal,excepted_endpoints,666
ale_top_950_metal,exceptions,10
ale_top_950_metal,hold_slack_ns,0.004551
ale_top_950_metal,max_delays_ns,1.05263
ale_top_950_metal,period_ns,1.05263
ale_top_950_metal,power_mw,32.5477
ale_top_950_metal,setup_slack_ns,0.100513
ale_top_950_metal,synth_cells,27327
ale_top_950_metal,timed_endpoints,16586
ale_top_950_metal,wire_length_um,266209
ale_top_950_spare,bench_latency_cycles,12
ale_top_950_spare,bench_peak_end_ns,10032.1
ale_top_950_spare,bench_peak_start_ns,7884.73
ale_top_950_spare,bench_samples_per_cycle,4
ale_top_950_spare,cell_area_um2,4376.93
ale_top_950_spare,core_area_um2,23561.7
ale_top_950_spare,die_area_um2,23914.8
ale_top_950_spare,excepted_endpoints,666
ale_top_950_spare,exceptions,10
ale_top_950_spare,hold_slack_ns,0.004558
ale_top_950_spare,max_delays_ns,1.05263
ale_top_950_spare,period_ns,1.05263
ale_top_950_spare,power_mw,32.5474
ale_top_950_spare,setup_slack_ns,0.100513
ale_top_950_spare,synth_cells,27341
ale_top_950_spare,timed_endpoints,16586
ale_top_950_spare,wire_length_um,266132
ale_top_eco1,bench_latency_cycles,12
ale_top_eco1,bench_peak_end_ns,8582.94
ale_top_eco1,bench_peak_start_ns,6182.94
ale_top_eco1,bench_samples_per_cycle,4
ale_top_eco1,cell_area_um2,4202.26
ale_top_eco1,core_area_um2,23561.7
ale_top_eco1,die_area_um2,23914.8
ale_top_eco1,excepted_endpoints,666
ale_top_eco1,exceptions,10
ale_top_eco1,hold_slack_ns,0.003401
ale_top_eco1,max_delays_ns,1.17647
ale_top_eco1,period_ns,1.17647
ale_top_eco1,power_mw,28.5093
ale_top_eco1,setup_slack_ns,0.023513
ale_top_eco1,synth_cells,26671
ale_top_eco1,timed_endpoints,16586
ale_top_eco1,wire_length_um,258977
ale_top_lp,bench_latency_cycles,12
ale_top_lp,bench_peak_end_ns,8582.94
ale_top_lp,bench_peak_start_ns,6182.94
ale_top_lp,bench_samples_per_cycle,4
ale_top_lp,cell_area_um2,4358.79
ale_top_lp,core_area_um2,23561.7
ale_top_lp,die_area_um2,23914.8
ale_top_lp,excepted_endpoints,666
ale_top_lp,exceptions,10
ale_top_lp,hold_slack_ns,0.007557
ale_top_lp,max_delays_ns,1.17647
ale_top_lp,period_ns,1.17647
ale_top_lp,power_mw,26.9286
ale_top_lp,setup_slack_ns,0.034037
ale_top_lp,synth_cells,28847
ale_top_lp,timed_endpoints,16622
ale_top_lp,wire_length_um,270421
ale_top_lp10,bench_latency_cycles,12
ale_top_lp10,bench_peak_end_ns,13565.3
ale_top_lp10,bench_peak_start_ns,11165.3
ale_top_lp10,bench_samples_per_cycle,4
ale_top_lp10,cell_area_um2,4521.29
ale_top_lp10,core_area_um2,23561.7
ale_top_lp10,die_area_um2,23914.8
ale_top_lp10,excepted_endpoints,673
ale_top_lp10,exceptions,12
ale_top_lp10,hold_slack_ns,0.007987
ale_top_lp10,max_delays_ns,1.7647
ale_top_lp10,period_ns,1.17647
ale_top_lp10,power_mw,26.964
ale_top_lp10,setup_slack_ns,0.035351
ale_top_lp10,synth_cells,30345
ale_top_lp10,timed_endpoints,17038
ale_top_lp10,wire_length_um,260939
ale_top_lp_metal,bench_latency_cycles,12
ale_top_lp_metal,bench_peak_end_ns,8582.94
ale_top_lp_metal,bench_peak_start_ns,6182.94
ale_top_lp_metal,bench_samples_per_cycle,4
ale_top_lp_metal,cell_area_um2,4358.79
ale_top_lp_metal,core_area_um2,23561.7
ale_top_lp_metal,die_area_um2,23914.8
ale_top_lp_metal,excepted_endpoints,670
ale_top_lp_metal,exceptions,10
ale_top_lp_metal,hold_slack_ns,0.007645
ale_top_lp_metal,max_delays_ns,1.17647
ale_top_lp_metal,period_ns,1.17647
ale_top_lp_metal,power_mw,26.9287
ale_top_lp_metal,setup_slack_ns,0.034037
ale_top_lp_metal,synth_cells,26845
ale_top_lp_metal,timed_endpoints,16622
ale_top_lp_metal,wire_length_um,270565
ale_top_metal,bench_latency_cycles,12
ale_top_metal,bench_peak_end_ns,8582.94
ale_top_metal,bench_peak_start_ns,6182.94
ale_top_metal,bench_samples_per_cycle,4
ale_top_metal,cell_area_um2,4275.92
ale_top_metal,core_area_um2,23561.7
ale_top_metal,die_area_um2,23914.8
ale_top_metal,excepted_endpoints,666
ale_top_metal,exceptions,10
ale_top_metal,hold_slack_ns,0.003317
ale_top_metal,max_delays_ns,1.17647
ale_top_metal,period_ns,1.17647
ale_top_metal,power_mw,28.5109
ale_top_metal,setup_slack_ns,0.023073
ale_top_metal,synth_cells,26754
ale_top_metal,timed_endpoints,16586
ale_top_metal,wire_length_um,259410
ale_top_spare,bench_latency_cycles,12
ale_top_spare,bench_peak_end_ns,8582.94
ale_top_spare,bench_peak_start_ns,6182.94
ale_top_spare,bench_samples_per_cycle,4
ale_top_spare,cell_area_um2,4275.92
ale_top_spare,core_area_um2,23561.7
ale_top_spare,die_area_um2,23914.8
ale_top_spare,excepted_endpoints,666
ale_top_spare,exceptions,10
ale_top_spare,hold_slack_ns,0.003404
ale_top_spare,max_delays_ns,1.17647
ale_top_spare,period_ns,1.17647
ale_top_spare,power_mw,28.5106
ale_top_spare,setup_slack_ns,0.023512
ale_top_spare,synth_cells,26671
ale_top_spare,timed_endpoints,16586
ale_top_spare,wire_length_um,259334
