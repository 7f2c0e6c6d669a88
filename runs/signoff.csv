name,figure,value
moco,bench_delay_deep_ping_cycles,64
moco,bench_line_rate_cycles,64
moco,bench_line_rate_long_cycles,256
moco,bench_ping_cycles,2048
moco,bench_virus_from_ns,176945
moco,bench_virus_to_ns,504645
moco,bench_workload_from_ns,258645
moco,bench_workload_to_ns,339505
moco,cell_area_um2,772599
moco,core_area_um2,9.43563e+06
moco,die_area_um2,9.59469e+06
moco,excepted_endpoints,1154
moco,exceptions,10
moco,hold_slack_ns,0.058793
moco,max_delays_ns,10
moco,period_ns,10
moco,power_mw,107.899
moco,setup_slack_ns,0.22148
moco,synth_cells,39047
moco,timed_endpoints,40412
moco,wire_length_um,3.90818e+06
moco_eco,bench_delay_deep_ping_cycles,64
moco_eco,bench_line_rate_cycles,64
moco_eco,bench_line_rate_long_cycles,256
moco_eco,bench_ping_cycles,2048
moco_eco,bench_virus_from_ns,176945
moco_eco,bench_virus_to_ns,504645
moco_eco,bench_workload_from_ns,258645
moco_eco,bench_workload_to_ns,339505
moco_eco,cell_area_um2,772599
moco_eco,core_area_um2,9.43563e+06
moco_eco,die_area_um2,9.59469e+06
moco_eco,excepted_endpoints,1154
moco_eco,exceptions,10
moco_eco,hold_slack_ns,0.058726
moco_eco,max_delays_ns,10
moco_eco,period_ns,10
moco_eco,power_mw,107.905
moco_eco,setup_slack_ns,0.220918
moco_eco,synth_cells,39047
moco_eco,timed_endpoints,40412
moco_eco,wire_length_um,3.90818e+06
moco_lane,bench_ping_cycles,2048
moco_lane,bench_virus_from_ns,176945
moco_lane,bench_virus_to_ns,504645
moco_lane,bench_workload_from_ns,258645
moco_lane,bench_workload_to_ns,339505
moco_lane,cell_area_um2,238165
moco_lane,core_area_um2,441734
moco_lane,die_area_um2,1.60952e+06
moco_lane,excepted_endpoints,0
moco_lane,exceptions,6
moco_lane,hold_slack_ns,0.057486
moco_lane,period_ns,10
moco_lane,power_mw,14.073
moco_lane,setup_slack_ns,1.07654
moco_lane,synth_cells,12501
moco_lane,timed_endpoints,13120
moco_lane,wire_length_um,980468
