source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lane/corners.tcl
source $::env(FLOW_DIR)/wire_cap.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# FILL
# Plain fill only. The decap cells break the Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# RESULTS
# Written before extraction, which drops the router's patches.
write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog $::env(RESULT).v

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULT).spef
foreach corner {slow fast} {
  read_spef -corner $corner [corner_spef $::env(RESULT).spef $corner]
}
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $::env(REPORTS)/final_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -sort_by_slack > $::env(REPORTS)/final_hold_$corner.txt
}
report_worst_slack -max > $::env(REPORTS)/final_summary.txt
report_tns -max >> $::env(REPORTS)/final_summary.txt
report_worst_slack -min >> $::env(REPORTS)/final_summary.txt
report_tns -min >> $::env(REPORTS)/final_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS)/final_summary.txt
report_clock_latency >> $::env(REPORTS)/final_summary.txt
