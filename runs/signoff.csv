name,figure,value
nyeri_tse,bench_frame_cycles,183502
nyeri_tse,bench_mask_latency_cycles,183881
nyeri_tse,bench_passthrough_cycles,3
nyeri_tse,cell_area_um2,9813.58
nyeri_tse,core_area_um2,44435.6
nyeri_tse,die_area_um2,45388.9
nyeri_tse,excepted_endpoints,178
nyeri_tse,exceptions,9
nyeri_tse,hold_slack_ns,0.007907
nyeri_tse,max_delays_ns,0.943
nyeri_tse,period_ns,0.943
nyeri_tse,power_mw,31.1948
nyeri_tse,setup_slack_ns,0.011105
nyeri_tse,synth_cells,53553
nyeri_tse,timed_endpoints,63170
nyeri_tse,wire_length_um,498192
nyeri_tse_1200,bench_frame_cycles,183502
nyeri_tse_1200,bench_mask_latency_cycles,183881
nyeri_tse_1200,bench_passthrough_cycles,3
nyeri_tse_1200,cell_area_um2,9942.1
nyeri_tse_1200,core_area_um2,44435.6
nyeri_tse_1200,die_area_um2,45388.9
nyeri_tse_1200,excepted_endpoints,178
nyeri_tse_1200,exceptions,9
nyeri_tse_1200,hold_slack_ns,0.010363
nyeri_tse_1200,max_delays_ns,0.833
nyeri_tse_1200,period_ns,0.833
nyeri_tse_1200,power_mw,33.7566
nyeri_tse_1200,setup_slack_ns,0.011013
nyeri_tse_1200,synth_cells,54337
nyeri_tse_1200,timed_endpoints,63152
nyeri_tse_1200,wire_length_um,526420
nyeri_tse_compact,bench_frame_cycles,183502
nyeri_tse_compact,bench_mask_latency_cycles,183881
nyeri_tse_compact,bench_passthrough_cycles,3
nyeri_tse_compact,cell_area_um2,9902.47
nyeri_tse_compact,core_area_um2,34361.3
nyeri_tse_compact,die_area_um2,35212.7
nyeri_tse_compact,excepted_endpoints,178
nyeri_tse_compact,exceptions,9
nyeri_tse_compact,hold_slack_ns,0.011846
nyeri_tse_compact,max_delays_ns,0.943
nyeri_tse_compact,period_ns,0.943
nyeri_tse_compact,power_mw,31.4244
nyeri_tse_compact,setup_slack_ns,0.010979
nyeri_tse_compact,synth_cells,53553
nyeri_tse_compact,timed_endpoints,63215
nyeri_tse_compact,wire_length_um,489855
