source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/top/scenes.tcl

set reports $::env(REPORTS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_max_fanout 8 [current_design]

# CLOCK TREES
# The library's fanout limit of 8 binds clock nets too, so leaf clusters hold at most eight sinks. The lanes' views
# carry their own insertion delay, which the builder takes into account when it balances their clock pins.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -max_skew 0.15
set_max_fanout 8 [current_design]

set clock_tree_built 1
read_modes

# TIMING REPAIR
estimate_parasitics -placement
set_dont_use {sg13g2_buf_1 sg13g2_inv_1}
repair_design
repair_timing -setup -setup_margin 0.1
unset_dont_use {sg13g2_buf_1 sg13g2_inv_1}
# Hold into the SRAM pins needs a margin at both corners, and is the largest share of the hold work.
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_scenes $reports/cts_slack.rpt
report_clock_skew > $reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area > $reports/cts_area.rpt

write_db $::env(RESULT)
