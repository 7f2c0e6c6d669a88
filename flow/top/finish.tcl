source $::env(FLOW_DIR)/kit.tcl
set clock_tree_built 1
source $::env(FLOW_DIR)/top/scenes.tcl
source $::env(FLOW_DIR)/top/wire_rc.tcl

set reports $::env(REPORTS)
set result $::env(RESULT)

# FILL
# Plain fill only, because decap cells placed after routing can break Metal1 spacing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ROUTING CHECKS
check_antennas -report_file $reports/final_antenna.rpt
detailed_route -check_only -output_drc $reports/final_drc.rpt

# Extraction drops the router's patches, so the database and DEF are written first.
write_db $result.odb
write_def $result.def
write_verilog $result.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $result.spef
read_corner_spef $result.spef
report_scenes $reports/final_slack.rpt
report_clock_skew > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
foreach scene [sta::scenes] {
  report_checks -path_delay max -scenes [$scene name] -group_path_count 5 -fields {slew cap fanout} \
    > $reports/final_setup_[$scene name].rpt
  report_checks -path_delay min -scenes [$scene name] -group_path_count 5 -fields {slew cap fanout} \
    > $reports/final_hold_[$scene name].rpt
}
report_design_area > $reports/final_area.rpt
