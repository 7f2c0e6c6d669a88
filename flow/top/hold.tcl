source $::env(FLOW_DIR)/kit.tcl
set clock_tree_built 1
source $::env(FLOW_DIR)/top/scenes.tcl
source $::env(FLOW_DIR)/top/wire_rc.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_max_fanout 8 [current_design]

# EXTRACTED TIMING
# Detailed routing can shorten a path that was repaired on global routes. The kernel memory's data pins at the fast
# corner missed hold by 2 ps that way, so the last misses are repaired here on extracted parasitics.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(RESULT).spef
read_corner_spef $::env(RESULT).spef
report_scenes $reports/hold_eco_before.rpt

# HOLD REPAIR
# Only new cells move. Every placed cell is locked around legalization and released after it.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
repair_timing -hold -hold_margin 0.03

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets of the new buffers lose their old wires and are routed again.
set touched 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "hold repair: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/hold_eco_drc.rpt -droute_end_iter 64 -verbose 1

write_db $::env(RESULT).odb
