source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/wire_cap.tcl

# One corner a session, so that each view gets its own corner's clock-to-output times.
set corner $::env(CORNER)
read_kit_liberty $corner
read_liberty [string map [list _slow.lib _$corner.lib] $::env(LANE_LIB)]
read_db $::env(INPUT)
set clock_tree_built 1
set ::env(MOCO_MODE) func
read_sdc $::env(SDC)
read_spef [corner_spef $::env(SPEF) $corner]

set views $::env(VIEWS)
write_timing_model -library_name moco_$corner -cell_name moco $views/moco_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $views/moco.lef
}
