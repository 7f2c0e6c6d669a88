name,figure,value
moco,bench_ping_cycles,2048
moco,bench_virus_from_ns,177035
moco,bench_virus_to_ns,504955
moco,bench_workload_from_ns,258645
moco,bench_workload_to_ns,339505
moco,cell_area_um2,764365
moco,core_area_um2,9.43563e+06
moco,die_area_um2,9.59469e+06
moco,excepted_endpoints,1158
moco,exceptions,10
moco,hold_slack_ns,0.086977
moco,max_delays_ns,10
moco,period_ns,10
moco,power_mw,111.674
moco,setup_slack_ns,0.736563
moco,synth_cells,38983
moco,timed_endpoints,40254
moco,wire_length_um,3.70724e+06
moco_eco,bench_ping_cycles,2048
moco_eco,bench_virus_from_ns,177035
moco_eco,bench_virus_to_ns,504955
moco_eco,bench_workload_from_ns,258645
moco_eco,bench_workload_to_ns,339505
moco_eco,cell_area_um2,764365
moco_eco,core_area_um2,9.43563e+06
moco_eco,die_area_um2,9.59469e+06
moco_eco,excepted_endpoints,1158
moco_eco,exceptions,10
moco_eco,hold_slack_ns,0.087072
moco_eco,max_delays_ns,10
moco_eco,period_ns,10
moco_eco,power_mw,111.68
moco_eco,setup_slack_ns,0.735988
moco_eco,synth_cells,38983
moco_eco,timed_endpoints,40254
moco_eco,wire_length_um,3.70724e+06
moco_lane,bench_ping_cycles,2048
moco_lane,bench_virus_from_ns,177035
moco_lane,bench_virus_to_ns,504955
moco_lane,bench_workload_from_ns,258645
moco_lane,bench_workload_to_ns,339505
moco_lane,cell_area_um2,231360
moco_lane,core_area_um2,441734
moco_lane,die_area_um2,1.60952e+06
moco_lane,excepted_endpoints,0
moco_lane,exceptions,6
moco_lane,hold_slack_ns,0.073557
moco_lane,period_ns,10
moco_lane,power_mw,15.0364
moco_lane,setup_slack_ns,1.20207
moco_lane,synth_cells,12287
moco_lane,timed_endpoints,12604
moco_lane,wire_length_um,956394
