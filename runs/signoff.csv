name,figure,value
cashel_sfu,bench_cycles,12180
cashel_sfu,bench_latency_cycles,49
cashel_sfu,bench_reset_cases,798
cashel_sfu,bench_row_cycles,256
cashel_sfu,bench_traffic_end_ns,14087.9
cashel_sfu,bench_traffic_start_ns,11323.1
cashel_sfu,cell_area_um2,4177.71
cashel_sfu,core_area_um2,49517.8
cashel_sfu,die_area_um2,51498.2
cashel_sfu,excepted_endpoints,1340
cashel_sfu,exceptions,16
cashel_sfu,hold_slack_ns,0.0041
cashel_sfu,max_delays_ns,1.176
cashel_sfu,period_ns,1.176
cashel_sfu,power_mw,31.9075
cashel_sfu,setup_slack_ns,0.030748
cashel_sfu,synth_cells,19315
cashel_sfu,timed_endpoints,27564
cashel_sfu,wire_length_um,604407
cashel_sfu_900mhz,bench_cycles,12743
cashel_sfu_900mhz,bench_latency_cycles,49
cashel_sfu_900mhz,bench_reset_cases,858
cashel_sfu_900mhz,bench_rms_free_rows,5
cashel_sfu_900mhz,bench_rms_max_latency_cycles,49
cashel_sfu_900mhz,bench_rms_pairs,3
cashel_sfu_900mhz,bench_rms_row_cycles,256
cashel_sfu_900mhz,bench_rms_row_cycles_worst,256
cashel_sfu_900mhz,bench_rms_withheld_rows,9
cashel_sfu_900mhz,bench_row_cycles,256
cashel_sfu_900mhz,bench_traffic_end_ns,13934.7
cashel_sfu_900mhz,bench_traffic_start_ns,11322.8
cashel_sfu_900mhz,cell_area_um2,4404.5
cashel_sfu_900mhz,core_area_um2,49517.8
cashel_sfu_900mhz,die_area_um2,51498.2
cashel_sfu_900mhz,excepted_endpoints,1348
cashel_sfu_900mhz,exceptions,16
cashel_sfu_900mhz,hold_slack_ns,0.002971
cashel_sfu_900mhz,max_delays_ns,1.111
cashel_sfu_900mhz,period_ns,1.111
cashel_sfu_900mhz,power_mw,33.183
cashel_sfu_900mhz,setup_slack_ns,0.033071
cashel_sfu_900mhz,synth_cells,20042
cashel_sfu_900mhz,timed_endpoints,27588
cashel_sfu_900mhz,wire_length_um,605485
cashel_sfu_900mhz_eco2,bench_cycles,12743
cashel_sfu_900mhz_eco2,bench_latency_cycles,49
cashel_sfu_900mhz_eco2,bench_mode_refused,50
cashel_sfu_900mhz_eco2,bench_mode_refused_in_rst_n,4
cashel_sfu_900mhz_eco2,bench_mode_refused_timed,48
cashel_sfu_900mhz_eco2,bench_release_accesses,1
cashel_sfu_900mhz_eco2,bench_reset_cases,858
cashel_sfu_900mhz_eco2,bench_rms_free_rows,5
cashel_sfu_900mhz_eco2,bench_rms_max_latency_cycles,49
cashel_sfu_900mhz_eco2,bench_rms_pairs,3
cashel_sfu_900mhz_eco2,bench_rms_row_cycles,256
cashel_sfu_900mhz_eco2,bench_rms_row_cycles_worst,256
cashel_sfu_900mhz_eco2,bench_rms_withheld_rows,9
cashel_sfu_900mhz_eco2,bench_row_cycles,256
cashel_sfu_900mhz_eco2,bench_traffic_end_ns,13934.7
cashel_sfu_900mhz_eco2,bench_traffic_start_ns,11322.8
cashel_sfu_900mhz_eco2,cell_area_um2,4404.5
cashel_sfu_900mhz_eco2,core_area_um2,49517.8
cashel_sfu_900mhz_eco2,die_area_um2,51498.2
cashel_sfu_900mhz_eco2,excepted_endpoints,1348
cashel_sfu_900mhz_eco2,exceptions,16
cashel_sfu_900mhz_eco2,hold_slack_ns,0.002971
cashel_sfu_900mhz_eco2,max_delays_ns,1.111
cashel_sfu_900mhz_eco2,period_ns,1.111
cashel_sfu_900mhz_eco2,power_mw,33.183
cashel_sfu_900mhz_eco2,setup_slack_ns,0.033071
cashel_sfu_900mhz_eco2,synth_cells,19925
cashel_sfu_900mhz_eco2,timed_endpoints,27588
cashel_sfu_900mhz_eco2,wire_length_um,605501
cashel_sfu_900mhz_eco3,bench_cycles,12743
cashel_sfu_900mhz_eco3,bench_latency_cycles,49
cashel_sfu_900mhz_eco3,bench_mode_refused,50
cashel_sfu_900mhz_eco3,bench_mode_refused_in_rst_n,4
cashel_sfu_900mhz_eco3,bench_mode_refused_timed,48
cashel_sfu_900mhz_eco3,bench_parameter_rows_latency_rows,16
cashel_sfu_900mhz_eco3,bench_parameter_rows_latency_worst,53
cashel_sfu_900mhz_eco3,bench_port_rst_cfg_n_falls,30
cashel_sfu_900mhz_eco3,bench_port_rst_cfg_n_falls_cfg_error,15
cashel_sfu_900mhz_eco3,bench_port_rst_cfg_n_falls_cfg_rdata,15
cashel_sfu_900mhz_eco3,bench_port_rst_n_falls,30
cashel_sfu_900mhz_eco3,bench_port_rst_n_falls_out_valid,20
cashel_sfu_900mhz_eco3,bench_release_accesses,1
cashel_sfu_900mhz_eco3,bench_reset_cases,858
cashel_sfu_900mhz_eco3,bench_rms_free_rows,5
cashel_sfu_900mhz_eco3,bench_rms_max_latency_cycles,49
cashel_sfu_900mhz_eco3,bench_rms_pairs,3
cashel_sfu_900mhz_eco3,bench_rms_row_cycles,256
cashel_sfu_900mhz_eco3,bench_rms_row_cycles_worst,256
cashel_sfu_900mhz_eco3,bench_rms_withheld_rows,9
cashel_sfu_900mhz_eco3,bench_row_cycles,256
cashel_sfu_900mhz_eco3,bench_traffic_end_ns,13934.7
cashel_sfu_900mhz_eco3,bench_traffic_start_ns,11322.8
cashel_sfu_900mhz_eco3,cell_area_um2,4106.56
cashel_sfu_900mhz_eco3,core_area_um2,49517.8
cashel_sfu_900mhz_eco3,die_area_um2,51498.2
cashel_sfu_900mhz_eco3,excepted_endpoints,1348
cashel_sfu_900mhz_eco3,exceptions,16
cashel_sfu_900mhz_eco3,hold_slack_ns,0.001448
cashel_sfu_900mhz_eco3,max_delays_ns,1.111
cashel_sfu_900mhz_eco3,period_ns,1.111
cashel_sfu_900mhz_eco3,power_mw,32.9822
cashel_sfu_900mhz_eco3,setup_slack_ns,0.035014
cashel_sfu_900mhz_eco3,synth_cells,19654
cashel_sfu_900mhz_eco3,timed_endpoints,27504
cashel_sfu_900mhz_eco3,wire_length_um,539647
cashel_sfu_900mhz_eco4,bench_cycles,12743
cashel_sfu_900mhz_eco4,bench_latency_cycles,49
cashel_sfu_900mhz_eco4,bench_mode_refused,50
cashel_sfu_900mhz_eco4,bench_mode_refused_in_rst_n,4
cashel_sfu_900mhz_eco4,bench_mode_refused_timed,48
cashel_sfu_900mhz_eco4,bench_parameter_rows_latency_rows,16
cashel_sfu_900mhz_eco4,bench_parameter_rows_latency_worst,49
cashel_sfu_900mhz_eco4,bench_parameter_stream_cycles_layer_norm_1,3072
cashel_sfu_900mhz_eco4,bench_parameter_stream_cycles_layer_norm_2,3072
cashel_sfu_900mhz_eco4,bench_parameter_stream_cycles_layer_norm_4,3072
cashel_sfu_900mhz_eco4,bench_parameter_stream_cycles_layer_norm_beta_1,3123
cashel_sfu_900mhz_eco4,bench_parameter_stream_cycles_layer_norm_from_reset,1792
cashel_sfu_900mhz_eco4,bench_parameter_stream_cycles_layer_norm_gamma_2,3101
cashel_sfu_900mhz_eco4,bench_parameter_stream_cycles_rms_1,3072
cashel_sfu_900mhz_eco4,bench_parameter_stream_cycles_rms_2,3072
cashel_sfu_900mhz_eco4,bench_parameter_stream_cycles_rms_4,3072
cashel_sfu_900mhz_eco4,bench_parameter_stream_cycles_rms_gamma_1,3123
cashel_sfu_900mhz_eco4,bench_parameter_stream_latency_worst,53
cashel_sfu_900mhz_eco4,bench_parameter_stream_row_cycles_layer_norm_1,256
cashel_sfu_900mhz_eco4,bench_parameter_stream_row_cycles_layer_norm_2,256
cashel_sfu_900mhz_eco4,bench_parameter_stream_row_cycles_layer_norm_4,256
cashel_sfu_900mhz_eco4,bench_parameter_stream_row_cycles_layer_norm_beta_1,260.25
cashel_sfu_900mhz_eco4,bench_parameter_stream_row_cycles_layer_norm_from_reset,256
cashel_sfu_900mhz_eco4,bench_parameter_stream_row_cycles_layer_norm_gamma_2,258.42
cashel_sfu_900mhz_eco4,bench_parameter_stream_row_cycles_rms_1,256
cashel_sfu_900mhz_eco4,bench_parameter_stream_row_cycles_rms_2,256
cashel_sfu_900mhz_eco4,bench_parameter_stream_row_cycles_rms_4,256
cashel_sfu_900mhz_eco4,bench_parameter_stream_row_cycles_rms_gamma_1,260.25
cashel_sfu_900mhz_eco4,bench_port_rst_cfg_n_falls,30
cashel_sfu_900mhz_eco4,bench_port_rst_cfg_n_falls_cfg_error,15
cashel_sfu_900mhz_eco4,bench_port_rst_cfg_n_falls_cfg_rdata,15
cashel_sfu_900mhz_eco4,bench_port_rst_n_falls,30
cashel_sfu_900mhz_eco4,bench_port_rst_n_falls_out_valid,20
cashel_sfu_900mhz_eco4,bench_release_accesses,1
cashel_sfu_900mhz_eco4,bench_reset_cases,858
cashel_sfu_900mhz_eco4,bench_rms_free_rows,5
cashel_sfu_900mhz_eco4,bench_rms_max_latency_cycles,49
cashel_sfu_900mhz_eco4,bench_rms_pairs,3
cashel_sfu_900mhz_eco4,bench_rms_row_cycles,256
cashel_sfu_900mhz_eco4,bench_rms_row_cycles_worst,256
cashel_sfu_900mhz_eco4,bench_rms_withheld_rows,9
cashel_sfu_900mhz_eco4,bench_row_cycles,256
cashel_sfu_900mhz_eco4,bench_traffic_end_ns,13934.7
cashel_sfu_900mhz_eco4,bench_traffic_start_ns,11322.8
cashel_sfu_900mhz_eco4,cell_area_um2,4619.06
cashel_sfu_900mhz_eco4,core_area_um2,49517.8
cashel_sfu_900mhz_eco4,die_area_um2,51498.2
cashel_sfu_900mhz_eco4,excepted_endpoints,1348
cashel_sfu_900mhz_eco4,exceptions,16
cashel_sfu_900mhz_eco4,hold_slack_ns,0.005499
cashel_sfu_900mhz_eco4,max_delays_ns,1.111
cashel_sfu_900mhz_eco4,period_ns,1.111
cashel_sfu_900mhz_eco4,power_mw,33.3442
cashel_sfu_900mhz_eco4,setup_slack_ns,0.032925
cashel_sfu_900mhz_eco4,synth_cells,21333
cashel_sfu_900mhz_eco4,timed_endpoints,29418
cashel_sfu_900mhz_eco4,wire_length_um,626466
cashel_sfu_900mhz_eco5,bench_cycles,12743
cashel_sfu_900mhz_eco5,bench_latency_cycles,49
cashel_sfu_900mhz_eco5,bench_mode_refused,50
cashel_sfu_900mhz_eco5,bench_mode_refused_in_rst_n,4
cashel_sfu_900mhz_eco5,bench_mode_refused_timed,48
cashel_sfu_900mhz_eco5,bench_parameter_rows_latency_rows,16
cashel_sfu_900mhz_eco5,bench_parameter_rows_latency_worst,49
cashel_sfu_900mhz_eco5,bench_parameter_stream_cycles_layer_norm_1,3072
cashel_sfu_900mhz_eco5,bench_parameter_stream_cycles_layer_norm_2,3072
cashel_sfu_900mhz_eco5,bench_parameter_stream_cycles_layer_norm_4,3072
cashel_sfu_900mhz_eco5,bench_parameter_stream_cycles_layer_norm_beta_1,3072
cashel_sfu_900mhz_eco5,bench_parameter_stream_cycles_layer_norm_from_reset,1792
cashel_sfu_900mhz_eco5,bench_parameter_stream_cycles_layer_norm_gamma_2,3072
cashel_sfu_900mhz_eco5,bench_parameter_stream_cycles_rms_1,3072
cashel_sfu_900mhz_eco5,bench_parameter_stream_cycles_rms_2,3072
cashel_sfu_900mhz_eco5,bench_parameter_stream_cycles_rms_4,3072
cashel_sfu_900mhz_eco5,bench_parameter_stream_cycles_rms_gamma_1,3072
cashel_sfu_900mhz_eco5,bench_parameter_stream_cycles_rms_gamma_4,3840
cashel_sfu_900mhz_eco5,bench_parameter_stream_latency_worst,53
cashel_sfu_900mhz_eco5,bench_parameter_stream_row_cycles_layer_norm_1,256
cashel_sfu_900mhz_eco5,bench_parameter_stream_row_cycles_layer_norm_2,256
cashel_sfu_900mhz_eco5,bench_parameter_stream_row_cycles_layer_norm_4,256
cashel_sfu_900mhz_eco5,bench_parameter_stream_row_cycles_layer_norm_beta_1,256
cashel_sfu_900mhz_eco5,bench_parameter_stream_row_cycles_layer_norm_from_reset,256
cashel_sfu_900mhz_eco5,bench_parameter_stream_row_cycles_layer_norm_gamma_2,256
cashel_sfu_900mhz_eco5,bench_parameter_stream_row_cycles_rms_1,256
cashel_sfu_900mhz_eco5,bench_parameter_stream_row_cycles_rms_2,256
cashel_sfu_900mhz_eco5,bench_parameter_stream_row_cycles_rms_4,256
cashel_sfu_900mhz_eco5,bench_parameter_stream_row_cycles_rms_gamma_1,256
cashel_sfu_900mhz_eco5,bench_parameter_stream_row_cycles_rms_gamma_4,256
cashel_sfu_900mhz_eco5,bench_port_rst_cfg_n_falls,30
cashel_sfu_900mhz_eco5,bench_port_rst_cfg_n_falls_cfg_error,15
cashel_sfu_900mhz_eco5,bench_port_rst_cfg_n_falls_cfg_rdata,15
cashel_sfu_900mhz_eco5,bench_port_rst_n_falls,30
cashel_sfu_900mhz_eco5,bench_port_rst_n_falls_out_valid,20
cashel_sfu_900mhz_eco5,bench_release_accesses,1
cashel_sfu_900mhz_eco5,bench_reset_cases,858
cashel_sfu_900mhz_eco5,bench_rms_free_rows,5
cashel_sfu_900mhz_eco5,bench_rms_max_latency_cycles,49
cashel_sfu_900mhz_eco5,bench_rms_pairs,3
cashel_sfu_900mhz_eco5,bench_rms_row_cycles,256
cashel_sfu_900mhz_eco5,bench_rms_row_cycles_worst,256
cashel_sfu_900mhz_eco5,bench_rms_withheld_rows,9
cashel_sfu_900mhz_eco5,bench_row_cycles,256
cashel_sfu_900mhz_eco5,bench_traffic_end_ns,13934.7
cashel_sfu_900mhz_eco5,bench_traffic_start_ns,11322.8
cashel_sfu_900mhz_eco5,cell_area_um2,4951.88
cashel_sfu_900mhz_eco5,core_area_um2,49517.8
cashel_sfu_900mhz_eco5,die_area_um2,51498.2
cashel_sfu_900mhz_eco5,excepted_endpoints,1348
cashel_sfu_900mhz_eco5,exceptions,16
cashel_sfu_900mhz_eco5,hold_slack_ns,0.001206
cashel_sfu_900mhz_eco5,max_delays_ns,1.111
cashel_sfu_900mhz_eco5,period_ns,1.111
cashel_sfu_900mhz_eco5,power_mw,33.4568
cashel_sfu_900mhz_eco5,setup_slack_ns,0.022484
cashel_sfu_900mhz_eco5,synth_cells,22693
cashel_sfu_900mhz_eco5,timed_endpoints,29882
cashel_sfu_900mhz_eco5,wire_length_um,676686
cashel_sfu_eco1,bench_cycles,12180
cashel_sfu_eco1,bench_latency_cycles,49
cashel_sfu_eco1,bench_reset_cases,798
cashel_sfu_eco1,bench_rms_free_rows,5
cashel_sfu_eco1,bench_rms_max_latency_cycles,49
cashel_sfu_eco1,bench_rms_pairs,3
cashel_sfu_eco1,bench_rms_row_cycles,256
cashel_sfu_eco1,bench_rms_row_cycles_worst,256
cashel_sfu_eco1,bench_rms_withheld_rows,9
cashel_sfu_eco1,bench_row_cycles,256
cashel_sfu_eco1,bench_traffic_end_ns,14087.9
cashel_sfu_eco1,bench_traffic_start_ns,11323.1
cashel_sfu_eco1,cell_area_um2,4188.05
cashel_sfu_eco1,core_area_um2,49517.8
cashel_sfu_eco1,die_area_um2,51498.2
cashel_sfu_eco1,excepted_endpoints,1348
cashel_sfu_eco1,exceptions,16
cashel_sfu_eco1,hold_slack_ns,0.004098
cashel_sfu_eco1,max_delays_ns,1.176
cashel_sfu_eco1,period_ns,1.176
cashel_sfu_eco1,power_mw,31.9108
cashel_sfu_eco1,setup_slack_ns,0.022646
cashel_sfu_eco1,synth_cells,19413
cashel_sfu_eco1,timed_endpoints,27588
cashel_sfu_eco1,wire_length_um,605719
cashel_sfu_eco3,bench_cycles,12180
cashel_sfu_eco3,bench_latency_cycles,49
cashel_sfu_eco3,bench_parameter_rows_latency_rows,16
cashel_sfu_eco3,bench_parameter_rows_latency_worst,53
cashel_sfu_eco3,bench_port_rst_cfg_n_falls,30
cashel_sfu_eco3,bench_port_rst_cfg_n_falls_cfg_error,15
cashel_sfu_eco3,bench_port_rst_cfg_n_falls_cfg_rdata,15
cashel_sfu_eco3,bench_port_rst_n_falls,30
cashel_sfu_eco3,bench_port_rst_n_falls_out_valid,20
cashel_sfu_eco3,bench_reset_cases,798
cashel_sfu_eco3,bench_rms_free_rows,5
cashel_sfu_eco3,bench_rms_max_latency_cycles,49
cashel_sfu_eco3,bench_rms_pairs,3
cashel_sfu_eco3,bench_rms_row_cycles,256
cashel_sfu_eco3,bench_rms_row_cycles_worst,256
cashel_sfu_eco3,bench_rms_withheld_rows,9
cashel_sfu_eco3,bench_row_cycles,256
cashel_sfu_eco3,bench_traffic_end_ns,14087.9
cashel_sfu_eco3,bench_traffic_start_ns,11323.1
cashel_sfu_eco3,cell_area_um2,4042.12
cashel_sfu_eco3,core_area_um2,49517.8
cashel_sfu_eco3,die_area_um2,51498.2
cashel_sfu_eco3,excepted_endpoints,1348
cashel_sfu_eco3,exceptions,16
cashel_sfu_eco3,hold_slack_ns,0.003802
cashel_sfu_eco3,max_delays_ns,1.176
cashel_sfu_eco3,period_ns,1.176
cashel_sfu_eco3,power_mw,31.573
cashel_sfu_eco3,setup_slack_ns,0.021215
cashel_sfu_eco3,synth_cells,18899
cashel_sfu_eco3,timed_endpoints,27504
cashel_sfu_eco3,wire_length_um,544223
cashel_sfu_eco4,bench_cycles,12180
cashel_sfu_eco4,bench_latency_cycles,49
cashel_sfu_eco4,bench_parameter_rows_latency_rows,16
cashel_sfu_eco4,bench_parameter_rows_latency_worst,49
cashel_sfu_eco4,bench_parameter_stream_cycles_layer_norm_1,3072
cashel_sfu_eco4,bench_parameter_stream_cycles_layer_norm_2,3072
cashel_sfu_eco4,bench_parameter_stream_cycles_layer_norm_4,3072
cashel_sfu_eco4,bench_parameter_stream_cycles_layer_norm_beta_1,3123
cashel_sfu_eco4,bench_parameter_stream_cycles_layer_norm_from_reset,1792
cashel_sfu_eco4,bench_parameter_stream_cycles_layer_norm_gamma_2,3101
cashel_sfu_eco4,bench_parameter_stream_cycles_rms_1,3072
cashel_sfu_eco4,bench_parameter_stream_cycles_rms_2,3072
cashel_sfu_eco4,bench_parameter_stream_cycles_rms_4,3072
cashel_sfu_eco4,bench_parameter_stream_cycles_rms_gamma_1,3123
cashel_sfu_eco4,bench_parameter_stream_latency_worst,53
cashel_sfu_eco4,bench_parameter_stream_row_cycles_layer_norm_1,256
cashel_sfu_eco4,bench_parameter_stream_row_cycles_layer_norm_2,256
cashel_sfu_eco4,bench_parameter_stream_row_cycles_layer_norm_4,256
cashel_sfu_eco4,bench_parameter_stream_row_cycles_layer_norm_beta_1,260.25
cashel_sfu_eco4,bench_parameter_stream_row_cycles_layer_norm_from_reset,256
cashel_sfu_eco4,bench_parameter_stream_row_cycles_layer_norm_gamma_2,258.42
cashel_sfu_eco4,bench_parameter_stream_row_cycles_rms_1,256
cashel_sfu_eco4,bench_parameter_stream_row_cycles_rms_2,256
cashel_sfu_eco4,bench_parameter_stream_row_cycles_rms_4,256
cashel_sfu_eco4,bench_parameter_stream_row_cycles_rms_gamma_1,260.25
cashel_sfu_eco4,bench_port_rst_cfg_n_falls,30
cashel_sfu_eco4,bench_port_rst_cfg_n_falls_cfg_error,15
cashel_sfu_eco4,bench_port_rst_cfg_n_falls_cfg_rdata,15
cashel_sfu_eco4,bench_port_rst_n_falls,30
cashel_sfu_eco4,bench_port_rst_n_falls_out_valid,20
cashel_sfu_eco4,bench_reset_cases,798
cashel_sfu_eco4,bench_rms_free_rows,5
cashel_sfu_eco4,bench_rms_max_latency_cycles,49
cashel_sfu_eco4,bench_rms_pairs,3
cashel_sfu_eco4,bench_rms_row_cycles,256
cashel_sfu_eco4,bench_rms_row_cycles_worst,256
cashel_sfu_eco4,bench_rms_withheld_rows,9
cashel_sfu_eco4,bench_row_cycles,256
cashel_sfu_eco4,bench_traffic_end_ns,14087.9
cashel_sfu_eco4,bench_traffic_start_ns,11323.1
cashel_sfu_eco4,cell_area_um2,4596.04
cashel_sfu_eco4,core_area_um2,49517.8
cashel_sfu_eco4,die_area_um2,51498.2
cashel_sfu_eco4,excepted_endpoints,1348
cashel_sfu_eco4,exceptions,16
cashel_sfu_eco4,hold_slack_ns,0.001488
cashel_sfu_eco4,max_delays_ns,1.176
cashel_sfu_eco4,period_ns,1.176
cashel_sfu_eco4,power_mw,32.0594
cashel_sfu_eco4,setup_slack_ns,0.029045
cashel_sfu_eco4,synth_cells,21100
cashel_sfu_eco4,timed_endpoints,29418
cashel_sfu_eco4,wire_length_um,637484
cashel_sfu_eco5,bench_cycles,12180
cashel_sfu_eco5,bench_latency_cycles,49
cashel_sfu_eco5,bench_parameter_rows_latency_rows,16
cashel_sfu_eco5,bench_parameter_rows_latency_worst,49
cashel_sfu_eco5,bench_parameter_stream_cycles_layer_norm_1,3072
cashel_sfu_eco5,bench_parameter_stream_cycles_layer_norm_2,3072
cashel_sfu_eco5,bench_parameter_stream_cycles_layer_norm_4,3072
cashel_sfu_eco5,bench_parameter_stream_cycles_layer_norm_beta_1,3072
cashel_sfu_eco5,bench_parameter_stream_cycles_layer_norm_from_reset,1792
cashel_sfu_eco5,bench_parameter_stream_cycles_layer_norm_gamma_2,3072
cashel_sfu_eco5,bench_parameter_stream_cycles_rms_1,3072
cashel_sfu_eco5,bench_parameter_stream_cycles_rms_2,3072
cashel_sfu_eco5,bench_parameter_stream_cycles_rms_4,3072
cashel_sfu_eco5,bench_parameter_stream_cycles_rms_gamma_1,3072
cashel_sfu_eco5,bench_parameter_stream_cycles_rms_gamma_4,3840
cashel_sfu_eco5,bench_parameter_stream_latency_worst,53
cashel_sfu_eco5,bench_parameter_stream_row_cycles_layer_norm_1,256
cashel_sfu_eco5,bench_parameter_stream_row_cycles_layer_norm_2,256
cashel_sfu_eco5,bench_parameter_stream_row_cycles_layer_norm_4,256
cashel_sfu_eco5,bench_parameter_stream_row_cycles_layer_norm_beta_1,256
cashel_sfu_eco5,bench_parameter_stream_row_cycles_layer_norm_from_reset,256
cashel_sfu_eco5,bench_parameter_stream_row_cycles_layer_norm_gamma_2,256
cashel_sfu_eco5,bench_parameter_stream_row_cycles_rms_1,256
cashel_sfu_eco5,bench_parameter_stream_row_cycles_rms_2,256
cashel_sfu_eco5,bench_parameter_stream_row_cycles_rms_4,256
cashel_sfu_eco5,bench_parameter_stream_row_cycles_rms_gamma_1,256
cashel_sfu_eco5,bench_parameter_stream_row_cycles_rms_gamma_4,256
cashel_sfu_eco5,bench_port_rst_cfg_n_falls,30
cashel_sfu_eco5,bench_port_rst_cfg_n_falls_cfg_error,15
cashel_sfu_eco5,bench_port_rst_cfg_n_falls_cfg_rdata,15
cashel_sfu_eco5,bench_port_rst_n_falls,30
cashel_sfu_eco5,bench_port_rst_n_falls_out_valid,20
cashel_sfu_eco5,bench_reset_cases,798
cashel_sfu_eco5,bench_rms_free_rows,5
cashel_sfu_eco5,bench_rms_max_latency_cycles,49
cashel_sfu_eco5,bench_rms_pairs,3
cashel_sfu_eco5,bench_rms_row_cycles,256
cashel_sfu_eco5,bench_rms_row_cycles_worst,256
cashel_sfu_eco5,bench_rms_withheld_rows,9
cashel_sfu_eco5,bench_row_cycles,256
cashel_sfu_eco5,bench_traffic_end_ns,14087.9
cashel_sfu_eco5,bench_traffic_start_ns,11323.1
cashel_sfu_eco5,cell_area_um2,4806.97
cashel_sfu_eco5,core_area_um2,49517.8
cashel_sfu_eco5,die_area_um2,51498.2
cashel_sfu_eco5,excepted_endpoints,1348
cashel_sfu_eco5,exceptions,16
cashel_sfu_eco5,hold_slack_ns,0.006193
cashel_sfu_eco5,max_delays_ns,1.176
cashel_sfu_eco5,period_ns,1.176
cashel_sfu_eco5,power_mw,32.0693
cashel_sfu_eco5,setup_slack_ns,0.020093
cashel_sfu_eco5,synth_cells,22195
cashel_sfu_eco5,timed_endpoints,29882
cashel_sfu_eco5,wire_length_um,680377
sfu_tile,bench_cycles,12180
sfu_tile,bench_latency_cycles,49
sfu_tile,bench_row_cycles,256
sfu_tile,bench_traffic_end_ns,14087.9
sfu_tile,bench_traffic_start_ns,11323.1
sfu_tile,cell_area_um2,2231.02
sfu_tile,core_area_um2,3493.89
sfu_tile,die_area_um2,3761.23
sfu_tile,excepted_endpoints,0
sfu_tile,exceptions,2
sfu_tile,hold_slack_ns,0.003908
sfu_tile,period_ns,1.176
sfu_tile,power_mw,0.839809
sfu_tile,setup_slack_ns,0.028208
sfu_tile,synth_cells,11960
sfu_tile,timed_endpoints,11884
sfu_tile,wire_length_um,71010.2
sfu_tile_900mhz,bench_cycles,12743
sfu_tile_900mhz,bench_latency_cycles,49
sfu_tile_900mhz,bench_row_cycles,256
sfu_tile_900mhz,bench_traffic_end_ns,13934.7
sfu_tile_900mhz,bench_traffic_start_ns,11322.8
sfu_tile_900mhz,cell_area_um2,2290.52
sfu_tile_900mhz,core_area_um2,3493.89
sfu_tile_900mhz,die_area_um2,3761.23
sfu_tile_900mhz,excepted_endpoints,0
sfu_tile_900mhz,exceptions,2
sfu_tile_900mhz,hold_slack_ns,0.003633
sfu_tile_900mhz,period_ns,1.111
sfu_tile_900mhz,power_mw,0.900457
sfu_tile_900mhz,setup_slack_ns,0.027478
sfu_tile_900mhz,synth_cells,12103
sfu_tile_900mhz,timed_endpoints,11884
sfu_tile_900mhz,wire_length_um,71381.2
