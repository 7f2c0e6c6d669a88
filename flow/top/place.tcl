source $::env(FLOW_DIR)/kit.tcl
read_kit_liberty slow
read_liberty $::env(LANE_LIB)
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS)

# SETTINGS
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_max_fanout 8 [current_design]

# PLACEMENT REGIONS
# The Farrow and rotator are held west of the keep-out and the merge with its output buffer east of it, both in the
# north band above the lanes. Detailed placement keeps every other cell out of a region except the buffers that repair adds on its nets.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] == [[$block getDieArea] yMax]} {
    set keepout [$blockage getBBox]
  }
}
set band_floor 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "moco_lane"} {
    set band_floor [expr {max($band_floor, [[$inst getBBox] yMax])}]
  }
}
set band_floor [expr {$band_floor + 10 * $dbu}]

proc hold_in_region {name x0 y0 x1 y1 patterns {exclusions {}}} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set excluded 0
    foreach pattern $exclusions {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {$excluded} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "region $name: $count cells"
}
hold_in_region datapath [expr {[$keepout xMin] - 800 * $dbu}] $band_floor [expr {[$keepout xMin] - 10 * $dbu}] [$core yMax] \
  {u_front/u_farrow/* u_front/u_rotator/*}
# The regrid controller stands with the merge east of the keep-out, where the band has room to spare. Left free,
# placement put up to 6,000 of its cells into the side strips once the front end had grown, and those strips are
# the only routing corridors between the lanes' pins and the band. Its weights and line starts reach the east lanes
# down the east strip and the west lanes through the corridor south of the keep-out. The kernel memory's port
# stays free, beside the memory.
hold_in_region output [expr {[$keepout xMax] + 10 * $dbu}] $band_floor [$core xMax] [$core yMax] {u_regrid/*} \
  {u_regrid/u_kernel/*}

# Each lane's port registers stand in the side strip beside that lane's pins, so the lane receives its inputs early
# in the cycle, as its 4 ns budget assumes. The box spans the pins and stops 10 um short of the lane for the diodes.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "moco_lane"} continue
  regexp {u_lane([0-9]+)} [$inst getName] -> index
  set pins_y0 [$core yMax]
  set pins_y1 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set pins_y0 [expr {min($pins_y0, [$pin yMin])}]
    set pins_y1 [expr {max($pins_y1, [$pin yMax])}]
  }
  set lane_box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$lane_box xMax] + 10 * $dbu}]
    set x1 [expr {$x0 + 60 * $dbu}]
  } else {
    set x1 [expr {[$lane_box xMin] - 10 * $dbu}]
    set x0 [expr {$x1 - 60 * $dbu}]
  }
  hold_in_region port$index $x0 [expr {$pins_y0 - 20 * $dbu}] $x1 [expr {$pins_y1 + 20 * $dbu}] [list u_port$index/*]
}

# The core reset synchronizer stands beside the rst_n pin, since the release of rst_n must reach it within the cycle
# and its loads would otherwise pull it far into the die.
set reset_pin [[$block findBTerm rst_n] getBBox]
set reset_y [expr {([$reset_pin yMin] + [$reset_pin yMax]) / 2}]
hold_in_region core_reset [$core xMin] [expr {$reset_y - 20 * $dbu}] [expr {[$core xMin] + 60 * $dbu}] [expr {$reset_y + 20 * $dbu}] \
  {u_core_reset/*}

# The AHB-Lite slave stands in the south strip within 700 um of hclk, amid most of its pins, so that it stays
# together with its scan chain instead of spreading along the edge.
set lanes_y0 [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "moco_lane"} {
    set lanes_y0 [expr {min($lanes_y0, [[$inst getBBox] yMin])}]
  }
}
set hclk_pin [[$block findBTerm hclk] getBBox]
set hclk_x [expr {([$hclk_pin xMin] + [$hclk_pin xMax]) / 2}]
hold_in_region ahb [expr {$hclk_x - 700 * $dbu}] [$core yMin] [expr {$hclk_x + 700 * $dbu}] $lanes_y0 {u_ahb/* u_ahb_reset/*}

# GLOBAL PLACEMENT
# The side and south strips are the only routing corridors between the lanes' pins and the band, since the lanes take
# Metal1 to Metal5. Without routability-driven placement the regrid controller spreads into them and overflows them.
global_placement -timing_driven -routability_driven -density 0.60

# The band's two large regions guide global placement only. Repair keeps the buffers that it adds on a group's nets
# inside the group's region, so the long nets from the band down to the lanes' pins got their last buffer at the
# region's edge and then a bare wire of several millimetres.
foreach name {datapath output} {
  set group [$block findGroup $name]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy [$block findRegion $name]
}

# SCAN CHAINS
# Each flop is traced back through buffers and clock gates to its clock port. Chains are ordered by location, in
# columns of 100 um run alternately up and down, and the core clock's flops are split between a west and an east chain.
proc driving_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc location_key {inst} {
  lassign [$inst getLocation] x y
  set column [expr {int($x / 100000)}]
  set rank [expr {$column % 2 ? -$y : $y}]
  return [list $column $rank]
}

# A chain must not end on a synchronizer's first stage, so the flop that drives the scan output is one whose D pin
# comes from logic rather than from another flop, a port or a tie.
proc good_last_flop {inst} {
  set d_net [[$inst findITerm D] getNet]
  while {$d_net ne "NULL"} {
    if {[llength [$d_net getBTerms]]} {
      return 0
    }
    set driver ""
    foreach iterm [$d_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_sdf* [$master getName]] || [string match sg13g2_tie* [$master getName]]} {
      return 0
    }
    # Repair may buffer a synchronizer's input, so the source is traced through buffers and inverters
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      break
    }
    set d_net [[[$driver getInst] findITerm A] getNet]
  }
  if {$d_net eq "NULL"} {
    return 0
  }
  set q_net [[$inst findITerm Q] getNet]
  return [expr {$q_net eq "NULL" || ![llength [$q_net getBTerms]]}]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block ${name}_net]
    $bterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the netlist, some through a buffer. Each is moved to its chain, and the tie and
# buffers that then drive nothing are removed, since a dangling net keeps the port's name and reads as a second
# driver of the port in a written netlist.
proc drive_port {name net} {
  set port [$::block findBTerm $name]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  while {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set driver ""
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        return
      }
    }
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} return
      if {[$inst findITerm A] ne "NULL"} {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $tied
    set tied $next
  }
}

proc pin_distance {box inst} {
  lassign [$inst getLocation] x y
  expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}
}

proc stitch {flops scan_in scan_out} {
  set ordered [lsort -command {apply {{a b} {
    lassign $a column_a rank_a
    lassign $b column_b rank_b
    if {$column_a != $column_b} { return [expr {$column_a - $column_b}] }
    return [expr {$rank_a < $rank_b ? -1 : ($rank_a > $rank_b)}]
  }}} [lmap inst $flops { list {*}[location_key $inst] $inst }]]
  set ordered [lmap entry $ordered { lindex $entry 2 }]

  # The chain starts at whichever end lies nearer its scan input pin, whose path is timed in every mode.
  set pin [[lindex [[$::block findBTerm $scan_in] getBPins] 0] getBBox]
  set first_gap [pin_distance $pin [lindex $ordered 0]]
  set last_gap [pin_distance $pin [lindex $ordered end]]
  if {$last_gap < $first_gap} {
    set ordered [lreverse $ordered]
  }

  for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
    if {[good_last_flop [lindex $ordered $index]]} break
  }
  if {$index < 0} {
    error "scan: no flop may end the chain to $scan_out"
  }
  set last [lindex $ordered $index]
  set ordered [concat [lreplace $ordered $index $index] [list $last]]

  set previous [port_net $scan_in]
  foreach inst $ordered {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block [$inst getName]_scan_q]
      $q connect $previous
    }
  }

  drive_port $scan_out $previous
  puts "scan: $scan_in to $scan_out, [llength $ordered] flops"
}

set core_flops {}
set ahb_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set port [driving_port [[$inst findITerm CLK] getNet]]
  switch -- $port {
    clk { lappend core_flops $inst }
    hclk { lappend ahb_flops $inst }
    default { error "scan: [$inst getName] is clocked from neither clk nor hclk" }
  }
}
set core_flops [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $core_flops]
set half [expr {[llength $core_flops] / 2}]
stitch [lrange $core_flops 0 [expr {$half - 1}]] {scan_in[0]} {scan_out[0]}
stitch [lrange $core_flops $half end] {scan_in[1]} {scan_out[1]}
stitch $ahb_flops {scan_in[2]} {scan_out[2]}

# Each lane's chains leave on the scan outputs that match the scan inputs feeding them. Placement may already have
# buffered those inputs, so they are traced back to their ports.
set lanes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "moco_lane"} continue
  set inst
}]
foreach inst $lanes {
  foreach chain {0 1} {
    set feed [driving_port [[$inst findITerm "scan_in\[$chain\]"] getNet]]
    regexp {\[([0-9]+)\]} $feed -> index
    set out [$inst findITerm "scan_out\[$chain\]"]
    set net [$out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
      $out connect $net
    }
    drive_port "scan_out\[$index\]" $net
  }
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
buffer_ports -inputs -outputs
# Timing repair later removed two of these buffers and left an AHB port on a gate, so every port buffer is kept.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
# The weakest buffer and inverter are kept out of design and setup repair. As repeaters on this die's long nets they
# gave slews near 1 ns, whose delay grows most with the slow corner's wire capacitance. Hold repair may use them.
set_dont_use {sg13g2_buf_1 sg13g2_inv_1}
# scan_en, test_mode and bist_en are held by case analysis in the functional mode but still drive every scan flop,
# clock gate and reset bypass, so their nets are buffered too.
repair_design -max_wire_length 500 -case_ports
repair_timing -setup -setup_margin 0.2
detailed_placement
check_placement -verbose

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_worst_slack -max > $reports/place_wns.rpt
report_tns > $reports/place_tns.rpt
report_worst_slack -min > $reports/place_hold.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt

write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog $::env(RESULT).v
