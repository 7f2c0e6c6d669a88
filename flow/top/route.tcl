source $::env(FLOW_DIR)/kit.tcl
set clock_tree_built 1
source $::env(FLOW_DIR)/top/scenes.tcl
source $::env(FLOW_DIR)/top/wire_rc.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_max_fanout 8 [current_design]

# LANE ANTENNA DIODES
# The lane's abstract states no gate or diffusion area, so the antenna check can't see a long top wire into a lane
# input, nor a top gate hanging on a lane output. Each gets a diode beside it before routing.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDefUnits]
set diodes 0
proc add_diode {net x y} {
  set cell [odb::dbInst_create $::block $::diode "lane_diode_$::diodes"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  incr ::diodes
}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "moco_lane"} continue
  set lane_box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    if {[$iterm isInputSignal]} {
      # Just outside the lane, level with the pin
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      if {$x - [$lane_box xMin] < [$lane_box xMax] - $x} {
        set x [expr {[$lane_box xMin] - 4 * $dbu}]
      } else {
        set x [expr {[$lane_box xMax] + 2 * $dbu}]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "lane antenna diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Metal2 and Metal3 carry most pin access, so they give up more of their tracks to it.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_scenes $reports/grt_slack_before.rpt
global_route -start_incremental
set_dont_use {sg13g2_buf_1 sg13g2_inv_1}
repair_design
# Sign-off extracts at maximum RC and read 0.22 ns less setup slack than the flow on the kernel memory's read path
# into the weight sum, so setup repair keeps 0.3 ns in hand.
repair_timing -setup -setup_margin 0.3
unset_dont_use {sg13g2_buf_1 sg13g2_inv_1}
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement -verbose
estimate_parasitics -global_routing
report_scenes $reports/grt_slack.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/route_antenna.rpt

write_db $::env(RESULT)
