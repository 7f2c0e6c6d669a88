source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lane/corners.tcl
source $::env(FLOW_DIR)/wire_cap.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
  set_corner_rc $corner $corner
}
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# ROUTING LAYERS
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# INPUT DIODES
# The top sees the lane through an abstract without antenna areas, so its long wires into the
# lane pins can't be judged there. Every input gets a diode beside its port buffer.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
  set location [list [$box xMax] [$box yMin]]
  foreach iterm [$net getITerms] {
    set location [[$iterm getInst] getLocation]
    break
  }
  set inst [odb::dbInst_create $block $diode "input_diode_[incr diodes]"]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
global_connect
detailed_placement

# GLOBAL ROUTE
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt

# REPAIR ON GLOBAL ROUTES
# The weakest buffer and inverter are kept out of design and setup repair. On the long nets
# from the banks' capture flops to the tap sums they reached 1.85 ns of slew at the slow corner.
# Hold repair may use them.
estimate_parasitics -global_routing
global_route -start_incremental
set_dont_use {sg13g2_buf_1 sg13g2_inv_1}
repair_design -slew_margin 40 -cap_margin 30
repair_timing -setup -setup_margin 0.05
unset_dont_use {sg13g2_buf_1 sg13g2_inv_1}
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS)/antenna.rpt

# RESULT
# The database is written ahead of the extraction for the reports, which drops the router's
# patches.
write_db $::env(RESULT)
if {[file size $::env(REPORTS)/route_drc.rpt] > 0} {
  error "the router left violations, listed in route_drc.rpt"
}

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(REPORTS)/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner [corner_spef $::env(REPORTS)/route.spef $corner]
}
report_worst_slack -max > $::env(REPORTS)/route_summary.txt
report_tns -max >> $::env(REPORTS)/route_summary.txt
report_worst_slack -min >> $::env(REPORTS)/route_summary.txt
report_tns -min >> $::env(REPORTS)/route_summary.txt
