source $::env(FLOW_DIR)/kit.tcl
read_kit_liberty slow
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl

# ROUTING LAYERS
# Metal1 carries the rails and cell pins. Adjustments follow the kit's crowded lower layers.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL PLACEMENT
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
global_placement -timing_driven -density 0.62

# SCAN CHAINS
# Each chain covers half of the flops by height: outward in the half nearer its bank row,
# back towards the west pins in the inner half. Flops are taken in 40 um columns, up and
# down in turn, so a chain never doubles back over a long wire.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

proc in_columns {flops direction} {
  set column 40.0
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set index [expr {int(floor($x / $column))}]
    if {$direction eq "west"} {
      set index [expr {-$index}]
    }
    set height [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $height $flop]
  }
  # Sorted by height, then by column. The sort is stable, so each column keeps its height order.
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}
proc split_by_height {flops} {
  set sorted [lsort -real -index 2 $flops]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

lassign [split_by_height $flops] lower upper
lassign [split_by_height $lower] lower_outer lower_inner
lassign [split_by_height $upper] upper_inner upper_outer
set chains [list \
  [concat [in_columns $lower_outer east] [in_columns $lower_inner west]] \
  [concat [in_columns $upper_outer east] [in_columns $upper_inner west]]]

set report [open $::env(REPORTS)/scan_chains.txt w]
foreach chain $chains index {0 1} {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $q connect $previous
    }
  }

  # The scan output leaves its tie cell for the last flop of the chain.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
    odb::dbInst_destroy $tie
  }
  puts $report "chain $index: [llength $chain] flops, from scan_in\[$index\] to scan_out\[$index\]"
  foreach flop $chain {
    puts $report "  [[lindex $flop 0] getName]"
  }
}
close $report

# REPAIR AND LEGALIZATION
# Every port gets its own buffer, so the top sees one known driver and load at each pin.
# A second repair after legalization catches the long nets into the banks, whose pins
# allow only 0.6 ns of slew.
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $::env(REPORTS)/place_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $::env(REPORTS)/place_hold.txt
report_worst_slack -max > $::env(REPORTS)/place_summary.txt
report_tns >> $::env(REPORTS)/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS)/place_summary.txt

# UTILIZATION
# Placed standard-cell area over the core less the banks, their halos and the gap between them
set cells 0
set cell_area 0.0
set free_area [expr {[[$block getCoreArea] area] / double($dbu * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  if {[[$inst getMaster] isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set free_area [expr {$free_area - [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
set report [open $::env(REPORTS)/place_summary.txt a]
puts $report [format "placed cells %d, area %.0f um2, utilization %.1f %%" $cells $cell_area [expr {100 * $cell_area / $free_area}]]
close $report

write_db $::env(RESULT).odb
write_def $::env(RESULT).def
