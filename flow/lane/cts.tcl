source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lane/corners.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# CLOCK TREE
# The library's fanout limit of 8 binds clock nets too, so a leaf cluster holds eight sinks.
# The tree is built without timing. Built for timing it hung two or three sinks on most leaf
# buffers (755 buffers against 311) for setup slack that the lane does not need.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.2 -no_timing
set_propagated_clock [all_clocks]
detailed_placement

# PORT BUDGETS
# The SDC is read again once the tree stands, so that port delays count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# TIMING REPAIR
# Repair keeps 40% of every slew limit and 30% of every capacitance limit in hand. The tree
# builder moves each bank's clock gate beside the bank's clock pin, up to 700 um from the cell
# that drives its enable, and estimates read that net 20% below its extracted slew. Sign-off
# also reads the slow corner with 12% more wire capacitance than the extraction rules give.
# Hold into the banks needs a margin of 0.1 ns. Their hold is 0.85 to 1.05 ns at the slow corner.
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 30
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS)/cts_skew.txt
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack > $::env(REPORTS)/cts_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -sort_by_slack > $::env(REPORTS)/cts_hold_$corner.txt
}
report_worst_slack -max > $::env(REPORTS)/cts_summary.txt
report_tns -max >> $::env(REPORTS)/cts_summary.txt
report_worst_slack -min >> $::env(REPORTS)/cts_summary.txt
report_tns -min >> $::env(REPORTS)/cts_summary.txt
report_clock_latency >> $::env(REPORTS)/cts_summary.txt

write_db $::env(RESULT)
