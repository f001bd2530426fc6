name,figure,value
spr,bench_frame_hz,61.68
spr,bench_latency_cycles,740
spr,bench_line_period_cycles,728
spr,bench_pixels_per_cycle,2
spr,bench_power_from_ns,1153.3
spr,bench_power_to_ns,64690.8
spr,cell_area_um2,659707
spr,core_area_um2,2.03138e+06
spr,die_area_um2,2.09544e+06
spr,excepted_endpoints,5042
spr,exceptions,16
spr,hold_slack_ns,0.060942
spr,max_delays_ns,8
spr,period_ns,8.695
spr,power_mw,44.8253
spr,setup_slack_ns,0.961665
spr,synth_cells,40639
spr,timed_endpoints,19996
spr,wire_length_um,2.34282e+06
spr_140,bench_frame_hz,61.68
spr_140,bench_latency_cycles,740
spr_140,bench_line_period_cycles,728
spr_140,bench_pixels_per_cycle,2
spr_140,bench_power_from_ns,1153.3
spr_140,bench_power_to_ns,53343.6
spr_140,cell_area_um2,682378
spr_140,core_area_um2,2.03138e+06
spr_140,die_area_um2,2.09544e+06
spr_140,excepted_endpoints,9449
spr_140,exceptions,15
spr_140,frame_hz_1440x3120_140mhz,61.6159
spr_140,hold_slack_ns,0.069255
spr_140,max_delays_ns,7
spr_140,period_ns,7.142
spr_140,power_mw,65.9047
spr_140,setup_slack_ns,0.332048
spr_140,synth_cells,41588
spr_140,timed_endpoints,24621
spr_140,wire_length_um,2.32318e+06
spr_compact,bench_frame_hz,61.68
spr_compact,bench_latency_cycles,740
spr_compact,bench_line_period_cycles,728
spr_compact,bench_pixels_per_cycle,2
spr_compact,bench_power_from_ns,1153.3
spr_compact,bench_power_to_ns,53343.6
spr_compact,cell_area_um2,685390
spr_compact,core_area_um2,1.561e+06
spr_compact,die_area_um2,1.61729e+06
spr_compact,excepted_endpoints,9372
spr_compact,exceptions,15
spr_compact,frame_hz_1440x3120_140mhz,61.6159
spr_compact,hold_slack_ns,0.063339
spr_compact,max_delays_ns,7
spr_compact,period_ns,7.142
spr_compact,power_mw,65.188
spr_compact,setup_slack_ns,0.321887
spr_compact,synth_cells,41588
spr_compact,timed_endpoints,24390
spr_compact,wire_length_um,2.32583e+06
spr_eco,bench_frame_hz,61.68
spr_eco,bench_latency_cycles,740
spr_eco,bench_line_period_cycles,728
spr_eco,bench_pixels_per_cycle,2
spr_eco,bench_power_from_ns,1153.3
spr_eco,bench_power_to_ns,64690.8
spr_eco,cell_area_um2,662015
spr_eco,core_area_um2,2.03138e+06
spr_eco,die_area_um2,2.09544e+06
spr_eco,excepted_endpoints,5076
spr_eco,exceptions,16
spr_eco,hold_slack_ns,0.040965
spr_eco,max_delays_ns,8
spr_eco,period_ns,8.695
spr_eco,power_mw,52.9115
spr_eco,setup_slack_ns,0.721871
spr_eco,synth_cells,40788
spr_eco,timed_endpoints,20094
spr_eco,wire_length_um,2.39184e+06
spr_metal,bench_frame_hz,61.68
spr_metal,bench_latency_cycles,740
spr_metal,bench_line_period_cycles,728
spr_metal,bench_pixels_per_cycle,2
spr_metal,bench_power_from_ns,1153.3
spr_metal,bench_power_to_ns,64690.8
spr_metal,cell_area_um2,673511
spr_metal,core_area_um2,2.03138e+06
spr_metal,die_area_um2,2.09544e+06
spr_metal,excepted_endpoints,5084
spr_metal,exceptions,16
spr_metal,hold_slack_ns,0.040951
spr_metal,max_delays_ns,8
spr_metal,period_ns,8.695
spr_metal,power_mw,52.9223
spr_metal,setup_slack_ns,0.712547
spr_metal,synth_cells,40755
spr_metal,timed_endpoints,20102
spr_metal,wire_length_um,2.39919e+06
spr_spares,bench_frame_hz,61.68
spr_spares,bench_latency_cycles,740
spr_spares,bench_line_period_cycles,728
spr_spares,bench_pixels_per_cycle,2
spr_spares,bench_power_from_ns,1153.3
spr_spares,bench_power_to_ns,64690.8
spr_spares,cell_area_um2,673511
spr_spares,core_area_um2,2.03138e+06
spr_spares,die_area_um2,2.09544e+06
spr_spares,excepted_endpoints,5076
spr_spares,exceptions,16
spr_spares,hold_slack_ns,0.04096
spr_spares,max_delays_ns,8
spr_spares,period_ns,8.695
spr_spares,power_mw,52.9161
spr_spares,setup_slack_ns,0.71357
spr_spares,synth_cells,40788
spr_spares,timed_endpoints,20094
spr_spares,wire_length_um,2.39793e+06
spr_wide,bench_frame_hz,63.04
spr_wide,bench_latency_cycles,1300
spr_wide,bench_line_period_cycles,1288
spr_wide,bench_line_width_pixels,2560
spr_wide,bench_pixels_per_cycle,2
spr_wide,bench_power_from_ns,1153.3
spr_wide,bench_power_to_ns,100434
spr_wide,cell_area_um2,684370
spr_wide,core_area_um2,2.1455e+06
spr_wide,die_area_um2,2.21141e+06
spr_wide,excepted_endpoints,9385
spr_wide,exceptions,15
spr_wide,frame_hz_2560x1600_130mhz,63.0425
spr_wide,hold_slack_ns,0.0447
spr_wide,max_delays_ns,7
spr_wide,period_ns,7.692
spr_wide,power_mw,67.4042
spr_wide,setup_slack_ns,0.283493
spr_wide,synth_cells,41124
spr_wide,timed_endpoints,24435
spr_wide,wire_length_um,2.41126e+06
spr_wide,workload_blanking_cycles,8
spr_wide_lp,bench_frame_hz,63.04
spr_wide_lp,bench_latency_cycles,1300
spr_wide_lp,bench_line_period_cycles,1288
spr_wide_lp,bench_line_width_pixels,2560
spr_wide_lp,bench_pixels_per_cycle,2
spr_wide_lp,bench_power_from_ns,1153.3
spr_wide_lp,bench_power_to_ns,100434
spr_wide_lp,cell_area_um2,703060
spr_wide_lp,cell_power_mw,39.5411
spr_wide_lp,core_area_um2,2.1455e+06
spr_wide_lp,die_area_um2,2.21141e+06
spr_wide_lp,excepted_endpoints,9385
spr_wide_lp,exceptions,15
spr_wide_lp,frame_hz_2560x1600_130mhz,63.0425
spr_wide_lp,hold_slack_ns,0.069992
spr_wide_lp,max_delays_ns,7
spr_wide_lp,period_ns,7.692
spr_wide_lp,power_mw,64.2884
spr_wide_lp,setup_slack_ns,0.24317
spr_wide_lp,synth_cells,43521
spr_wide_lp,timed_endpoints,24435
spr_wide_lp,wire_length_um,2.19584e+06
spr_wide_lp,workload_blanking_cycles,8
