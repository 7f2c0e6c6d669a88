source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/wire_cap.tcl
read_kit_liberty $::env(CORNER)
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef [corner_spef $::env(SPEF) $::env(CORNER)]

# One corner a session, so the view gets this corner's own clock-to-output times.
write_timing_model -library_name moco_lane_$::env(CORNER) -cell_name moco_lane $::env(RESULT)

if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
