source $::env(FLOW_DIR)/kit.tcl
read_kit_liberty $::env(CORNER)
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl

# One corner a session, so the view gets this corner's own clock-to-output times.
estimate_parasitics -placement
write_timing_model -library_name moco_lane_$::env(CORNER) -cell_name moco_lane $::env(RESULT)

if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
