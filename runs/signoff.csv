name,figure,value
tru,bench_loop_latency_cycles,101
tru,bench_pairs_per_kcycle,500
tru,cell_area_um2,9117.19
tru,core_area_um2,16312.1
tru,die_area_um2,17449.8
tru,excepted_endpoints,4
tru,exceptions,4
tru,hold_slack_ns,0.007433
tru,max_delays_ns,0.941
tru,period_ns,0.941
tru,power_mw,40.2199
tru,setup_slack_ns,0.048197
tru,synth_cells,51750
tru,timed_endpoints,63286
tru,wire_length_um,210255
tru_eco,bench_loop_latency_cycles,101
tru_eco,bench_pairs_per_kcycle,500
tru_eco,cell_area_um2,9117.19
tru_eco,core_area_um2,16312.1
tru_eco,die_area_um2,17449.8
tru_eco,excepted_endpoints,4
tru_eco,exceptions,4
tru_eco,hold_slack_ns,0.0075
tru_eco,max_delays_ns,0.941
tru_eco,period_ns,0.941
tru_eco,power_mw,40.1081
tru_eco,setup_slack_ns,0.028272
tru_eco,synth_cells,51750
tru_eco,timed_endpoints,63286
tru_eco,wire_length_um,210255
tru_fast,bench_loop_latency_cycles,101
tru_fast,bench_pairs_per_kcycle,500
tru_fast,cell_area_um2,9278.64
tru_fast,core_area_um2,16312.1
tru_fast,die_area_um2,17449.8
tru_fast,excepted_endpoints,4
tru_fast,exceptions,4
tru_fast,hold_slack_ns,0.005434
tru_fast,max_delays_ns,0.833
tru_fast,period_ns,0.833
tru_fast,power_mw,45.6705
tru_fast,setup_slack_ns,0.039761
tru_fast,synth_cells,52507
tru_fast,timed_endpoints,63586
tru_fast,wire_length_um,213921
tru_fast_eco,bench_loop_latency_cycles,101
tru_fast_eco,bench_pairs_per_kcycle,500
tru_fast_eco,cell_area_um2,9278.64
tru_fast_eco,core_area_um2,16312.1
tru_fast_eco,die_area_um2,17449.8
tru_fast_eco,excepted_endpoints,4
tru_fast_eco,exceptions,4
tru_fast_eco,hold_slack_ns,0.006785
tru_fast_eco,max_delays_ns,0.833
tru_fast_eco,period_ns,0.833
tru_fast_eco,power_mw,45.3507
tru_fast_eco,setup_slack_ns,0.028506
tru_fast_eco,synth_cells,52507
tru_fast_eco,timed_endpoints,63586
tru_fast_eco,wire_length_um,213921
tru_fast_live,bench_loop_latency_cycles,101
tru_fast_live,bench_pairs_per_kcycle,500
tru_fast_live,cell_area_um2,9524.02
tru_fast_live,core_area_um2,16312.1
tru_fast_live,die_area_um2,17449.8
tru_fast_live,excepted_endpoints,4
tru_fast_live,exceptions,4
tru_fast_live,hold_slack_ns,0.006786
tru_fast_live,max_delays_ns,0.833
tru_fast_live,period_ns,0.833
tru_fast_live,power_mw,45.4794
tru_fast_live,setup_slack_ns,0.0293
tru_fast_live,synth_cells,52727
tru_fast_live,timed_endpoints,63786
tru_fast_live,wire_length_um,227165
tru_fast_metal,bench_loop_latency_cycles,101
tru_fast_metal,bench_pairs_per_kcycle,500
tru_fast_metal,cell_area_um2,9361.45
tru_fast_metal,core_area_um2,16312.1
tru_fast_metal,die_area_um2,17449.8
tru_fast_metal,excepted_endpoints,4
tru_fast_metal,exceptions,4
tru_fast_metal,hold_slack_ns,0.006785
tru_fast_metal,max_delays_ns,0.833
tru_fast_metal,period_ns,0.833
tru_fast_metal,power_mw,45.3509
tru_fast_metal,setup_slack_ns,0.029318
tru_fast_metal,synth_cells,51861
tru_fast_metal,timed_endpoints,63586
tru_fast_metal,wire_length_um,214597
tru_fast_spare,bench_loop_latency_cycles,101
tru_fast_spare,bench_pairs_per_kcycle,500
tru_fast_spare,cell_area_um2,9361.45
tru_fast_spare,core_area_um2,16312.1
tru_fast_spare,die_area_um2,17449.8
tru_fast_spare,excepted_endpoints,4
tru_fast_spare,exceptions,4
tru_fast_spare,hold_slack_ns,0.006785
tru_fast_spare,max_delays_ns,0.833
tru_fast_spare,period_ns,0.833
tru_fast_spare,power_mw,45.3515
tru_fast_spare,setup_slack_ns,0.029619
tru_fast_spare,synth_cells,52507
tru_fast_spare,timed_endpoints,63586
tru_fast_spare,wire_length_um,214357
tru_live,bench_loop_latency_cycles,101
tru_live,bench_pairs_per_kcycle,500
tru_live,cell_area_um2,9431.28
tru_live,core_area_um2,16312.1
tru_live,die_area_um2,17449.8
tru_live,excepted_endpoints,4
tru_live,exceptions,4
tru_live,hold_slack_ns,0.006343
tru_live,max_delays_ns,0.941
tru_live,period_ns,0.941
tru_live,power_mw,39.8927
tru_live,setup_slack_ns,0.020637
tru_live,synth_cells,52727
tru_live,timed_endpoints,63786
tru_live,wire_length_um,229226
tru_lock,bench_loop_latency_cycles,101
tru_lock,bench_pairs_per_kcycle,500
tru_lock,cell_area_um2,9192.59
tru_lock,core_area_um2,16312.1
tru_lock,die_area_um2,17449.8
tru_lock,excepted_endpoints,4
tru_lock,exceptions,4
tru_lock,hold_slack_ns,0.006914
tru_lock,max_delays_ns,0.941
tru_lock,period_ns,0.941
tru_lock,power_mw,39.8042
tru_lock,setup_slack_ns,0.022654
tru_lock,synth_cells,52168
tru_lock,timed_endpoints,63586
tru_lock,wire_length_um,218236
tru_mend_fast,bench_loop_latency_cycles,101
tru_mend_fast,bench_pairs_per_kcycle,500
tru_mend_fast,cell_area_um2,9362.93
tru_mend_fast,core_area_um2,16312.1
tru_mend_fast,die_area_um2,17449.8
tru_mend_fast,excepted_endpoints,4
tru_mend_fast,exceptions,4
tru_mend_fast,hold_slack_ns,0.005484
tru_mend_fast,max_delays_ns,0.833
tru_mend_fast,period_ns,0.833
tru_mend_fast,power_mw,45.6346
tru_mend_fast,setup_slack_ns,0.036263
tru_mend_fast,synth_cells,52282
tru_mend_fast,timed_endpoints,63793
tru_mend_fast,wire_length_um,215418
tru_mend_fast_eco,bench_loop_latency_cycles,101
tru_mend_fast_eco,bench_pairs_per_kcycle,500
tru_mend_fast_eco,cell_area_um2,9362.93
tru_mend_fast_eco,core_area_um2,16312.1
tru_mend_fast_eco,die_area_um2,17449.8
tru_mend_fast_eco,excepted_endpoints,4
tru_mend_fast_eco,exceptions,4
tru_mend_fast_eco,hold_slack_ns,0.005169
tru_mend_fast_eco,max_delays_ns,0.833
tru_mend_fast_eco,period_ns,0.833
tru_mend_fast_eco,power_mw,45.3851
tru_mend_fast_eco,setup_slack_ns,0.032995
tru_mend_fast_eco,synth_cells,52282
tru_mend_fast_eco,timed_endpoints,63793
tru_mend_fast_eco,wire_length_um,215418
tru_mend_power,bench_loop_latency_cycles,101
tru_mend_power,bench_pairs_per_kcycle,500
tru_mend_power,cell_area_um2,9611.34
tru_mend_power,cell_power_mw,17.5841
tru_mend_power,core_area_um2,16312.1
tru_mend_power,die_area_um2,17449.8
tru_mend_power,excepted_endpoints,4
tru_mend_power,exceptions,4
tru_mend_power,hold_slack_ns,0.004551
tru_mend_power,max_delays_ns,0.941
tru_mend_power,period_ns,0.941
tru_mend_power,power_mw,36.7183
tru_mend_power,setup_slack_ns,0.044808
tru_mend_power,synth_cells,48760
tru_mend_power,timed_endpoints,64747
tru_mend_power,wire_length_um,228340
tru_mend_power_eco,bench_loop_latency_cycles,101
tru_mend_power_eco,bench_pairs_per_kcycle,500
tru_mend_power_eco,cell_area_um2,9611.34
tru_mend_power_eco,cell_power_mw,17.0382
tru_mend_power_eco,core_area_um2,16312.1
tru_mend_power_eco,die_area_um2,17449.8
tru_mend_power_eco,excepted_endpoints,4
tru_mend_power_eco,exceptions,4
tru_mend_power_eco,hold_slack_ns,0.004171
tru_mend_power_eco,max_delays_ns,0.941
tru_mend_power_eco,period_ns,0.941
tru_mend_power_eco,power_mw,36.1722
tru_mend_power_eco,setup_slack_ns,0.023428
tru_mend_power_eco,synth_cells,48760
tru_mend_power_eco,timed_endpoints,64747
tru_mend_power_eco,wire_length_um,228340
tru_metal,bench_loop_latency_cycles,101
tru_metal,bench_pairs_per_kcycle,500
tru_metal,cell_area_um2,9275.4
tru_metal,core_area_um2,16312.1
tru_metal,die_area_um2,17449.8
tru_metal,excepted_endpoints,4
tru_metal,exceptions,4
tru_metal,hold_slack_ns,0.006944
tru_metal,max_delays_ns,0.941
tru_metal,period_ns,0.941
tru_metal,power_mw,39.8046
tru_metal,setup_slack_ns,0.022462
tru_metal,synth_cells,51861
tru_metal,timed_endpoints,63586
tru_metal,wire_length_um,218896
tru_power,bench_loop_latency_cycles,101
tru_power,bench_pairs_per_kcycle,500
tru_power,cell_area_um2,9406.55
tru_power,cell_power_mw,16.8652
tru_power,core_area_um2,16312.1
tru_power,die_area_um2,17449.8
tru_power,excepted_endpoints,4
tru_power,exceptions,4
tru_power,hold_slack_ns,0.005006
tru_power,max_delays_ns,0.941
tru_power,period_ns,0.941
tru_power,power_mw,36.0033
tru_power,setup_slack_ns,0.052157
tru_power,synth_cells,48795
tru_power,timed_endpoints,64737
tru_power,wire_length_um,227640
tru_power_eco,bench_loop_latency_cycles,101
tru_power_eco,bench_pairs_per_kcycle,500
tru_power_eco,cell_area_um2,9406.55
tru_power_eco,cell_power_mw,16.707
tru_power_eco,core_area_um2,16312.1
tru_power_eco,die_area_um2,17449.8
tru_power_eco,excepted_endpoints,4
tru_power_eco,exceptions,4
tru_power_eco,hold_slack_ns,0.006712
tru_power_eco,max_delays_ns,0.941
tru_power_eco,period_ns,0.941
tru_power_eco,power_mw,35.8451
tru_power_eco,setup_slack_ns,0.033876
tru_power_eco,synth_cells,48795
tru_power_eco,timed_endpoints,64737
tru_power_eco,wire_length_um,227640
tru_spare,bench_loop_latency_cycles,101
tru_spare,bench_pairs_per_kcycle,500
tru_spare,cell_area_um2,9275.4
tru_spare,core_area_um2,16312.1
tru_spare,die_area_um2,17449.8
tru_spare,excepted_endpoints,4
tru_spare,exceptions,4
tru_spare,hold_slack_ns,0.006914
tru_spare,max_delays_ns,0.941
tru_spare,period_ns,0.941
tru_spare,power_mw,39.8051
tru_spare,setup_slack_ns,0.022603
tru_spare,synth_cells,52168
tru_spare,timed_endpoints,63586
tru_spare,wire_length_um,218672
