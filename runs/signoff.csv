name,figure,value
moco,bench_delay_curve_ping_cycles,64
moco,bench_delay_deep_ping_cycles,64
moco,bench_delay_drop_ping_cycles,2048
moco,bench_delay_ramp_ping_cycles,64
moco,bench_delay_slope_ping_cycles,64
moco,bench_delay_steps_ping_cycles,64
moco,bench_delay_unit_ping_cycles,64
moco,bench_line_rate_cycles,64
moco,bench_line_rate_long_cycles,256
moco,bench_ping_cycles,2048
moco,bench_virus_from_ns,176985
moco,bench_virus_to_ns,504985
moco,bench_window_steps_ping_cycles,64
moco,bench_workload_from_ns,258645
moco,bench_workload_to_ns,339505
moco,cell_area_um2,808199
moco,core_area_um2,9.43563e+06
moco,die_area_um2,9.59469e+06
moco,excepted_endpoints,1154
moco,exceptions,10
moco,hold_slack_ns,0.06911
moco,max_delays_ns,10
moco,period_ns,10
moco,power_mw,108.808
moco,setup_slack_ns,0.763684
moco,synth_cells,41811
moco,timed_endpoints,40150
moco,wire_length_um,4.6497e+06
moco_eco,bench_delay_curve_ping_cycles,64
moco_eco,bench_delay_deep_ping_cycles,64
moco_eco,bench_delay_drop_ping_cycles,2048
moco_eco,bench_delay_ramp_ping_cycles,64
moco_eco,bench_delay_slope_ping_cycles,64
moco_eco,bench_delay_steps_ping_cycles,64
moco_eco,bench_delay_unit_ping_cycles,64
moco_eco,bench_line_rate_cycles,64
moco_eco,bench_line_rate_long_cycles,256
moco_eco,bench_ping_cycles,2048
moco_eco,bench_virus_from_ns,176985
moco_eco,bench_virus_to_ns,504985
moco_eco,bench_window_steps_ping_cycles,64
moco_eco,bench_workload_from_ns,258645
moco_eco,bench_workload_to_ns,339505
moco_eco,cell_area_um2,808199
moco_eco,core_area_um2,9.43563e+06
moco_eco,die_area_um2,9.59469e+06
moco_eco,excepted_endpoints,1154
moco_eco,exceptions,10
moco_eco,hold_slack_ns,0.069095
moco_eco,max_delays_ns,10
moco_eco,period_ns,10
moco_eco,power_mw,108.816
moco_eco,setup_slack_ns,0.762228
moco_eco,synth_cells,41811
moco_eco,timed_endpoints,40150
moco_eco,wire_length_um,4.6497e+06
moco_lane,bench_ping_cycles,2048
moco_lane,bench_virus_from_ns,176985
moco_lane,bench_virus_to_ns,504985
moco_lane,bench_workload_from_ns,258645
moco_lane,bench_workload_to_ns,339505
moco_lane,cell_area_um2,228542
moco_lane,core_area_um2,441734
moco_lane,die_area_um2,1.60952e+06
moco_lane,excepted_endpoints,0
moco_lane,exceptions,6
moco_lane,hold_slack_ns,0.027248
moco_lane,period_ns,10
moco_lane,power_mw,13.4796
moco_lane,setup_slack_ns,0.936537
moco_lane,synth_cells,12198
moco_lane,timed_endpoints,12262
moco_lane,wire_length_um,992165
