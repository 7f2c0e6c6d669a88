name,figure,value
moco,bench_above_curve_ping_cycles,64
moco,bench_above_long_ping_cycles,2048
moco,bench_above_three_ping_cycles,64
moco,bench_above_two_ping_cycles,64
moco,bench_below_range_ping_cycles,64
moco,bench_delay_curve_ping_cycles,64
moco,bench_delay_deep_ping_cycles,64
moco,bench_delay_drop_ping_cycles,2048
moco,bench_delay_ramp_ping_cycles,64
moco,bench_delay_slope_ping_cycles,64
moco,bench_delay_steps_ping_cycles,64
moco,bench_delay_unit_ping_cycles,64
moco,bench_falls_deep_ping_cycles,64
moco,bench_falls_high_pair_cycles,130
moco,bench_falls_high_ping_cycles,66
moco,bench_falls_ramp_ping_cycles,64
moco,bench_falls_steps_ping_cycles,64
moco,bench_line_rate_cycles,64
moco,bench_line_rate_long_cycles,256
moco,bench_ping_cycles,2048
moco,bench_steep_five_ping_cycles,68
moco,bench_steep_four_ping_cycles,67
moco,bench_steep_seven_ping_cycles,70
moco,bench_virus_from_ns,177035
moco,bench_virus_to_ns,504235
moco,bench_window_steps_ping_cycles,64
moco,bench_workload_from_ns,258725
moco,bench_workload_to_ns,339585
moco,cell_area_um2,874896
moco,core_area_um2,9.43563e+06
moco,die_area_um2,9.59469e+06
moco,excepted_endpoints,1154
moco,exceptions,10
moco,hold_slack_ns,0.076986
moco,max_delays_ns,10
moco,period_ns,10
moco,power_mw,110.786
moco,setup_slack_ns,0.886947
moco,synth_cells,44668
moco,timed_endpoints,42224
moco,wire_length_um,4.90515e+06
moco_eco,bench_above_curve_ping_cycles,64
moco_eco,bench_above_long_ping_cycles,2048
moco_eco,bench_above_three_ping_cycles,64
moco_eco,bench_above_two_ping_cycles,64
moco_eco,bench_below_range_ping_cycles,64
moco_eco,bench_delay_curve_ping_cycles,64
moco_eco,bench_delay_deep_ping_cycles,64
moco_eco,bench_delay_drop_ping_cycles,2048
moco_eco,bench_delay_ramp_ping_cycles,64
moco_eco,bench_delay_slope_ping_cycles,64
moco_eco,bench_delay_steps_ping_cycles,64
moco_eco,bench_delay_unit_ping_cycles,64
moco_eco,bench_falls_deep_ping_cycles,64
moco_eco,bench_falls_high_pair_cycles,130
moco_eco,bench_falls_high_ping_cycles,66
moco_eco,bench_falls_ramp_ping_cycles,64
moco_eco,bench_falls_steps_ping_cycles,64
moco_eco,bench_line_rate_cycles,64
moco_eco,bench_line_rate_long_cycles,256
moco_eco,bench_ping_cycles,2048
moco_eco,bench_steep_five_ping_cycles,68
moco_eco,bench_steep_four_ping_cycles,67
moco_eco,bench_steep_seven_ping_cycles,70
moco_eco,bench_virus_from_ns,177035
moco_eco,bench_virus_to_ns,504235
moco_eco,bench_window_steps_ping_cycles,64
moco_eco,bench_workload_from_ns,258725
moco_eco,bench_workload_to_ns,339585
moco_eco,cell_area_um2,874896
moco_eco,core_area_um2,9.43563e+06
moco_eco,die_area_um2,9.59469e+06
moco_eco,excepted_endpoints,1154
moco_eco,exceptions,10
moco_eco,hold_slack_ns,0.077007
moco_eco,max_delays_ns,10
moco_eco,period_ns,10
moco_eco,power_mw,110.793
moco_eco,setup_slack_ns,0.886622
moco_eco,synth_cells,44668
moco_eco,timed_endpoints,42224
moco_eco,wire_length_um,4.90515e+06
moco_lane,bench_ping_cycles,2048
moco_lane,bench_virus_from_ns,177035
moco_lane,bench_virus_to_ns,504235
moco_lane,bench_workload_from_ns,258725
moco_lane,bench_workload_to_ns,339585
moco_lane,cell_area_um2,228542
moco_lane,core_area_um2,441734
moco_lane,die_area_um2,1.60952e+06
moco_lane,excepted_endpoints,0
moco_lane,exceptions,6
moco_lane,hold_slack_ns,0.027248
moco_lane,period_ns,10
moco_lane,power_mw,13.5207
moco_lane,setup_slack_ns,0.936537
moco_lane,synth_cells,12198
moco_lane,timed_endpoints,12262
moco_lane,wire_length_um,992165
